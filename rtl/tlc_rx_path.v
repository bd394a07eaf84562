// Receive path
module tlc_rx_path (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [31:0]  rx_tdata,
    input  wire [1:0]   rx_tuser,
    input  wire         rx_tvalid,
    output reg  [31:0]  clean_tdata,
    output reg  [1:0]   clean_tuser,
    output reg          clean_tvalid,

    input  wire         ready,
    input  wire         estimate_enable,
    output wire         beat_valid,
    output wire [1:0]   beat_antenna,
    output wire         beat_accept,
    output wire         beat_drop,
    output reg  [31:0]  error,

    input  wire         estimate_valid,
    input  wire [1:0]   estimate_antenna,
    input  wire [31:0]  estimate,

    output wire [127:0] residual
);


    reg         port_valid;
    reg  [1:0]  port_antenna;
    reg  [3:0]  port_decoded;
    reg  [31:0] port_data;

    reg  [1:0]  spacing_wait;
    reg  [3:0]  antenna_wait [0:3];
    reg  [3:0]  antenna_busy;
    wire        spacing_clear;

    wire [127:0] estimate_held_bus;

    reg  [31:0]        estimate_now;
    wire signed [16:0] difference_i;
    wire signed [16:0] difference_q;
    wire [15:0]        error_i;
    wire [15:0]        error_q;
    wire [31:0]        cleaned;

    reg                error_valid;
    reg  [1:0]         error_antenna;
    reg                square_valid;
    reg  [1:0]         square_antenna;
    wire signed [15:0] sample_i;
    wire signed [15:0] sample_q;
    wire signed [8:0]  sample_i_low;
    wire signed [8:0]  sample_q_low;
    reg  signed [23:0] square_i_high;
    reg  signed [23:0] square_i_low;
    reg  signed [23:0] square_q_high;
    reg  signed [23:0] square_q_low;
    reg                power_valid;
    reg  [1:0]         power_antenna;
    reg  [31:0]        power;

    // Capture the beat at the pins
    always @(posedge clk) begin
        if (reset) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= rx_tvalid;
        end
        port_antenna <= rx_tuser;
        port_decoded <= 4'd1 << rx_tuser;
        port_data <= rx_tdata;
    end

    // Check the spacing
    assign spacing_clear = (spacing_wait == 2'd0) & ~(|(port_decoded & antenna_busy));
    assign beat_valid = port_valid;
    assign beat_antenna = port_antenna;
    assign beat_accept = port_valid & ready & spacing_clear;
    assign beat_drop = port_valid & ready & ~spacing_clear;

    always @(posedge clk) begin
        if (reset) begin
            spacing_wait <= 2'd0;
        end else if (beat_accept) begin
            spacing_wait <= 2'd3;
        end else if (spacing_wait != 2'd0) begin
            spacing_wait <= spacing_wait - 2'd1;
        end
    end

    // Count 16 cycles per antenna
    // The counter runs from 14 down to 0 and the busy flag drops one cycle
    // after it, so the accept path sees one registered bit per antenna.
    always @(posedge clk) begin : antenna_spacing
        integer antenna;
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
            if (reset) begin
                antenna_wait[antenna] <= 4'd0;
                antenna_busy[antenna] <= 1'b0;
            end else if (beat_accept & port_decoded[antenna]) begin
                antenna_wait[antenna] <= 4'd14;
                antenna_busy[antenna] <= 1'b1;
            end else if (antenna_wait[antenna] != 4'd0) begin
                antenna_wait[antenna] <= antenna_wait[antenna] - 4'd1;
            end else begin
                antenna_busy[antenna] <= 1'b0;
            end
        end
    end

    // Clean the sample
    // Both r - y and r itself are formed, and the beat kind only picks one at
    // the output register, to keep the kind decision off the subtractor.
    always @(*) begin : estimate_read
        integer antenna;
        estimate_now = 32'd0;
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
            estimate_now = estimate_now | ({32{port_decoded[antenna]}} & estimate_held_bus[32*antenna +: 32]);
        end
    end

    assign difference_i = $signed({port_data[15], port_data[15:0]}) - $signed({estimate_now[15], estimate_now[15:0]});
    assign difference_q = $signed({port_data[31], port_data[31:16]}) - $signed({estimate_now[31], estimate_now[31:16]});
    assign error_i = (difference_i > 17'sd32767) ? 16'h7FFF : (difference_i < -17'sd32768) ? 16'h8000 : difference_i[15:0];
    assign error_q = (difference_q > 17'sd32767) ? 16'h7FFF : (difference_q < -17'sd32768) ? 16'h8000 : difference_q[15:0];
    assign cleaned = estimate_enable ? {error_q, error_i} : port_data;

    // Drive the cleaned beat from the output register
    // The data registers take every beat at the port, accepted or not, so the
    // spacing check stays off their load path. Only clean_tvalid marks a beat.
    always @(posedge clk) begin
        if (reset) begin
            clean_tvalid <= 1'b0;
            clean_tuser <= 2'd0;
            clean_tdata <= 32'd0;
        end else begin
            clean_tvalid <= beat_accept;
            if (port_valid) begin
                clean_tuser <= port_antenna;
                clean_tdata <= cleaned;
            end
        end
    end

    // Copy the error for the lanes
    // The copy lets the output register stay at the pins. A dropped beat
    // reloads it only after the lanes have taken the accepted one.
    always @(posedge clk) begin
        if (reset) begin
            error_valid <= 1'b0;
        end else begin
            error_valid <= beat_accept;
        end
        if (port_valid) begin
            error <= cleaned;
            error_antenna <= port_antenna;
        end
    end

    // Square the error in two halves
    assign sample_i = error[15:0];
    assign sample_q = error[31:16];
    assign sample_i_low = {1'b0, error[7:0]};
    assign sample_q_low = {1'b0, error[23:16]};

    always @(posedge clk) begin
        if (reset) begin
            square_valid <= 1'b0;
        end else begin
            square_valid <= error_valid;
        end
        square_antenna <= error_antenna;
        square_i_high <= sample_i * $signed(sample_i[15:8]);
        square_i_low <= sample_i * sample_i_low;
        square_q_high <= sample_q * $signed(sample_q[15:8]);
        square_q_low <= sample_q * sample_q_low;
    end

    // Add the squares
    always @(posedge clk) begin
        if (reset) begin
            power_valid <= 1'b0;
        end else begin
            power_valid <= square_valid;
        end
        power_antenna <= square_antenna;
        power <= ({square_i_high, 8'd0} + {{8{square_i_low[23]}}, square_i_low}) + ({square_q_high, 8'd0} + {{8{square_q_low[23]}}, square_q_low});
    end

    // Update the residual power and hold the estimate of each antenna
    // Each antenna's residual power and held estimate are clocked through
    // their own gates, which open when the antenna's register is written, and
    // in reset.
    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : antenna_slice
            wire        power_write;
            wire        estimate_write;
            wire        power_clock;
            wire        estimate_clock;
            reg  [31:0] residual_power;
            reg  [31:0] estimate_held;

            assign power_write = power_valid & (power_antenna == slice);
            assign estimate_write = estimate_valid & (estimate_antenna == slice);

            tlc_clock_gate u_power_gate (
                .clk         (clk),
                .enable      (power_write | reset),
                .test_enable (scan_en),
                .gated_clk   (power_clock)
            );

            tlc_clock_gate u_estimate_gate (
                .clk         (clk),
                .enable      (estimate_write | reset),
                .test_enable (scan_en),
                .gated_clk   (estimate_clock)
            );

            always @(posedge power_clock) begin
                if (reset) begin
                    residual_power <= 32'd0;
                end else if (power_write) begin
                    residual_power <= residual_power - (residual_power >> 6) + (power >> 6);
                end
            end

            // Hold the estimate for the next beat of the antenna
            always @(posedge estimate_clock) begin
                if (reset) begin
                    estimate_held <= 32'd0;
                end else if (estimate_write) begin
                    estimate_held <= estimate;
                end
            end

            assign residual[32*slice +: 32] = residual_power;
            assign estimate_held_bus[32*slice +: 32] = estimate_held;
        end
    endgenerate

endmodule
