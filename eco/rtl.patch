diff --git a/rtl/detector.sv b/rtl/detector.sv
index a851b38..8656ea2 100644
--- a/rtl/detector.sv
+++ b/rtl/detector.sv
@@ -8,6 +8,7 @@ module detector (
 
     input  logic            record_push,
     input  logic [37:0]     record_data,
+    input  logic [4:0]      record_floor,
     output logic            record_pop,
 
     input  logic            total_valid,
@@ -42,6 +43,7 @@ module detector (
     logic             read_pointer;
     logic [1:0]       record_count;
     logic [37:0]      head;
+    logic [1:0][4:0]  floors;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -66,6 +68,7 @@ module detector (
     always_ff @(posedge clk) begin
         if (record_push) begin
             records[write_pointer] <= record_data;
+            floors[write_pointer]  <= record_floor;
         end
     end
 
@@ -111,6 +114,10 @@ module detector (
     logic        configured;
     logic [7:0]  tag;
     logic [15:0] factor;
+    logic [4:0]  floor_exponent;
+    logic        floor_binds;
+    logic [38:0] floor_value;
+    logic [38:0] floored;
     logic [7:0]  zone_width;
     logic [4:0]  dropped;
     logic [3:0]  multiply_count;
@@ -123,11 +130,17 @@ module detector (
     logic        start_occasion;
 
     assign start_occasion = state == IDLE && record_count != 2'd0 && beats == 4'd8 && noise_ready;
-    assign noise_floor    = noise == 39'd0 ? 39'd1 : noise;
+    assign floor_value    = 39'd1 << floor_exponent;
+    assign floored        = floor_binds ? floor_value : noise;
+    assign noise_floor    = floored == 39'd0 ? 39'd1 : floored;
 
+    // The estimate is settled once an occasion starts and holds until its
+    // trailer, so the floor's comparison is registered with the exponent.
     always_ff @(posedge clk) begin
         if (start_occasion) begin
             {configured, tag, factor, zone_width, dropped} <= head;
+            floor_exponent <= floors[read_pointer];
+            floor_binds    <= noise < 39'd1 << floors[read_pointer];
         end else if (state == MULTIPLY) begin
             factor <= {factor[14:0], 1'b0};
         end
diff --git a/rtl/dunefield_prach.sv b/rtl/dunefield_prach.sv
index a3229d5..3cfc659 100644
--- a/rtl/dunefield_prach.sv
+++ b/rtl/dunefield_prach.sv
@@ -67,6 +67,7 @@ module dunefield_prach (
     logic        issue_end;
     logic        issue_record_push;
     logic [37:0] issue_record;
+    logic [4:0]  issue_floor;
     logic        issue_reserve;
     logic [7:0]  router_free;
     logic        router_space;
@@ -91,6 +92,7 @@ module dunefield_prach (
         .occasion_end  (issue_end),
         .record_push   (issue_record_push),
         .record_data   (issue_record),
+        .record_floor  (issue_floor),
         .report_reserve(issue_reserve)
     );
 
@@ -107,18 +109,19 @@ module dunefield_prach (
     logic        upper_end;
     logic        upper_record_push;
     logic [37:0] upper_record;
+    logic [4:0]  upper_floor;
     logic        upper_reserve;
 
     spine_register #(
         .CONTROL_WIDTH(5),
-        .DATA_WIDTH   (92)
+        .DATA_WIDTH   (97)
     ) u_upper_forward (
         .clk        (core_clk),
         .rst_n      (upper_rst_n),
         .control_in ({issue_sample_valid, issue_start, issue_end, issue_record_push, issue_reserve}),
-        .data_in    ({issue_antenna, issue_bin, issue_data, issue_root, issue_record}),
+        .data_in    ({issue_floor, issue_antenna, issue_bin, issue_data, issue_root, issue_record}),
         .control_out({upper_sample_valid, upper_start, upper_end, upper_record_push, upper_reserve}),
-        .data_out   ({upper_antenna, upper_bin, upper_data, upper_root, upper_record})
+        .data_out   ({upper_floor, upper_antenna, upper_bin, upper_data, upper_root, upper_record})
     );
 
     logic [7:0] centre_free;
@@ -474,6 +477,7 @@ module dunefield_prach (
         .rst_n       (centre_rst_n),
         .record_push (upper_record_push),
         .record_data (upper_record),
+        .record_floor(upper_floor),
         .record_pop  (detector_pop),
         .total_valid (total_valid),
         .total_data  (total_data),
diff --git a/rtl/ingress_router.sv b/rtl/ingress_router.sv
index 3aab5f2..6c0cd4a 100644
--- a/rtl/ingress_router.sv
+++ b/rtl/ingress_router.sv
@@ -24,6 +24,7 @@ module ingress_router (
     output logic        occasion_end,
     output logic        record_push,
     output logic [37:0] record_data,
+    output logic [4:0]  record_floor,
     output logic        report_reserve
 );
 
@@ -61,10 +62,12 @@ module ingress_router (
     logic [7:0]  pending_zone;
     logic [15:0] pending_factor;
     logic [7:0]  pending_tag;
+    logic [4:0]  pending_floor;
     logic        configured;
     logic [7:0]  active_root;
     logic [7:0]  active_zone;
     logic [15:0] active_factor;
+    logic [4:0]  active_floor;
     logic [7:0]  active_tag;
     logic [4:0]  dropped;
 
@@ -256,6 +259,7 @@ module ingress_router (
             pending_zone   <= word[53:46];
             pending_factor <= word[45:30];
             pending_tag    <= word[29:22];
+            pending_floor  <= word[20:16];
         end
     end
 
@@ -274,6 +278,7 @@ module ingress_router (
             active_zone   <= pending_zone;
             active_factor <= pending_factor;
             active_tag    <= pending_tag;
+            active_floor  <= pending_floor;
         end
     end
 
@@ -321,4 +326,9 @@ module ingress_router (
         record_data <= {configured, configured ? active_tag : 8'd0, active_factor, active_zone, dropped};
     end
 
+    // Noise floor exponent, beside the record
+    always_ff @(posedge clk) begin
+        record_floor <= active_floor;
+    end
+
 endmodule
