// ============================================================================
// sequential_divider.sv: restoring divider for the Rayleigh quotient
// ============================================================================

module sequential_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [71:0] numerator,
    input  logic [34:0] denominator,
    output logic        done,
    output logic [35:0] quotient
);

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    logic       checking;
    logic       dividing;
    logic [5:0] count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checking <= 1'b0;
            dividing <= 1'b0;
            count    <= '0;
            done     <= 1'b0;
        end else begin
            checking <= start;
            done     <= dividing && count == 6'd35;
            if (checking) begin
                dividing <= 1'b1;
                count    <= '0;
            end else if (dividing) begin
                count <= count + 6'd1;
                if (count == 6'd35) begin
                    dividing <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Restoring steps
    // ------------------------------------------------------------------------

    // The numerator is taken once, at start. The denominator is not copied
    // and must be held from start until done.
    logic        negative;
    logic [34:0] remainder;
    logic [35:0] bits;
    logic [35:0] shifted;
    logic [36:0] trial;

    assign shifted = {remainder, bits[35]};
    assign trial   = {1'b0, shifted} - {2'b0, denominator};

    always_ff @(posedge clk) begin
        if (start) begin
            negative  <= numerator[71];
            remainder <= numerator[70:36];
            bits      <= numerator[35:0];
        end else if (dividing) begin
            remainder <= 35'(trial[36] ? shifted : trial[35:0]);
            bits      <= {bits[34:0], !trial[36]};
        end
    end

    // ------------------------------------------------------------------------
    // Special cases
    // ------------------------------------------------------------------------

    logic zero;
    logic saturate;

    always_ff @(posedge clk) begin
        if (checking) begin
            zero     <= denominator == '0 || negative || (remainder == '0 && bits == '0);
            saturate <= remainder >= denominator;
        end
    end

    // After the last step bits holds the quotient.
    assign quotient = zero ? '0 : (saturate ? '1 : bits);

endmodule
