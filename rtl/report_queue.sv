// ============================================================================
// report_queue.sv: 16-word report queue and reservation count
// ============================================================================

module report_queue (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        rst_n,

    input  logic        write_valid,
    input  logic [31:0] write_data,
    input  logic        reserve,
    output logic        report_space,

    output logic        report_valid,
    output logic [31:0] report_data,
    input  logic        report_ready
);

    localparam int DEPTH = 16;

    logic                    input_valid;
    logic [31:0]             input_data;
    logic                    input_reserve;
    logic [DEPTH-1:0][31:0]  entry;
    logic [4:0]              count;
    logic [4:0]              count_next;
    logic [1:0]              reserved;
    logic                    push;
    logic                    pop;
    logic                    trailer;

    // ------------------------------------------------------------------------
    // South input register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid   <= 1'b0;
            input_reserve <= 1'b0;
        end else begin
            input_valid   <= write_valid;
            input_reserve <= reserve;
        end
    end

    always_ff @(posedge clk) begin
        input_data <= write_data;
    end

    // ------------------------------------------------------------------------
    // Shifting queue, entry 0 drives the port
    // ------------------------------------------------------------------------

    assign push       = input_valid;
    assign pop        = report_valid && report_ready;
    assign count_next = count + {4'd0, push} - {4'd0, pop};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= count_next;
        end
    end

    // Valid also takes the reset pin, so the port is quiet from the first
    // edge that samples the reset.
    always_ff @(posedge clk) begin
        if (!core_rst_n || !rst_n) begin
            report_valid <= 1'b0;
        end else begin
            report_valid <= count_next != 5'd0;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (pop) begin
                if (push && 5'(i) == count - 5'd1) begin
                    entry[i] <= input_data;
                end else if (i < DEPTH - 1) begin
                    entry[i] <= entry[i+1];
                end
            end else if (push && 5'(i) == count) begin
                entry[i] <= input_data;
            end
        end
    end

    assign report_data = entry[0];

    // ------------------------------------------------------------------------
    // Reservations
    // ------------------------------------------------------------------------

    // An open occasion holds nine entries until its trailer is written
    assign trailer = push && input_data[31:30] == 2'b10;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reserved <= '0;
        end else if (input_reserve && !trailer) begin
            reserved <= reserved + 2'd1;
        end else if (trailer && !input_reserve) begin
            reserved <= reserved - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            report_space <= 1'b0;
        end else begin
            report_space <= {1'b0, count} + 6'd9 * {4'd0, reserved} <= 6'd7;
        end
    end

endmodule
