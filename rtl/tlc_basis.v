// Basis generator
module tlc_basis (
    input clk,
    input reset,
    input scan_en,
    input in_valid,
    input [1:0] in_antenna,
    input signed [15:0] in_x1_i,
    input signed [15:0] in_x1_q,
    input signed [15:0] in_x2_i,
    input signed [15:0] in_x2_q,
    input [3:0] in_mu_c,
    input in_freeze_c,
    output out_valid,
    output [1:0] out_antenna,
    output reg signed [11:0] out_u3_i,
    output reg signed [11:0] out_u3_q,
    output reg signed [11:0] out_u5_i,
    output reg signed [11:0] out_u5_q
);

// out_valid follows in_valid by exactly nine cycles
localparam BASIS_LATENCY = 9;
localparam OUTPUT_STAGE = BASIS_LATENCY - 1;

// Clock each stage through its own gate
// A stage's gate opens when the beat entering it is valid, so its registers,
// and the multipliers behind them, hold between beats. The valid bits run on
// the free clock and every gate opens in reset.
reg [OUTPUT_STAGE:0] stage_valid;
wire [OUTPUT_STAGE:0] stage_load = {stage_valid[OUTPUT_STAGE-1:0], in_valid};
wire [OUTPUT_STAGE:0] stage_clock;

genvar gate;
generate
    for (gate = 0; gate <= OUTPUT_STAGE; gate = gate + 1) begin : stage_gate
        tlc_clock_gate u_stage_gate (
            .clk         (clk),
            .enable      (stage_load[gate] | reset),
            .test_enable (scan_en),
            .gated_clk   (stage_clock[gate])
        );
    end
endgenerate

// Carry the request through the stages
// Stage k holds its antenna in bits 2k+1:2k, its freeze bit in bit k and its
// step size in bits 4k+3:4k, each loaded through the stage's gate.
wire [2*OUTPUT_STAGE+1:0] stage_antenna;
wire [OUTPUT_STAGE:0] stage_freeze_c;
wire [4*OUTPUT_STAGE-1:0] stage_mu_c;

always @(posedge clk) begin
    if (reset)
        stage_valid <= {(OUTPUT_STAGE + 1){1'b0}};
    else
        stage_valid <= {stage_valid[OUTPUT_STAGE-1:0], in_valid};
end

generate
    for (gate = 0; gate <= OUTPUT_STAGE; gate = gate + 1) begin : stage_request
        reg [1:0] antenna_held;
        reg freeze_c_held;

        if (gate == 0) begin : first
            always @(posedge stage_clock[0]) begin
                antenna_held <= in_antenna;
                freeze_c_held <= in_freeze_c;
            end
        end else begin : next
            always @(posedge stage_clock[gate]) begin
                antenna_held <= stage_antenna[2*(gate-1) +: 2];
                freeze_c_held <= stage_freeze_c[gate-1];
            end
        end

        assign stage_antenna[2*gate +: 2] = antenna_held;
        assign stage_freeze_c[gate] = freeze_c_held;

        // Stage 8 reads the step size of stage 7 and holds none of its own.
        if (gate < OUTPUT_STAGE) begin : step_size
            reg [3:0] mu_c_held;

            if (gate == 0) begin : first
                always @(posedge stage_clock[0])
                    mu_c_held <= in_mu_c;
            end else begin : next
                always @(posedge stage_clock[gate])
                    mu_c_held <= stage_mu_c[4*(gate-1) +: 4];
            end

            assign stage_mu_c[4*gate +: 4] = mu_c_held;
        end
    end
endgenerate

assign out_valid = stage_valid[OUTPUT_STAGE];
assign out_antenna = stage_antenna[2*OUTPUT_STAGE +: 2];

// Coefficient c of each antenna
// Antenna a's c is in bits 16a+15:16a of each word.
wire [63:0] coefficient_i_bus;
wire [63:0] coefficient_q_bus;

// Stage 0: capture the beat
reg signed [15:0] x1_i;
reg signed [15:0] x1_q;
reg signed [15:0] x2_i;
reg signed [15:0] x2_q;

always @(posedge stage_clock[0]) begin
    x1_i <= in_x1_i;
    x1_q <= in_x1_q;
    x2_i <= in_x2_i;
    x2_q <= in_x2_q;
end

// Stage 1: square the carriers
// The squares are summed before the register because bit 1 of a square is
// always zero and a register of it would hold a constant.
reg signed [31:0] square_i_sum;
reg signed [31:0] x1_cross;
reg [31:0] x1_power;
reg [31:0] x2_power;
reg signed [15:0] x2_i_stage1;
reg signed [15:0] x2_q_stage1;

always @(posedge stage_clock[1]) begin
    square_i_sum <= x1_i * x1_i - x1_q * x1_q;
    x1_cross <= x1_i * x1_q;
    x1_power <= x1_i * x1_i + x1_q * x1_q;
    x2_power <= x2_i * x2_i + x2_q * x2_q;
    x2_i_stage1 <= x2_i;
    x2_q_stage1 <= x2_q;
end

// Stage 2: round s = x1^2 and the gain
// Every rounding adds one to the kept bits when the dropped bits are above
// one half, or exactly one half of a value that is not negative.
wire square_i_round_up = square_i_sum[14] & (~square_i_sum[31] | (|square_i_sum[13:0]));
wire signed [16:0] square_i_rounded = square_i_sum[31:15] + {16'd0, square_i_round_up};

wire signed [32:0] square_q_sum = {x1_cross, 1'b0};
wire square_q_round_up = square_q_sum[14] & (~square_q_sum[32] | (|square_q_sum[13:0]));
wire signed [17:0] square_q_rounded = square_q_sum[32:15] + {17'd0, square_q_round_up};

// The gain is at most 40,960, so its register drops the zero sign bit.
wire [33:0] gain_biased = 34'd2 * x1_power + 34'd3 * x2_power + 34'd131072;

reg signed [15:0] square_i;
reg signed [15:0] square_q;
reg [15:0] gain;
reg signed [15:0] x2_i_stage2;
reg signed [15:0] x2_q_stage2;

always @(posedge stage_clock[2]) begin
    square_i <= (square_i_rounded > 17'sd32767) ? 16'sd32767 :
                (square_i_rounded < -17'sd32768) ? -16'sd32768 : square_i_rounded[15:0];
    square_q <= (square_q_rounded > 18'sd32767) ? 16'sd32767 :
                (square_q_rounded < -18'sd32768) ? -16'sd32768 : square_q_rounded[15:0];
    gain <= gain_biased[33:18];
    x2_i_stage2 <= x2_i_stage1;
    x2_q_stage2 <= x2_q_stage1;
end

// Stage 3: multiply s by conj(x2)
reg signed [31:0] u3_i_first;
reg signed [31:0] u3_i_second;
reg signed [31:0] u3_q_first;
reg signed [31:0] u3_q_second;
reg [15:0] gain_stage3;

always @(posedge stage_clock[3]) begin
    u3_i_first <= square_i * x2_i_stage2;
    u3_i_second <= square_q * x2_q_stage2;
    u3_q_first <= square_q * x2_i_stage2;
    u3_q_second <= square_i * x2_q_stage2;
    gain_stage3 <= gain;
end

// Stage 4: round u3, read c of the antenna
wire signed [32:0] u3_i_sum = u3_i_first + u3_i_second;
wire u3_i_round_up = u3_i_sum[14] & (~u3_i_sum[32] | (|u3_i_sum[13:0]));
wire signed [17:0] u3_i_rounded = u3_i_sum[32:15] + {17'd0, u3_i_round_up};

wire signed [32:0] u3_q_sum = u3_q_first - u3_q_second;
wire u3_q_round_up = u3_q_sum[14] & (~u3_q_sum[32] | (|u3_q_sum[13:0]));
wire signed [17:0] u3_q_rounded = u3_q_sum[32:15] + {17'd0, u3_q_round_up};

reg signed [15:0] u3_i;
reg signed [15:0] u3_q;
reg signed [15:0] operand_c_i;
reg signed [15:0] operand_c_q;
reg [15:0] gain_stage4;

always @(posedge stage_clock[4]) begin
    u3_i <= (u3_i_rounded > 18'sd32767) ? 16'sd32767 :
            (u3_i_rounded < -18'sd32768) ? -16'sd32768 : u3_i_rounded[15:0];
    u3_q <= (u3_q_rounded > 18'sd32767) ? 16'sd32767 :
            (u3_q_rounded < -18'sd32768) ? -16'sd32768 : u3_q_rounded[15:0];
    operand_c_i <= coefficient_i_bus[16*stage_antenna[2*3 +: 2] +: 16];
    operand_c_q <= coefficient_q_bus[16*stage_antenna[2*3 +: 2] +: 16];
    gain_stage4 <= gain_stage3;
end

// Stage 5: multiply u3 by g and by c, round the u3 entry
// |u3*g| stays below 32,768 * 40,960 < 2^31, so 32 bits hold the product exactly.
wire signed [16:0] gain_signed = $signed({1'b0, gain_stage4});

wire u3_i_entry_round_up = u3_i[3] & (~u3_i[15] | (|u3_i[2:0]));
wire signed [12:0] u3_i_entry_rounded = {u3_i[15], u3_i[15:4]} + {12'd0, u3_i_entry_round_up};

wire u3_q_entry_round_up = u3_q[3] & (~u3_q[15] | (|u3_q[2:0]));
wire signed [12:0] u3_q_entry_rounded = {u3_q[15], u3_q[15:4]} + {12'd0, u3_q_entry_round_up};

reg signed [31:0] u5_i_product;
reg signed [31:0] u5_q_product;
reg signed [31:0] correction_i_first;
reg signed [31:0] correction_i_second;
reg signed [31:0] correction_q_first;
reg signed [31:0] correction_q_second;
reg signed [11:0] entry_u3_i;
reg signed [11:0] entry_u3_q;
reg u3_i_negative;
reg u3_i_zero;
reg u3_q_negative;
reg u3_q_zero;

always @(posedge stage_clock[5]) begin
    u5_i_product <= u3_i * gain_signed;
    u5_q_product <= u3_q * gain_signed;
    correction_i_first <= operand_c_i * u3_i;
    correction_i_second <= operand_c_q * u3_q;
    correction_q_first <= operand_c_i * u3_q;
    correction_q_second <= operand_c_q * u3_i;
    entry_u3_i <= (u3_i_entry_rounded > 13'sd2047) ? 12'sd2047 :
                  (u3_i_entry_rounded < -13'sd2048) ? -12'sd2048 : u3_i_entry_rounded[11:0];
    entry_u3_q <= (u3_q_entry_rounded > 13'sd2047) ? 12'sd2047 :
                  (u3_q_entry_rounded < -13'sd2048) ? -12'sd2048 : u3_q_entry_rounded[11:0];
    u3_i_negative <= u3_i[15];
    u3_i_zero <= u3_i == 16'sd0;
    u3_q_negative <= u3_q[15];
    u3_q_zero <= u3_q == 16'sd0;
end

// Stage 6: round u5 and v = c*u3
wire u5_i_round_up = u5_i_product[11] & (~u5_i_product[31] | (|u5_i_product[10:0]));
wire signed [19:0] u5_i_rounded = u5_i_product[31:12] + {19'd0, u5_i_round_up};

wire u5_q_round_up = u5_q_product[11] & (~u5_q_product[31] | (|u5_q_product[10:0]));
wire signed [19:0] u5_q_rounded = u5_q_product[31:12] + {19'd0, u5_q_round_up};

wire signed [32:0] correction_i_sum = correction_i_first - correction_i_second;
wire correction_i_round_up = correction_i_sum[13] & (~correction_i_sum[32] | (|correction_i_sum[12:0]));

wire signed [32:0] correction_q_sum = correction_q_first + correction_q_second;
wire correction_q_round_up = correction_q_sum[13] & (~correction_q_sum[32] | (|correction_q_sum[12:0]));

reg signed [15:0] u5_i;
reg signed [15:0] u5_q;
reg signed [18:0] correction_i;
reg signed [18:0] correction_q;
reg signed [11:0] entry_u3_i_stage6;
reg signed [11:0] entry_u3_q_stage6;
reg u3_i_negative_stage6;
reg u3_i_zero_stage6;
reg u3_q_negative_stage6;
reg u3_q_zero_stage6;

always @(posedge stage_clock[6]) begin
    u5_i <= (u5_i_rounded > 20'sd32767) ? 16'sd32767 :
            (u5_i_rounded < -20'sd32768) ? -16'sd32768 : u5_i_rounded[15:0];
    u5_q <= (u5_q_rounded > 20'sd32767) ? 16'sd32767 :
            (u5_q_rounded < -20'sd32768) ? -16'sd32768 : u5_q_rounded[15:0];
    correction_i <= correction_i_sum[32:14] + {18'd0, correction_i_round_up};
    correction_q <= correction_q_sum[32:14] + {18'd0, correction_q_round_up};
    entry_u3_i_stage6 <= entry_u3_i;
    entry_u3_q_stage6 <= entry_u3_q;
    u3_i_negative_stage6 <= u3_i_negative;
    u3_i_zero_stage6 <= u3_i_zero;
    u3_q_negative_stage6 <= u3_q_negative;
    u3_q_zero_stage6 <= u3_q_zero;
end

// Stage 7: decorrelate u5' = u5 - v
wire signed [18:0] u5_i_wide = {{3{u5_i[15]}}, u5_i};
wire signed [18:0] u5_q_wide = {{3{u5_q[15]}}, u5_q};
wire signed [19:0] decorrelated_i_sum = u5_i_wide - correction_i;
wire signed [19:0] decorrelated_q_sum = u5_q_wide - correction_q;

reg signed [15:0] decorrelated_i;
reg signed [15:0] decorrelated_q;
reg signed [11:0] entry_u3_i_stage7;
reg signed [11:0] entry_u3_q_stage7;
reg u3_i_negative_stage7;
reg u3_i_zero_stage7;
reg u3_q_negative_stage7;
reg u3_q_zero_stage7;

always @(posedge stage_clock[7]) begin
    decorrelated_i <= (decorrelated_i_sum > 20'sd32767) ? 16'sd32767 :
                      (decorrelated_i_sum < -20'sd32768) ? -16'sd32768 : decorrelated_i_sum[15:0];
    decorrelated_q <= (decorrelated_q_sum > 20'sd32767) ? 16'sd32767 :
                      (decorrelated_q_sum < -20'sd32768) ? -16'sd32768 : decorrelated_q_sum[15:0];
    entry_u3_i_stage7 <= entry_u3_i_stage6;
    entry_u3_q_stage7 <= entry_u3_q_stage6;
    u3_i_negative_stage7 <= u3_i_negative_stage6;
    u3_i_zero_stage7 <= u3_i_zero_stage6;
    u3_q_negative_stage7 <= u3_q_negative_stage6;
    u3_q_zero_stage7 <= u3_q_zero_stage6;
end

// Stage 8: round the u5' entry, form the LMS step
wire decorrelated_i_entry_round_up = decorrelated_i[3] & (~decorrelated_i[15] | (|decorrelated_i[2:0]));
wire signed [12:0] decorrelated_i_entry_rounded = {decorrelated_i[15], decorrelated_i[15:4]} +
                                                   {12'd0, decorrelated_i_entry_round_up};

wire decorrelated_q_entry_round_up = decorrelated_q[3] & (~decorrelated_q[15] | (|decorrelated_q[2:0]));
wire signed [12:0] decorrelated_q_entry_rounded = {decorrelated_q[15], decorrelated_q[15:4]} +
                                                   {12'd0, decorrelated_q_entry_round_up};

// Multiply by csgn(u3), whose components are -1, 0 or +1
wire signed [16:0] decorrelated_i_wide = {decorrelated_i[15], decorrelated_i};
wire signed [16:0] decorrelated_q_wide = {decorrelated_q[15], decorrelated_q};
wire signed [16:0] i_by_sign_i = u3_i_zero_stage7 ? 17'sd0 :
                                 (u3_i_negative_stage7 ? -decorrelated_i_wide : decorrelated_i_wide);
wire signed [16:0] q_by_sign_q = u3_q_zero_stage7 ? 17'sd0 :
                                 (u3_q_negative_stage7 ? -decorrelated_q_wide : decorrelated_q_wide);
wire signed [16:0] q_by_sign_i = u3_i_zero_stage7 ? 17'sd0 :
                                 (u3_i_negative_stage7 ? -decorrelated_q_wide : decorrelated_q_wide);
wire signed [16:0] i_by_sign_q = u3_q_zero_stage7 ? 17'sd0 :
                                 (u3_q_negative_stage7 ? -decorrelated_i_wide : decorrelated_i_wide);
wire signed [17:0] gradient_i = i_by_sign_i + q_by_sign_q;
wire signed [17:0] gradient_q = q_by_sign_i - i_by_sign_q;

reg signed [17:0] step_i;
reg signed [17:0] step_q;

always @(posedge stage_clock[8]) begin
    out_u3_i <= entry_u3_i_stage7;
    out_u3_q <= entry_u3_q_stage7;
    out_u5_i <= (decorrelated_i_entry_rounded > 13'sd2047) ? 12'sd2047 :
                (decorrelated_i_entry_rounded < -13'sd2048) ? -12'sd2048 : decorrelated_i_entry_rounded[11:0];
    out_u5_q <= (decorrelated_q_entry_rounded > 13'sd2047) ? 12'sd2047 :
                (decorrelated_q_entry_rounded < -13'sd2048) ? -12'sd2048 : decorrelated_q_entry_rounded[11:0];
    step_i <= gradient_i >>> stage_mu_c[4*(OUTPUT_STAGE-1) +: 4];
    step_q <= gradient_q >>> stage_mu_c[4*(OUTPUT_STAGE-1) +: 4];
end

// Stage 9: update c of the antenna
// c is read in stage 4 and written here five cycles later. Requests of one
// antenna are at least 16 cycles apart, so every read sees the update of the
// antenna's previous sample and no other write falls in between. Each
// antenna's c is clocked through its own gate, which opens when it is written.
wire [1:0] update_antenna = stage_antenna[2*OUTPUT_STAGE +: 2];
wire update_enable = stage_valid[OUTPUT_STAGE] & ~stage_freeze_c[OUTPUT_STAGE];
wire signed [15:0] current_i = coefficient_i_bus[16*update_antenna +: 16];
wire signed [15:0] current_q = coefficient_q_bus[16*update_antenna +: 16];
wire signed [17:0] current_i_wide = {{2{current_i[15]}}, current_i};
wire signed [17:0] current_q_wide = {{2{current_q[15]}}, current_q};
wire signed [18:0] updated_i_sum = current_i_wide + step_i;
wire signed [18:0] updated_q_sum = current_q_wide + step_q;
wire signed [15:0] updated_i = (updated_i_sum > 19'sd32767) ? 16'sd32767 :
                               (updated_i_sum < -19'sd32768) ? -16'sd32768 : updated_i_sum[15:0];
wire signed [15:0] updated_q = (updated_q_sum > 19'sd32767) ? 16'sd32767 :
                               (updated_q_sum < -19'sd32768) ? -16'sd32768 : updated_q_sum[15:0];

generate
    for (gate = 0; gate < 4; gate = gate + 1) begin : coefficient_slice
        wire coefficient_write = update_enable & (update_antenna == gate);
        wire coefficient_clock;
        reg signed [15:0] coefficient_i;
        reg signed [15:0] coefficient_q;

        tlc_clock_gate u_coefficient_gate (
            .clk         (clk),
            .enable      (coefficient_write | reset),
            .test_enable (scan_en),
            .gated_clk   (coefficient_clock)
        );

        always @(posedge coefficient_clock) begin
            if (reset) begin
                coefficient_i <= 16'sd0;
                coefficient_q <= 16'sd0;
            end
            else if (coefficient_write) begin
                coefficient_i <= updated_i;
                coefficient_q <= updated_q;
            end
        end

        assign coefficient_i_bus[16*gate +: 16] = coefficient_i;
        assign coefficient_q_bus[16*gate +: 16] = coefficient_q;
    end
endgenerate

endmodule
