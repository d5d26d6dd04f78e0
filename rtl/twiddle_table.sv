// ============================================================================
// twiddle_table.sv: inverse FFT twiddle factors, first octant
// ============================================================================

module twiddle_table (
    input  logic        [5:0]  index,
    output logic signed [15:0] cosine,
    output logic signed [15:0] sine
);

    logic [31:0] entry;

    // round(32767 cos(2 pi e / 256)), round(32767 sin(2 pi e / 256)) for e
    // from 0 to 32. The other angles below 128 follow by swapping the parts
    // and rotating by a quarter turn.
    always_comb begin
        case (index)
            6'd0 : entry = {16'sd32767,  16'sd0     };
            6'd1 : entry = {16'sd32757,  16'sd804   };
            6'd2 : entry = {16'sd32728,  16'sd1608  };
            6'd3 : entry = {16'sd32678,  16'sd2410  };
            6'd4 : entry = {16'sd32609,  16'sd3212  };
            6'd5 : entry = {16'sd32521,  16'sd4011  };
            6'd6 : entry = {16'sd32412,  16'sd4808  };
            6'd7 : entry = {16'sd32285,  16'sd5602  };
            6'd8 : entry = {16'sd32137,  16'sd6393  };
            6'd9 : entry = {16'sd31971,  16'sd7179  };
            6'd10: entry = {16'sd31785,  16'sd7962  };
            6'd11: entry = {16'sd31580,  16'sd8739  };
            6'd12: entry = {16'sd31356,  16'sd9512  };
            6'd13: entry = {16'sd31113,  16'sd10278 };
            6'd14: entry = {16'sd30852,  16'sd11039 };
            6'd15: entry = {16'sd30571,  16'sd11793 };
            6'd16: entry = {16'sd30273,  16'sd12539 };
            6'd17: entry = {16'sd29956,  16'sd13279 };
            6'd18: entry = {16'sd29621,  16'sd14010 };
            6'd19: entry = {16'sd29268,  16'sd14732 };
            6'd20: entry = {16'sd28898,  16'sd15446 };
            6'd21: entry = {16'sd28510,  16'sd16151 };
            6'd22: entry = {16'sd28105,  16'sd16846 };
            6'd23: entry = {16'sd27683,  16'sd17530 };
            6'd24: entry = {16'sd27245,  16'sd18204 };
            6'd25: entry = {16'sd26790,  16'sd18868 };
            6'd26: entry = {16'sd26319,  16'sd19519 };
            6'd27: entry = {16'sd25832,  16'sd20159 };
            6'd28: entry = {16'sd25329,  16'sd20787 };
            6'd29: entry = {16'sd24811,  16'sd21403 };
            6'd30: entry = {16'sd24279,  16'sd22005 };
            6'd31: entry = {16'sd23731,  16'sd22594 };
            6'd32: entry = {16'sd23170,  16'sd23170 };
            default: entry = 32'd0;
        endcase
    end

    assign cosine = entry[31:16];
    assign sine   = entry[15:0];

endmodule
