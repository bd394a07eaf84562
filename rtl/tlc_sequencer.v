// Slot sequencer
module tlc_sequencer #(
    parameter FIR_LENGTH = 6
) (
    input  wire                           clk,
    input  wire                           reset,
    input  wire                           scan_en,

    input  wire [83:0]                    config_word,
    input  wire                           config_valid,
    output wire                           ready,

    input  wire                           receive_valid,
    input  wire [1:0]                     receive_antenna,
    input  wire                           receive_accept,
    input  wire                           receive_drop,
    output wire                           estimate_enable,

    input  wire                           transmit_valid,
    input  wire                           transmit_accept,
    input  wire                           transmit_drop,
    input  wire [1:0]                     transmit_antenna,
    input  wire [63:0]                    transmit_count_last,
    input  wire [3:0]                     transmit_written_any,

    output wire                           read_request,
    output wire [1:0]                     read_antenna,
    output wire [15:0]                    read_beat,
    output wire [3:0]                     read_mu_c,
    output wire                           read_freeze_c,
    input  wire [3:0]                     history_miss,

    output reg                            step_load,
    output reg  [3:0]                     step_mu,
    output wire [FIR_LENGTH*8-1:0]        lms_select,
    output reg                            lms_write,
    output reg                            lms_clear,
    output wire [FIR_LENGTH*8-1:0]        mac_select,
    output reg                            mac_valid,
    output reg                            mac_first,
    input  wire [(FIR_LENGTH/2)*31-1:0]   mac_sum_i,
    input  wire [(FIR_LENGTH/2)*31-1:0]   mac_sum_q,

    output reg                            estimate_valid,
    output reg  [1:0]                     estimate_antenna,
    output reg  [31:0]                    estimate,

    input  wire                           status_taken,
    output wire [95:0]                    applied_point,
    output wire [3:0]                     anchored_state,
    output wire                           ready_state,
    output reg  [12:0]                    events
);

    localparam HALF = FIR_LENGTH / 2;
    localparam TOTAL_WIDTH = 33;
    localparam LOW_WIDTH = 16;
    localparam HIGH_WIDTH = TOTAL_WIDTH - LOW_WIDTH;


    wire        shadow_clock;
    reg         ready_flag;
    reg  [83:0] shadow;

    wire [31:0] applied_set_bus;
    wire [71:0] applied_settings_bus;
    wire [63:0] applied_count_bus;
    wire [63:0] pair_count_bus;
    reg  [3:0]  set_arrived;
    reg  [3:0]  reanchor_pending;
    wire [3:0]  anchored_bus;
    wire [3:0]  after_drop_bus;
    wire [3:0]  last_first_bus;

    wire [83:0] shadow_now;
    wire [7:0]  shadow_set;
    wire [18:0] shadow_settings;
    wire        apply;
    wire [17:0] settings;
    wire        reanchor;
    wire        transmit_same;
    wire        written_any;
    wire        anchored_now;
    wire        anchor;
    wire        slot;
    wire        first;
    wire        normal;
    wire [15:0] delay_inverse;
    wire [15:0] count_last;
    wire [15:0] anchor_beat;
    wire [15:0] paired_beat;
    wire        receive_counted;

    reg         lms_valid;
    reg  [1:0]  lms_antenna;
    reg  [1:0]  lms_group;
    reg  [1:0]  mac_antenna;
    reg  [1:0]  mac_group;

    reg         slot_valid;
    reg  [1:0]  slot_antenna;
    reg         slot_first;
    reg         slot_adapt;

    reg  [3:0]  drain_valid;
    reg  [1:0]  drain_antenna [0:3];

    reg         [LOW_WIDTH+1:0]  lane_low_i;
    reg         [LOW_WIDTH+1:0]  lane_low_q;
    reg  signed [HIGH_WIDTH-1:0] lane_high_i;
    reg  signed [HIGH_WIDTH-1:0] lane_high_q;
    reg                          partial_valid;
    reg  [1:0]                   partial_antenna;
    reg         [LOW_WIDTH+1:0]  partial_low_i;
    reg         [LOW_WIDTH+1:0]  partial_low_q;
    reg  signed [HIGH_WIDTH-1:0] partial_high_i;
    reg  signed [HIGH_WIDTH-1:0] partial_high_q;
    wire signed [HIGH_WIDTH-1:0] carried_high_i;
    wire signed [HIGH_WIDTH-1:0] carried_high_q;

    reg                          total_valid;
    reg  [1:0]                   total_antenna;
    reg  signed [TOTAL_WIDTH-1:0] total_i;
    reg  signed [TOTAL_WIDTH-1:0] total_q;

    wire signed [TOTAL_WIDTH:0]  biased_i;
    wire signed [TOTAL_WIDTH:0]  biased_q;
    wire signed [TOTAL_WIDTH-10:0] rounded_i;
    wire signed [TOTAL_WIDTH-10:0] rounded_q;
    wire        [15:0]           saturated_i;
    wire        [15:0]           saturated_q;

    wire [3:0]  receive_drop_antenna;
    wire [3:0]  transmit_drop_antenna;
    wire        not_ready;

    // Take the configuration set
    // Use the handshake word in the cycle that it arrives, so that a beat
    // captured at the edge that loads it already applies it. The shadow copy
    // follows one edge later and keeps the set through a bank reset.
    assign shadow_now = config_valid ? config_word : shadow;
    assign ready = ready_flag | config_valid;

    // The shadow and the ready flag are clocked through a gate that opens
    // when a set arrives, and in reset.
    tlc_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (config_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (shadow_clock)
    );

    always @(posedge shadow_clock) begin
        if (reset) begin
            shadow <= 84'd0;
            ready_flag <= 1'b0;
        end else if (config_valid) begin
            shadow <= config_word;
            ready_flag <= 1'b1;
        end
    end

    // Note the sets that each antenna has yet to apply
    always @(posedge clk) begin : arrival_update
        integer antenna;
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
            if (reset) begin
                set_arrived[antenna] <= 1'b0;
            end else if (receive_accept & (receive_antenna == antenna[1:0])) begin
                set_arrived[antenna] <= 1'b0;
            end else if (config_valid) begin
                set_arrived[antenna] <= 1'b1;
            end
        end
    end

    // Hold each re-anchor request until the antenna's next beat
    // A request rides in one set only, so it is kept here in case a later set
    // replaces the shadow before the antenna's next beat.
    always @(posedge clk) begin : reanchor_update
        integer antenna;
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
            if (reset) begin
                reanchor_pending[antenna] <= 1'b0;
            end else if (receive_accept & (receive_antenna == antenna[1:0])) begin
                reanchor_pending[antenna] <= 1'b0;
            end else if (config_valid & config_word[19*antenna + 18]) begin
                reanchor_pending[antenna] <= 1'b1;
            end
        end
    end

    // Apply the set and classify the beat
    assign shadow_set = shadow_now[83:76];
    assign shadow_settings = shadow_now[19*receive_antenna +: 19];
    assign apply = set_arrived[receive_antenna] | config_valid;
    assign settings = apply ? shadow_settings[17:0] : applied_settings_bus[18*receive_antenna +: 18];
    assign reanchor = reanchor_pending[receive_antenna] | (config_valid & shadow_settings[18]);

    assign transmit_same = transmit_accept & (transmit_antenna == receive_antenna);
    assign written_any = transmit_written_any[receive_antenna] | transmit_same;
    assign anchored_now = anchored_bus[receive_antenna] & ~reanchor;
    assign anchor = ~anchored_now & written_any;
    assign slot = anchored_now | written_any;
    assign first = anchor | (anchored_now & after_drop_bus[receive_antenna]);
    assign normal = anchored_now & ~after_drop_bus[receive_antenna] & ~last_first_bus[receive_antenna];

    assign estimate_enable = normal;

    // Locate the transmit beat two receive beats ahead
    // pair_count holds K - 4 - A + N + 2 for the antenna's next N, so the beat
    // is pair_count - D, and the anchor beat itself asks for W - 2 - D.
    assign delay_inverse = ~{8'd0, settings[7:0]};
    assign count_last = transmit_count_last[16*receive_antenna +: 16];
    assign anchor_beat = count_last + delay_inverse + {15'd0, transmit_same};
    assign paired_beat = pair_count_bus[16*receive_antenna +: 16] + delay_inverse + 16'd1;

    assign read_request = receive_accept & slot;
    assign read_antenna = receive_antenna;
    assign read_beat = anchor ? anchor_beat : paired_beat;
    assign read_mu_c = settings[15:12];
    assign read_freeze_c = settings[17];

    // Update the antenna state
    assign receive_counted = receive_accept | receive_drop;

    // Each antenna's state is clocked through its own gate, which opens for
    // a receive beat of the antenna that is counted (accepted or dropped), and
    // in reset.
    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : antenna_slice
            wire        state_write;
            wire        state_clock;
            reg  [7:0]  applied_set;
            reg  [17:0] applied_settings;
            reg  [15:0] applied_count;
            reg  [15:0] receive_count;
            reg  [15:0] pair_count;
            reg         anchored;
            reg         after_drop;
            reg         last_first;

            assign state_write = receive_counted & (receive_antenna == slice);

            tlc_clock_gate u_state_gate (
                .clk         (clk),
                .enable      (state_write | reset),
                .test_enable (scan_en),
                .gated_clk   (state_clock)
            );

            always @(posedge state_clock) begin
                if (reset) begin
                    applied_set <= 8'd0;
                    applied_settings <= 18'd0;
                    applied_count <= 16'd0;
                    receive_count <= 16'd0;
                    pair_count <= 16'd0;
                    anchored <= 1'b0;
                    after_drop <= 1'b0;
                    last_first <= 1'b0;
                end else if (state_write) begin
                    receive_count <= receive_count + 16'd1;
                    if (receive_accept) begin
                        if (apply) begin
                            applied_set <= shadow_set;
                            applied_settings <= shadow_settings[17:0];
                            applied_count <= receive_count;
                        end
                        anchored <= slot;
                        pair_count <= anchor ? (count_last + {15'd0, transmit_same}) : (pair_count + 16'd1);
                        after_drop <= 1'b0;
                        last_first <= first;
                    end else begin
                        pair_count <= pair_count + 16'd1;
                        after_drop <= 1'b1;
                    end
                end
            end

            assign applied_set_bus[8*slice +: 8] = applied_set;
            assign applied_settings_bus[18*slice +: 18] = applied_settings;
            assign applied_count_bus[16*slice +: 16] = applied_count;
            assign pair_count_bus[16*slice +: 16] = pair_count;
            assign anchored_bus[slice] = anchored;
            assign after_drop_bus[slice] = after_drop;
            assign last_first_bus[slice] = last_first;
        end
    endgenerate

    // Open the slot
    always @(posedge clk) begin
        if (reset) begin
            slot_valid <= 1'b0;
            step_load <= 1'b0;
        end else begin
            slot_valid <= read_request;
            step_load <= read_request & normal & ~settings[16];
        end
        slot_antenna <= receive_antenna;
        slot_first <= first;
        slot_adapt <= normal & ~settings[16];
        step_mu <= settings[11:8];
    end

    // Step the tap groups
    always @(posedge clk) begin
        if (reset) begin
            lms_valid <= 1'b0;
            lms_antenna <= 2'd0;
            lms_group <= 2'd0;
            lms_write <= 1'b0;
            lms_clear <= 1'b0;
        end else if (slot_valid) begin
            lms_valid <= 1'b1;
            lms_antenna <= slot_antenna;
            lms_group <= 2'd0;
            lms_write <= slot_adapt;
            lms_clear <= slot_first;
        end else if (lms_valid & (lms_group == 2'd3)) begin
            lms_valid <= 1'b0;
            lms_group <= 2'd0;
        end else if (lms_valid) begin
            lms_group <= lms_group + 2'd1;
        end
    end

    // Follow one cycle later with the MAC lanes
    always @(posedge clk) begin
        if (reset) begin
            mac_valid <= 1'b0;
            mac_first <= 1'b0;
            mac_antenna <= 2'd0;
            mac_group <= 2'd0;
        end else begin
            mac_valid <= lms_valid;
            mac_first <= lms_valid & (lms_group == 2'd0);
            mac_antenna <= lms_antenna;
            mac_group <= lms_group;
        end
    end

    // Copy the one-hot selects for each bank
    // Bit 4a+g selects antenna a and group g. A copy steps through the groups
    // on its own, so each bank's fan-out starts at its own registers.
    genvar bank;
    generate
        for (bank = 0; bank < HALF; bank = bank + 1) begin : select_copy
            reg [15:0] lms_copy;
            reg [15:0] mac_copy;

            always @(posedge clk) begin
                if (reset) begin
                    lms_copy <= 16'd0;
                    mac_copy <= 16'd0;
                end else begin
                    if (slot_valid) begin
                        lms_copy <= 16'd1 << {slot_antenna, 2'b00};
                    end else begin
                        lms_copy <= (lms_copy & 16'h7777) << 1;
                    end
                    mac_copy <= lms_copy;
                end
            end

            assign lms_select[16*bank +: 16] = lms_copy;
            assign mac_select[16*bank +: 16] = mac_copy;
        end
    endgenerate

    // Wait for the last products to accumulate
    always @(posedge clk) begin
        if (reset) begin
            drain_valid <= 4'd0;
        end else begin
            drain_valid <= {drain_valid[2:0], mac_valid & (mac_group == 2'd3)};
        end
        drain_antenna[0] <= mac_antenna;
        drain_antenna[1] <= drain_antenna[0];
        drain_antenna[2] <= drain_antenna[1];
        drain_antenna[3] <= drain_antenna[2];
    end

    // Sum the lanes in two halves
    // The carry out of the low halves joins the high sum one cycle later, so
    // that neither cycle holds a full-width carry chain. Two carry bits hold
    // the low sum of up to four lanes.
    always @(*) begin : lane_adder
        integer lane;
        lane_low_i = {(LOW_WIDTH+2){1'b0}};
        lane_low_q = {(LOW_WIDTH+2){1'b0}};
        lane_high_i = {HIGH_WIDTH{1'b0}};
        lane_high_q = {HIGH_WIDTH{1'b0}};
        for (lane = 0; lane < HALF; lane = lane + 1) begin
            lane_low_i = lane_low_i + {2'b00, mac_sum_i[31*lane +: LOW_WIDTH]};
            lane_low_q = lane_low_q + {2'b00, mac_sum_q[31*lane +: LOW_WIDTH]};
            lane_high_i = lane_high_i + {{(HIGH_WIDTH+LOW_WIDTH-31){mac_sum_i[31*lane+30]}}, mac_sum_i[31*lane+LOW_WIDTH +: 31-LOW_WIDTH]};
            lane_high_q = lane_high_q + {{(HIGH_WIDTH+LOW_WIDTH-31){mac_sum_q[31*lane+30]}}, mac_sum_q[31*lane+LOW_WIDTH +: 31-LOW_WIDTH]};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= drain_valid[3];
        end
        partial_antenna <= drain_antenna[3];
        if (drain_valid[3]) begin
            partial_low_i <= lane_low_i;
            partial_low_q <= lane_low_q;
            partial_high_i <= lane_high_i;
            partial_high_q <= lane_high_q;
        end
    end

    // Carry the low halves into the high sum
    assign carried_high_i = partial_high_i + {{(HIGH_WIDTH-2){1'b0}}, partial_low_i[LOW_WIDTH +: 2]};
    assign carried_high_q = partial_high_q + {{(HIGH_WIDTH-2){1'b0}}, partial_low_q[LOW_WIDTH +: 2]};

    always @(posedge clk) begin
        if (reset) begin
            total_valid <= 1'b0;
        end else begin
            total_valid <= partial_valid;
        end
        total_antenna <= partial_antenna;
        if (partial_valid) begin
            total_i <= {carried_high_i, partial_low_i[LOW_WIDTH-1:0]};
            total_q <= {carried_high_q, partial_low_q[LOW_WIDTH-1:0]};
        end
    end

    // Round and saturate the estimate
    assign biased_i = total_i + (total_i[TOTAL_WIDTH-1] ? 34'sd511 : 34'sd512);
    assign biased_q = total_q + (total_q[TOTAL_WIDTH-1] ? 34'sd511 : 34'sd512);
    assign rounded_i = biased_i[TOTAL_WIDTH:10];
    assign rounded_q = biased_q[TOTAL_WIDTH:10];
    assign saturated_i = (rounded_i > 24'sd32767) ? 16'h7FFF : (rounded_i < -24'sd32768) ? 16'h8000 : rounded_i[15:0];
    assign saturated_q = (rounded_q > 24'sd32767) ? 16'h7FFF : (rounded_q < -24'sd32768) ? 16'h8000 : rounded_q[15:0];

    always @(posedge clk) begin
        if (reset) begin
            estimate_valid <= 1'b0;
        end else begin
            estimate_valid <= total_valid;
        end
        estimate_antenna <= total_antenna;
        if (total_valid) begin
            estimate <= {saturated_q, saturated_i};
        end
    end

    // Collect the events for status
    assign not_ready = (receive_valid | transmit_valid) & ~ready;

    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : status_slice
            assign receive_drop_antenna[slice] = receive_drop & (receive_antenna == slice);
            assign transmit_drop_antenna[slice] = transmit_drop & (transmit_antenna == slice);
            assign applied_point[24*slice +: 24] = {applied_set_bus[8*slice +: 8], applied_count_bus[16*slice +: 16]};
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            events <= 13'd0;
        end else begin
            events <= (status_taken ? 13'd0 : events) | {not_ready, transmit_drop_antenna, receive_drop_antenna, history_miss};
        end
    end

    assign anchored_state = anchored_bus;
    assign ready_state = ready_flag;

endmodule
