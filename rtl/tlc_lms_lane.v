// Sign-data tap update lane
module tlc_lms_lane (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        step_load,
    input  wire [3:0]  step_mu,
    input  wire [31:0] error,
    input  wire [31:0] tap,
    input  wire [23:0] entry,
    output wire [31:0] new_tap
);

    wire               step_clock;

    wire signed [17:0] error_i;
    wire signed [17:0] error_q;
    wire signed [17:0] error_sum;
    wire signed [17:0] error_difference;
    wire signed [17:0] error_negated_sum;
    wire signed [17:0] error_negated_difference;

    reg  signed [17:0] plus_i;
    reg  signed [17:0] minus_i;
    reg  signed [17:0] plus_q;
    reg  signed [17:0] minus_q;
    reg  signed [17:0] plus_sum;
    reg  signed [17:0] minus_sum;
    reg  signed [17:0] plus_difference;
    reg  signed [17:0] minus_difference;

    wire               nonzero_i;
    wire               nonzero_q;
    wire               negative_i;
    wire               negative_q;
    reg  signed [17:0] step_i;
    reg  signed [17:0] step_q;

    wire signed [18:0] sum_i;
    wire signed [18:0] sum_q;
    wire        [15:0] tap_next_i;
    wire        [15:0] tap_next_q;

    tlc_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_load | reset),
        .test_enable (scan_en),
        .gated_clk   (step_clock)
    );

    // Shift every signed error term once per beat
    // The eight terms cover every product of e and conj(csgn(u)), and each is
    // shifted after it is formed, because the shift truncates toward minus
    // infinity and does not commute with negation or addition.
    assign error_i = {{2{error[15]}}, error[15:0]};
    assign error_q = {{2{error[31]}}, error[31:16]};
    assign error_sum = error_i + error_q;
    assign error_difference = error_i - error_q;
    assign error_negated_sum = ~error_i + ~error_q + 18'sd2;
    assign error_negated_difference = error_q - error_i;

    always @(posedge step_clock) begin
        plus_i <= error_i >>> step_mu;
        minus_i <= (-error_i) >>> step_mu;
        plus_q <= error_q >>> step_mu;
        minus_q <= (-error_q) >>> step_mu;
        plus_sum <= error_sum >>> step_mu;
        minus_sum <= error_negated_sum >>> step_mu;
        plus_difference <= error_difference >>> step_mu;
        minus_difference <= error_negated_difference >>> step_mu;
    end

    // Select the step by csgn of the entry
    assign nonzero_i = |entry[11:0];
    assign nonzero_q = |entry[23:12];
    assign negative_i = entry[11];
    assign negative_q = entry[23];

    always @(*) begin
        case ({nonzero_i, negative_i, nonzero_q, negative_q})
            4'b10_00: begin
                step_i = plus_i;
                step_q = plus_q;
            end
            4'b11_00: begin
                step_i = minus_i;
                step_q = minus_q;
            end
            4'b00_10: begin
                step_i = plus_q;
                step_q = minus_i;
            end
            4'b00_11: begin
                step_i = minus_q;
                step_q = plus_i;
            end
            4'b10_10: begin
                step_i = plus_sum;
                step_q = minus_difference;
            end
            4'b11_11: begin
                step_i = minus_sum;
                step_q = plus_difference;
            end
            4'b10_11: begin
                step_i = plus_difference;
                step_q = plus_sum;
            end
            4'b11_10: begin
                step_i = minus_difference;
                step_q = minus_sum;
            end
            default: begin
                step_i = 18'sd0;
                step_q = 18'sd0;
            end
        endcase
    end

    // Add and saturate
    assign sum_i = {{3{tap[15]}}, tap[15:0]} + {step_i[17], step_i};
    assign sum_q = {{3{tap[31]}}, tap[31:16]} + {step_q[17], step_q};

    assign tap_next_i = (sum_i > 19'sd32767) ? 16'h7FFF : (sum_i < -19'sd32768) ? 16'h8000 : sum_i[15:0];
    assign tap_next_q = (sum_q > 19'sd32767) ? 16'h7FFF : (sum_q < -19'sd32768) ? 16'h8000 : sum_q[15:0];

    assign new_tap = {tap_next_q, tap_next_i};

endmodule
