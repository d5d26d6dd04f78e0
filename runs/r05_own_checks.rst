.. ===========================================================================
.. r05_own_checks.rst: the project's own checks on the sign-off layouts
.. ===========================================================================

=====================================================
R05: the project's own checks on the sign-off layouts
=====================================================

The project's own checks were run with ``make -k checks
CHECKS_LAYOUT=signoff`` on the netlists and parasitics that the sign-off runs
of R03 and R04 extracted, at commit 07e013d, in three and a half minutes on
four threads. Every check passed, as the following table shows.

================== ================================================ =========
Check              Result                                           Limit
================== ================================================ =========
four-state run     0 unknown values in 96,981 cycles, 21 reports    0
pass-through       528 bits through exactly 3 flops                 3
power streams      8 streams reach the adder after exactly 3 flops  3, equal
scan shift         4 partition chains of 1,570, 36 top chains       all shift
flat setup, SS     +13.3 ps                                         0
flat hold, FF      +3.3 ps                                          0
insertion delay    449.6 ps SS, 295.8 ps FF                         595 ps
skew               33.5 ps SS, 39.7 ps FF                           100 ps
hold buffers       3.1% of cell area                                10%
SLVT cells         8.9% of cells                                    32%
================== ================================================ =========

The flat run reads the top's netlist with the eight partitions' netlists
linked in and each partition's parasitics read at its instance path. Its
worst setup path is 10 ps worse than the top's own sign-off slack, which
times the partitions by their Liberty views. 214 nets of the flat design
carry no parasitics in it, which was not diagnosed further, so their wire
delay is missing from these figures. The clock arrival table by sink
class is the hand-off view ``clock_arrival.txt``; its summary reads:

.. code-block:: text

   Clock arrival at each sink class, ps, propagated, without derates
     instance        class              pins    SS min    SS max    FF min    FF max
     u_partition_3   flop                981     427.1     446.3     278.3     291.3
     u_partition_3   gated flop         5164     430.3     441.8     283.4     293.3
     u_partition_3   SRAM clock pin       12     437.4     446.7     287.6     292.1
     u_partition_3   port register       135     426.6     431.8     279.2     282.8
     spine           flop               5985     418.5     433.9     259.1     273.6
     spine           port register      1155     416.1     428.0     256.2     267.1
     corner     sinks  earliest  insertion    skew
     SS         57476     416.1      449.6    33.5
     FF         57476     256.2      295.8    39.7
   

The four-state run and the scan shift are simulations of the RTL and of the
sign-off netlists; the timing figures rest on the memories' typical-only
timing views, with 10% derate, and are estimates on those paths.
