// ============================================================================
// residue_log_table.sv: discrete logarithms of residues modulo 139
// ============================================================================

module residue_log_table (
    input  logic [7:0] bin,
    input  logic [7:0] index,
    output logic [7:0] bin_log,
    output logic [7:0] triangle_log
);

    // A logarithm e to base 2 (0 to 137) is held as {e >= 69, e mod 69}, so
    // that the sign of the residue is the upper bit: 2^69 = -1 modulo 139.

    // ------------------------------------------------------------------------
    // Logarithm of the bin
    // ------------------------------------------------------------------------

    // Bin 0 has no logarithm and is flagged by the caller
    always_comb begin
        case (bin)
            8'd1  : bin_log = {1'b0, 7'd0 };
            8'd2  : bin_log = {1'b0, 7'd1 };
            8'd3  : bin_log = {1'b0, 7'd41};
            8'd4  : bin_log = {1'b0, 7'd2 };
            8'd5  : bin_log = {1'b1, 7'd17};
            8'd6  : bin_log = {1'b0, 7'd42};
            8'd7  : bin_log = {1'b0, 7'd50};
            8'd8  : bin_log = {1'b0, 7'd3 };
            8'd9  : bin_log = {1'b1, 7'd13};
            8'd10 : bin_log = {1'b1, 7'd18};
            8'd11 : bin_log = {1'b1, 7'd7 };
            8'd12 : bin_log = {1'b0, 7'd43};
            8'd13 : bin_log = {1'b0, 7'd64};
            8'd14 : bin_log = {1'b0, 7'd51};
            8'd15 : bin_log = {1'b1, 7'd58};
            8'd16 : bin_log = {1'b0, 7'd4 };
            8'd17 : bin_log = {1'b1, 7'd38};
            8'd18 : bin_log = {1'b1, 7'd14};
            8'd19 : bin_log = {1'b0, 7'd61};
            8'd20 : bin_log = {1'b1, 7'd19};
            8'd21 : bin_log = {1'b1, 7'd22};
            8'd22 : bin_log = {1'b1, 7'd8 };
            8'd23 : bin_log = {1'b0, 7'd27};
            8'd24 : bin_log = {1'b0, 7'd44};
            8'd25 : bin_log = {1'b0, 7'd34};
            8'd26 : bin_log = {1'b0, 7'd65};
            8'd27 : bin_log = {1'b1, 7'd54};
            8'd28 : bin_log = {1'b0, 7'd52};
            8'd29 : bin_log = {1'b1, 7'd25};
            8'd30 : bin_log = {1'b1, 7'd59};
            8'd31 : bin_log = {1'b0, 7'd56};
            8'd32 : bin_log = {1'b0, 7'd5 };
            8'd33 : bin_log = {1'b1, 7'd48};
            8'd34 : bin_log = {1'b1, 7'd39};
            8'd35 : bin_log = {1'b1, 7'd67};
            8'd36 : bin_log = {1'b1, 7'd15};
            8'd37 : bin_log = {1'b1, 7'd11};
            8'd38 : bin_log = {1'b0, 7'd62};
            8'd39 : bin_log = {1'b1, 7'd36};
            8'd40 : bin_log = {1'b1, 7'd20};
            8'd41 : bin_log = {1'b0, 7'd32};
            8'd42 : bin_log = {1'b1, 7'd23};
            8'd43 : bin_log = {1'b1, 7'd46};
            8'd44 : bin_log = {1'b1, 7'd9 };
            8'd45 : bin_log = {1'b0, 7'd30};
            8'd46 : bin_log = {1'b0, 7'd28};
            8'd47 : bin_log = {1'b1, 7'd29};
            8'd48 : bin_log = {1'b0, 7'd45};
            8'd49 : bin_log = {1'b1, 7'd31};
            8'd50 : bin_log = {1'b0, 7'd35};
            8'd51 : bin_log = {1'b0, 7'd10};
            8'd52 : bin_log = {1'b0, 7'd66};
            8'd53 : bin_log = {1'b0, 7'd47};
            8'd54 : bin_log = {1'b1, 7'd55};
            8'd55 : bin_log = {1'b0, 7'd24};
            8'd56 : bin_log = {1'b0, 7'd53};
            8'd57 : bin_log = {1'b1, 7'd33};
            8'd58 : bin_log = {1'b1, 7'd26};
            8'd59 : bin_log = {1'b0, 7'd21};
            8'd60 : bin_log = {1'b1, 7'd60};
            8'd61 : bin_log = {1'b0, 7'd37};
            8'd62 : bin_log = {1'b0, 7'd57};
            8'd63 : bin_log = {1'b1, 7'd63};
            8'd64 : bin_log = {1'b0, 7'd6 };
            8'd65 : bin_log = {1'b0, 7'd12};
            8'd66 : bin_log = {1'b1, 7'd49};
            8'd67 : bin_log = {1'b0, 7'd16};
            8'd68 : bin_log = {1'b1, 7'd40};
            8'd69 : bin_log = {1'b0, 7'd68};
            8'd70 : bin_log = {1'b1, 7'd68};
            8'd71 : bin_log = {1'b0, 7'd40};
            8'd72 : bin_log = {1'b1, 7'd16};
            8'd73 : bin_log = {1'b0, 7'd49};
            8'd74 : bin_log = {1'b1, 7'd12};
            8'd75 : bin_log = {1'b1, 7'd6 };
            8'd76 : bin_log = {1'b0, 7'd63};
            8'd77 : bin_log = {1'b1, 7'd57};
            8'd78 : bin_log = {1'b1, 7'd37};
            8'd79 : bin_log = {1'b0, 7'd60};
            8'd80 : bin_log = {1'b1, 7'd21};
            8'd81 : bin_log = {1'b0, 7'd26};
            8'd82 : bin_log = {1'b0, 7'd33};
            8'd83 : bin_log = {1'b1, 7'd53};
            8'd84 : bin_log = {1'b1, 7'd24};
            8'd85 : bin_log = {1'b0, 7'd55};
            8'd86 : bin_log = {1'b1, 7'd47};
            8'd87 : bin_log = {1'b1, 7'd66};
            8'd88 : bin_log = {1'b1, 7'd10};
            8'd89 : bin_log = {1'b1, 7'd35};
            8'd90 : bin_log = {1'b0, 7'd31};
            8'd91 : bin_log = {1'b1, 7'd45};
            8'd92 : bin_log = {1'b0, 7'd29};
            8'd93 : bin_log = {1'b1, 7'd28};
            8'd94 : bin_log = {1'b1, 7'd30};
            8'd95 : bin_log = {1'b0, 7'd9 };
            8'd96 : bin_log = {1'b0, 7'd46};
            8'd97 : bin_log = {1'b0, 7'd23};
            8'd98 : bin_log = {1'b1, 7'd32};
            8'd99 : bin_log = {1'b0, 7'd20};
            8'd100: bin_log = {1'b0, 7'd36};
            8'd101: bin_log = {1'b1, 7'd62};
            8'd102: bin_log = {1'b0, 7'd11};
            8'd103: bin_log = {1'b0, 7'd15};
            8'd104: bin_log = {1'b0, 7'd67};
            8'd105: bin_log = {1'b0, 7'd39};
            8'd106: bin_log = {1'b0, 7'd48};
            8'd107: bin_log = {1'b1, 7'd5 };
            8'd108: bin_log = {1'b1, 7'd56};
            8'd109: bin_log = {1'b0, 7'd59};
            8'd110: bin_log = {1'b0, 7'd25};
            8'd111: bin_log = {1'b1, 7'd52};
            8'd112: bin_log = {1'b0, 7'd54};
            8'd113: bin_log = {1'b1, 7'd65};
            8'd114: bin_log = {1'b1, 7'd34};
            8'd115: bin_log = {1'b1, 7'd44};
            8'd116: bin_log = {1'b1, 7'd27};
            8'd117: bin_log = {1'b0, 7'd8 };
            8'd118: bin_log = {1'b0, 7'd22};
            8'd119: bin_log = {1'b0, 7'd19};
            8'd120: bin_log = {1'b1, 7'd61};
            8'd121: bin_log = {1'b0, 7'd14};
            8'd122: bin_log = {1'b0, 7'd38};
            8'd123: bin_log = {1'b1, 7'd4 };
            8'd124: bin_log = {1'b0, 7'd58};
            8'd125: bin_log = {1'b1, 7'd51};
            8'd126: bin_log = {1'b1, 7'd64};
            8'd127: bin_log = {1'b1, 7'd43};
            8'd128: bin_log = {1'b0, 7'd7 };
            8'd129: bin_log = {1'b0, 7'd18};
            8'd130: bin_log = {1'b0, 7'd13};
            8'd131: bin_log = {1'b1, 7'd3 };
            8'd132: bin_log = {1'b1, 7'd50};
            8'd133: bin_log = {1'b1, 7'd42};
            8'd134: bin_log = {1'b0, 7'd17};
            8'd135: bin_log = {1'b1, 7'd2 };
            8'd136: bin_log = {1'b1, 7'd41};
            8'd137: bin_log = {1'b1, 7'd1 };
            8'd138: bin_log = {1'b1, 7'd0 };
            default: bin_log = 8'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Logarithm of the triangular residue
    // ------------------------------------------------------------------------

    // For m = 2^index, the logarithm of m (m + 1) / 2. Index {1, 0} gives
    // m = 138 and a zero residue, which the caller flags.
    always_comb begin
        case (index)
            {1'b0, 7'd0 }: triangle_log = {1'b0, 7'd0 };
            {1'b0, 7'd1 }: triangle_log = {1'b0, 7'd41};
            {1'b0, 7'd2 }: triangle_log = {1'b1, 7'd18};
            {1'b0, 7'd3 }: triangle_log = {1'b1, 7'd15};
            {1'b0, 7'd4 }: triangle_log = {1'b1, 7'd41};
            {1'b0, 7'd5 }: triangle_log = {1'b1, 7'd52};
            {1'b0, 7'd6 }: triangle_log = {1'b0, 7'd17};
            {1'b0, 7'd7 }: triangle_log = {1'b0, 7'd24};
            {1'b0, 7'd8 }: triangle_log = {1'b0, 7'd29};
            {1'b0, 7'd9 }: triangle_log = {1'b0, 7'd54};
            {1'b0, 7'd10}: triangle_log = {1'b1, 7'd6 };
            {1'b0, 7'd11}: triangle_log = {1'b0, 7'd25};
            {1'b0, 7'd12}: triangle_log = {1'b1, 7'd60};
            {1'b0, 7'd13}: triangle_log = {1'b1, 7'd15};
            {1'b0, 7'd14}: triangle_log = {1'b0, 7'd51};
            {1'b0, 7'd15}: triangle_log = {1'b1, 7'd12};
            {1'b0, 7'd16}: triangle_log = {1'b1, 7'd55};
            {1'b0, 7'd17}: triangle_log = {1'b1, 7'd18};
            {1'b0, 7'd18}: triangle_log = {1'b0, 7'd30};
            {1'b0, 7'd19}: triangle_log = {1'b0, 7'd10};
            {1'b0, 7'd20}: triangle_log = {1'b0, 7'd55};
            {1'b0, 7'd21}: triangle_log = {1'b0, 7'd11};
            {1'b0, 7'd22}: triangle_log = {1'b0, 7'd40};
            {1'b0, 7'd23}: triangle_log = {1'b1, 7'd54};
            {1'b0, 7'd24}: triangle_log = {1'b1, 7'd7 };
            {1'b0, 7'd25}: triangle_log = {1'b0, 7'd7 };
            {1'b0, 7'd26}: triangle_log = {1'b0, 7'd58};
            {1'b0, 7'd27}: triangle_log = {1'b1, 7'd1 };
            {1'b0, 7'd28}: triangle_log = {1'b1, 7'd56};
            {1'b0, 7'd29}: triangle_log = {1'b1, 7'd56};
            {1'b0, 7'd30}: triangle_log = {1'b0, 7'd57};
            {1'b0, 7'd31}: triangle_log = {1'b0, 7'd6 };
            {1'b0, 7'd32}: triangle_log = {1'b1, 7'd54};
            {1'b0, 7'd33}: triangle_log = {1'b0, 7'd16};
            {1'b0, 7'd34}: triangle_log = {1'b1, 7'd29};
            {1'b0, 7'd35}: triangle_log = {1'b0, 7'd44};
            {1'b0, 7'd36}: triangle_log = {1'b0, 7'd28};
            {1'b0, 7'd37}: triangle_log = {1'b1, 7'd24};
            {1'b0, 7'd38}: triangle_log = {1'b1, 7'd41};
            {1'b0, 7'd39}: triangle_log = {1'b1, 7'd17};
            {1'b0, 7'd40}: triangle_log = {1'b1, 7'd55};
            {1'b0, 7'd41}: triangle_log = {1'b0, 7'd42};
            {1'b0, 7'd42}: triangle_log = {1'b1, 7'd22};
            {1'b0, 7'd43}: triangle_log = {1'b1, 7'd37};
            {1'b0, 7'd44}: triangle_log = {1'b1, 7'd8 };
            {1'b0, 7'd45}: triangle_log = {1'b0, 7'd6 };
            {1'b0, 7'd46}: triangle_log = {1'b0, 7'd68};
            {1'b0, 7'd47}: triangle_log = {1'b0, 7'd32};
            {1'b0, 7'd48}: triangle_log = {1'b1, 7'd52};
            {1'b0, 7'd49}: triangle_log = {1'b1, 7'd60};
            {1'b0, 7'd50}: triangle_log = {1'b0, 7'd52};
            {1'b0, 7'd51}: triangle_log = {1'b0, 7'd39};
            {1'b0, 7'd52}: triangle_log = {1'b0, 7'd7 };
            {1'b0, 7'd53}: triangle_log = {1'b0, 7'd16};
            {1'b0, 7'd54}: triangle_log = {1'b0, 7'd49};
            {1'b0, 7'd55}: triangle_log = {1'b0, 7'd32};
            {1'b0, 7'd56}: triangle_log = {1'b0, 7'd60};
            {1'b0, 7'd57}: triangle_log = {1'b0, 7'd50};
            {1'b0, 7'd58}: triangle_log = {1'b0, 7'd39};
            {1'b0, 7'd59}: triangle_log = {1'b1, 7'd14};
            {1'b0, 7'd60}: triangle_log = {1'b0, 7'd11};
            {1'b0, 7'd61}: triangle_log = {1'b0, 7'd10};
            {1'b0, 7'd62}: triangle_log = {1'b0, 7'd28};
            {1'b0, 7'd63}: triangle_log = {1'b0, 7'd50};
            {1'b0, 7'd64}: triangle_log = {1'b1, 7'd45};
            {1'b0, 7'd65}: triangle_log = {1'b0, 7'd49};
            {1'b0, 7'd66}: triangle_log = {1'b1, 7'd43};
            {1'b0, 7'd67}: triangle_log = {1'b1, 7'd36};
            {1'b0, 7'd68}: triangle_log = {1'b0, 7'd66};
            {1'b1, 7'd1 }: triangle_log = {1'b0, 7'd0 };
            {1'b1, 7'd2 }: triangle_log = {1'b0, 7'd42};
            {1'b1, 7'd3 }: triangle_log = {1'b0, 7'd52};
            {1'b1, 7'd4 }: triangle_log = {1'b1, 7'd61};
            {1'b1, 7'd5 }: triangle_log = {1'b0, 7'd60};
            {1'b1, 7'd6 }: triangle_log = {1'b1, 7'd68};
            {1'b1, 7'd7 }: triangle_log = {1'b1, 7'd49};
            {1'b1, 7'd8 }: triangle_log = {1'b1, 7'd34};
            {1'b1, 7'd9 }: triangle_log = {1'b1, 7'd38};
            {1'b1, 7'd10}: triangle_log = {1'b0, 7'd44};
            {1'b1, 7'd11}: triangle_log = {1'b0, 7'd3 };
            {1'b1, 7'd12}: triangle_log = {1'b0, 7'd17};
            {1'b1, 7'd13}: triangle_log = {1'b0, 7'd30};
            {1'b1, 7'd14}: triangle_log = {1'b0, 7'd5 };
            {1'b1, 7'd15}: triangle_log = {1'b0, 7'd25};
            {1'b1, 7'd16}: triangle_log = {1'b1, 7'd64};
            {1'b1, 7'd17}: triangle_log = {1'b1, 7'd58};
            {1'b1, 7'd18}: triangle_log = {1'b0, 7'd24};
            {1'b1, 7'd19}: triangle_log = {1'b0, 7'd40};
            {1'b1, 7'd20}: triangle_log = {1'b1, 7'd51};
            {1'b1, 7'd21}: triangle_log = {1'b1, 7'd46};
            {1'b1, 7'd22}: triangle_log = {1'b0, 7'd29};
            {1'b1, 7'd23}: triangle_log = {1'b0, 7'd68};
            {1'b1, 7'd24}: triangle_log = {1'b0, 7'd9 };
            {1'b1, 7'd25}: triangle_log = {1'b1, 7'd14};
            {1'b1, 7'd26}: triangle_log = {1'b1, 7'd46};
            {1'b1, 7'd27}: triangle_log = {1'b1, 7'd34};
            {1'b1, 7'd28}: triangle_log = {1'b0, 7'd57};
            {1'b1, 7'd29}: triangle_log = {1'b0, 7'd4 };
            {1'b1, 7'd30}: triangle_log = {1'b1, 7'd38};
            {1'b1, 7'd31}: triangle_log = {1'b1, 7'd65};
            {1'b1, 7'd32}: triangle_log = {1'b1, 7'd51};
            {1'b1, 7'd33}: triangle_log = {1'b0, 7'd58};
            {1'b1, 7'd34}: triangle_log = {1'b1, 7'd8 };
            {1'b1, 7'd35}: triangle_log = {1'b1, 7'd65};
            {1'b1, 7'd36}: triangle_log = {1'b0, 7'd55};
            {1'b1, 7'd37}: triangle_log = {1'b0, 7'd27};
            {1'b1, 7'd38}: triangle_log = {1'b0, 7'd51};
            {1'b1, 7'd39}: triangle_log = {1'b1, 7'd36};
            {1'b1, 7'd40}: triangle_log = {1'b0, 7'd38};
            {1'b1, 7'd41}: triangle_log = {1'b0, 7'd41};
            {1'b1, 7'd42}: triangle_log = {1'b1, 7'd58};
            {1'b1, 7'd43}: triangle_log = {1'b1, 7'd49};
            {1'b1, 7'd44}: triangle_log = {1'b1, 7'd1 };
            {1'b1, 7'd45}: triangle_log = {1'b0, 7'd4 };
            {1'b1, 7'd46}: triangle_log = {1'b0, 7'd54};
            {1'b1, 7'd47}: triangle_log = {1'b1, 7'd43};
            {1'b1, 7'd48}: triangle_log = {1'b1, 7'd17};
            {1'b1, 7'd49}: triangle_log = {1'b1, 7'd64};
            {1'b1, 7'd50}: triangle_log = {1'b1, 7'd22};
            {1'b1, 7'd51}: triangle_log = {1'b1, 7'd45};
            {1'b1, 7'd52}: triangle_log = {1'b0, 7'd36};
            {1'b1, 7'd53}: triangle_log = {1'b1, 7'd7 };
            {1'b1, 7'd54}: triangle_log = {1'b0, 7'd36};
            {1'b1, 7'd55}: triangle_log = {1'b0, 7'd9 };
            {1'b1, 7'd56}: triangle_log = {1'b0, 7'd45};
            {1'b1, 7'd57}: triangle_log = {1'b1, 7'd24};
            {1'b1, 7'd58}: triangle_log = {1'b1, 7'd61};
            {1'b1, 7'd59}: triangle_log = {1'b0, 7'd45};
            {1'b1, 7'd60}: triangle_log = {1'b0, 7'd27};
            {1'b1, 7'd61}: triangle_log = {1'b0, 7'd5 };
            {1'b1, 7'd62}: triangle_log = {1'b0, 7'd3 };
            {1'b1, 7'd63}: triangle_log = {1'b1, 7'd68};
            {1'b1, 7'd64}: triangle_log = {1'b1, 7'd37};
            {1'b1, 7'd65}: triangle_log = {1'b1, 7'd29};
            {1'b1, 7'd66}: triangle_log = {1'b1, 7'd6 };
            {1'b1, 7'd67}: triangle_log = {1'b1, 7'd12};
            {1'b1, 7'd68}: triangle_log = {1'b0, 7'd38};
            default: triangle_log = 8'd0;
        endcase
    end

endmodule
