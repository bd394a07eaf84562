// Complex multiply-accumulate lane
module tlc_mac_lane (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        read_valid,
    input  wire        read_first,
    input  wire [31:0] tap,
    input  wire [23:0] entry,
    output wire [30:0] sum_i,
    output wire [30:0] sum_q
);

    wire               lane_clock;

    reg                operand_valid;
    reg                operand_first;
    reg  signed [15:0] tap_i;
    reg  signed [15:0] tap_q;
    reg  signed [11:0] entry_i;
    reg  signed [11:0] entry_q;

    wire signed [5:0]  entry_i_high;
    wire signed [5:0]  entry_q_high;
    wire signed [6:0]  entry_i_low;
    wire signed [6:0]  entry_q_low;

    reg                part_valid;
    reg                part_first;
    reg  signed [21:0] part_ii_high;
    reg  signed [21:0] part_ii_low;
    reg  signed [21:0] part_qq_high;
    reg  signed [21:0] part_qq_low;
    reg  signed [21:0] part_iq_high;
    reg  signed [21:0] part_iq_low;
    reg  signed [21:0] part_qi_high;
    reg  signed [21:0] part_qi_low;

    wire signed [28:0] whole_ii;
    wire signed [28:0] whole_qq;
    wire signed [28:0] whole_iq;
    wire signed [28:0] whole_qi;

    reg                product_valid;
    reg                product_first;
    reg  signed [28:0] product_i;
    reg  signed [28:0] product_q;

    wire signed [30:0] base_i;
    wire signed [30:0] base_q;
    reg  signed [30:0] accumulate_i;
    reg  signed [30:0] accumulate_q;

    tlc_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (read_valid | operand_valid | part_valid | product_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (lane_clock)
    );

    // Register the operands
    always @(posedge lane_clock) begin
        if (reset) begin
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
        end else begin
            operand_valid <= read_valid;
            operand_first <= read_first;
        end
        tap_i <= tap[15:0];
        tap_q <= tap[31:16];
        entry_i <= entry[11:0];
        entry_q <= entry[23:12];
    end

    // Multiply by each half of the entry
    // The entry splits into a signed high half and an unsigned low half of six
    // bits, so each product is a 16x6 multiply and the full one takes two
    // cycles without a carry-save register.
    assign entry_i_high = entry_i[11:6];
    assign entry_q_high = entry_q[11:6];
    assign entry_i_low = {1'b0, entry_i[5:0]};
    assign entry_q_low = {1'b0, entry_q[5:0]};

    always @(posedge lane_clock) begin
        if (reset) begin
            part_valid <= 1'b0;
            part_first <= 1'b0;
        end else begin
            part_valid <= operand_valid;
            part_first <= operand_first;
        end
        part_ii_high <= tap_i * entry_i_high;
        part_ii_low <= tap_i * entry_i_low;
        part_qq_high <= tap_q * entry_q_high;
        part_qq_low <= tap_q * entry_q_low;
        part_iq_high <= tap_i * entry_q_high;
        part_iq_low <= tap_i * entry_q_low;
        part_qi_high <= tap_q * entry_i_high;
        part_qi_low <= tap_q * entry_i_low;
    end

    // Combine the halves into the complex product
    assign whole_ii = {part_ii_high[21], part_ii_high, 6'd0} + {{7{part_ii_low[21]}}, part_ii_low};
    assign whole_qq = {part_qq_high[21], part_qq_high, 6'd0} + {{7{part_qq_low[21]}}, part_qq_low};
    assign whole_iq = {part_iq_high[21], part_iq_high, 6'd0} + {{7{part_iq_low[21]}}, part_iq_low};
    assign whole_qi = {part_qi_high[21], part_qi_high, 6'd0} + {{7{part_qi_low[21]}}, part_qi_low};

    always @(posedge lane_clock) begin
        if (reset) begin
            product_valid <= 1'b0;
            product_first <= 1'b0;
        end else begin
            product_valid <= part_valid;
            product_first <= part_first;
        end
        product_i <= whole_ii - whole_qq;
        product_q <= whole_iq + whole_qi;
    end

    // Accumulate the four groups
    assign base_i = product_first ? 31'sd0 : accumulate_i;
    assign base_q = product_first ? 31'sd0 : accumulate_q;

    always @(posedge lane_clock) begin
        if (product_valid) begin
            accumulate_i <= base_i + {{2{product_i[28]}}, product_i};
            accumulate_q <= base_q + {{2{product_q[28]}}, product_q};
        end
    end

    assign sum_i = accumulate_i;
    assign sum_q = accumulate_q;

endmodule
