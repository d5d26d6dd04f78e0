// ============================================================================
// root_table.sv: root sequence phase factors by logarithm of the phase
// ============================================================================

module root_table (
    input  logic        [6:0]  index,
    output logic signed [15:0] cosine,
    output logic signed [15:0] sine
);

    logic [31:0] entry;

    // round(32767 cos(2 pi p / 139)), round(32767 sin(2 pi p / 139)) for
    // p = 2^index modulo 139. Index 69 stands for phase 0. The phases
    // 139 - p, whose logarithms are index + 69, share the entries.
    always_comb begin
        case (index)
            7'd0 : entry = {16'sd32734,  16'sd1481  };
            7'd1 : entry = {16'sd32633,  16'sd2958  };
            7'd2 : entry = {16'sd32233,  16'sd5892  };
            7'd3 : entry = {16'sd30648,  16'sd11593 };
            7'd4 : entry = {16'sd24564,  16'sd21686 };
            7'd5 : entry = {16'sd4063,   16'sd32514 };
            7'd6 : entry = {-16'sd31760, 16'sd8063  };
            7'd7 : entry = {16'sd28799,  -16'sd15630};
            7'd8 : entry = {16'sd17857,  -16'sd27474};
            7'd9 : entry = {-16'sd13305, -16'sd29944};
            7'd10: entry = {-16'sd21962, 16'sd24318 };
            7'd11: entry = {-16'sd3327,  -16'sd32598};
            7'd12: entry = {-16'sd32091, 16'sd6619  };
            7'd13: entry = {16'sd30093,  -16'sd12966};
            7'd14: entry = {16'sd22506,  -16'sd23815};
            7'd15: entry = {-16'sd1850,  -16'sd32715};
            7'd16: entry = {-16'sd32558, 16'sd3695  };
            7'd17: entry = {16'sd31934,  -16'sd7343 };
            7'd18: entry = {16'sd29476,  -16'sd14312};
            7'd19: entry = {16'sd20264,  -16'sd25750};
            7'd20: entry = {-16'sd7703,  -16'sd31849};
            7'd21: entry = {-16'sd29145, 16'sd14975 };
            7'd22: entry = {16'sd19080,  -16'sd26639};
            7'd23: entry = {-16'sd10547, -16'sd31023};
            7'd24: entry = {-16'sd25977, 16'sd19972 };
            7'd25: entry = {16'sd8421,   -16'sd31666};
            7'd26: entry = {-16'sd28439, -16'sd16276};
            7'd27: entry = {16'sd16597,  16'sd28253 };
            7'd28: entry = {-16'sd15954, 16'sd28621 };
            7'd29: entry = {-16'sd17231, -16'sd27871};
            7'd30: entry = {-16'sd14644, 16'sd29312 };
            7'd31: entry = {-16'sd19677, -16'sd26201};
            7'd32: entry = {-16'sd9135,  16'sd31468 };
            7'd33: entry = {-16'sd27674, -16'sd17545};
            7'd34: entry = {16'sd13978,  16'sd29636 };
            7'd35: entry = {-16'sd20841, 16'sd25285 };
            7'd36: entry = {-16'sd6256,  -16'sd32164};
            7'd37: entry = {-16'sd30378, 16'sd12282 };
            7'd38: entry = {16'sd23559,  -16'sd22774};
            7'd39: entry = {16'sd1111,   -16'sd32748};
            7'd40: entry = {-16'sd32692, -16'sd2220 };
            7'd41: entry = {16'sd32466,  16'sd4430  };
            7'd42: entry = {16'sd31569,  16'sd8778  };
            7'd43: entry = {16'sd28063,  16'sd16915 };
            7'd44: entry = {16'sd15303,  16'sd28974 };
            7'd45: entry = {-16'sd18473, 16'sd27063 };
            7'd46: entry = {-16'sd11938, -16'sd30515};
            7'd47: entry = {-16'sd24068, 16'sd22235 };
            7'd48: entry = {16'sd2589,   -16'sd32665};
            7'd49: entry = {-16'sd32358, -16'sd5162 };
            7'd50: entry = {16'sd31140,  16'sd10196 };
            7'd51: entry = {16'sd26422,  16'sd19380 };
            7'd52: entry = {16'sd9843,   16'sd31254 };
            7'd53: entry = {-16'sd26853, 16'sd18778 };
            7'd54: entry = {16'sd11246,  -16'sd30777};
            7'd55: entry = {-16'sd25048, -16'sd21125};
            7'd56: entry = {16'sd5528,   16'sd32297 };
            7'd57: entry = {-16'sd30902, 16'sd10897 };
            7'd58: entry = {16'sd25519,  -16'sd20554};
            7'd59: entry = {16'sd6982,   -16'sd32015};
            7'd60: entry = {-16'sd29792, -16'sd13643};
            7'd61: entry = {16'sd21407,  16'sd24808 };
            7'd62: entry = {-16'sd4796,  16'sd32414 };
            7'd63: entry = {-16'sd31363, -16'sd9490 };
            7'd64: entry = {16'sd27270,  16'sd18166 };
            7'd65: entry = {16'sd12625,  16'sd30237 };
            7'd66: entry = {-16'sd23038, 16'sd23300 };
            7'd67: entry = {-16'sd370,   -16'sd32765};
            7'd68: entry = {-16'sd32759, 16'sd741   };
            7'd69: entry = {16'sd32767,  16'sd0     };
            default: entry = 32'd0;
        endcase
    end

    assign cosine = entry[31:16];
    assign sine   = entry[15:0];

endmodule
