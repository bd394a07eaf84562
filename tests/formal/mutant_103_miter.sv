// Miter of sequencer mutant 103
module mutant_103_miter #(
    parameter TEST_MODE = 0,
    parameter SCAN_EN = 0
) (
    input  wire         clk,
    input  wire         reset,

    input  wire [31:0]  rx_tdata,
    input  wire [1:0]   rx_tuser,
    input  wire         rx_tvalid,

    input  wire [83:0]  config_word,
    input  wire         config_valid,
    input  wire         transmit_valid,
    input  wire         transmit_accept,
    input  wire         transmit_drop,
    input  wire [1:0]   transmit_antenna,
    input  wire [63:0]  transmit_count_last,
    input  wire [3:0]   transmit_written_any,
    input  wire [3:0]   history_miss,
    input  wire [92:0]  mac_sum_i,
    input  wire [92:0]  mac_sum_q,
    input  wire         status_taken,

    input  wire [31:0]  lane_tap,
    input  wire [23:0]  lane_entry
);

    wire         test_mode = TEST_MODE;
    wire         scan_en = SCAN_EN;

    wire [31:0]  original_clean_tdata;
    wire [1:0]   original_clean_tuser;
    wire         original_clean_tvalid;
    wire [31:0]  original_error;
    wire [127:0] original_residual;
    wire [243:0] original_control;
    wire [31:0]  original_tap_written;

    wire [31:0]  mutant_clean_tdata;
    wire [1:0]   mutant_clean_tuser;
    wire         mutant_clean_tvalid;
    wire [31:0]  mutant_error;
    wire [127:0] mutant_residual;
    wire [243:0] mutant_control;
    wire [31:0]  mutant_tap_written;

    // Original copy
    receive_pair original (
        .clk                  (clk),
        .reset                (reset),
        .test_mode            (test_mode),
        .scan_en              (scan_en),
        .rx_tdata             (rx_tdata),
        .rx_tuser             (rx_tuser),
        .rx_tvalid            (rx_tvalid),
        .clean_tdata          (original_clean_tdata),
        .clean_tuser          (original_clean_tuser),
        .clean_tvalid         (original_clean_tvalid),
        .error                (original_error),
        .residual             (original_residual),
        .config_word          (config_word),
        .config_valid         (config_valid),
        .transmit_valid       (transmit_valid),
        .transmit_accept      (transmit_accept),
        .transmit_drop        (transmit_drop),
        .transmit_antenna     (transmit_antenna),
        .transmit_count_last  (transmit_count_last),
        .transmit_written_any (transmit_written_any),
        .history_miss         (history_miss),
        .mac_sum_i            (mac_sum_i),
        .mac_sum_q            (mac_sum_q),
        .status_taken         (status_taken),
        .control              (original_control),
        .lane_tap             (lane_tap),
        .lane_entry           (lane_entry),
        .lane_tap_written     (original_tap_written)
    );

    // Mutant copy
    receive_pair_mutant mutant (
        .clk                  (clk),
        .reset                (reset),
        .test_mode            (test_mode),
        .scan_en              (scan_en),
        .rx_tdata             (rx_tdata),
        .rx_tuser             (rx_tuser),
        .rx_tvalid            (rx_tvalid),
        .clean_tdata          (mutant_clean_tdata),
        .clean_tuser          (mutant_clean_tuser),
        .clean_tvalid         (mutant_clean_tvalid),
        .error                (mutant_error),
        .residual             (mutant_residual),
        .config_word          (config_word),
        .config_valid         (config_valid),
        .transmit_valid       (transmit_valid),
        .transmit_accept      (transmit_accept),
        .transmit_drop        (transmit_drop),
        .transmit_antenna     (transmit_antenna),
        .transmit_count_last  (transmit_count_last),
        .transmit_written_any (transmit_written_any),
        .history_miss         (history_miss),
        .mac_sum_i            (mac_sum_i),
        .mac_sum_q            (mac_sum_q),
        .status_taken         (status_taken),
        .control              (mutant_control),
        .lane_tap             (lane_tap),
        .lane_entry           (lane_entry),
        .lane_tap_written     (mutant_tap_written)
    );

    // Registers inside the copies
    // The probe script connects these wires after flattening. The shared
    // state is every register that the mutation cannot reach, the affected
    // state every other one.
    (* probe = "original shared" *)   wire [`SHARED_WIDTH-1:0]   original_shared;
    (* probe = "mutant shared" *)     wire [`SHARED_WIDTH-1:0]   mutant_shared;
    (* probe = "original affected" *) wire [`AFFECTED_WIDTH-1:0] original_affected;
    (* probe = "mutant affected" *)   wire [`AFFECTED_WIDTH-1:0] mutant_affected;

    (* probe = "original u_rx_path.antenna_slice[*].estimate_held" *) wire [127:0] original_held;
    (* probe = "mutant u_rx_path.antenna_slice[*].estimate_held" *)   wire [127:0] mutant_held;
    (* probe = "original u_sequencer.total_i u_sequencer.total_q" *)  wire [65:0]  original_total;
    (* probe = "mutant u_sequencer.total_i u_sequencer.total_q" *)    wire [65:0]  mutant_total;
    (* probe = "original u_sequencer.estimate" *)                     wire [31:0]  original_estimate;
    (* probe = "mutant u_sequencer.estimate" *)                       wire [31:0]  mutant_estimate;
    (* probe = "original u_rx_path.square_*_*" *)                     wire [95:0]  original_squares;
    (* probe = "mutant u_rx_path.square_*_*" *)                       wire [95:0]  mutant_squares;
    (* probe = "original u_rx_path.power" *)                          wire [31:0]  original_power;
    (* probe = "mutant u_rx_path.power" *)                            wire [31:0]  mutant_power;
    (* probe = "original u_lms_lane.plus_* u_lms_lane.minus_*" *)     wire [143:0] original_steps;
    (* probe = "mutant u_lms_lane.plus_* u_lms_lane.minus_*" *)       wire [143:0] mutant_steps;

    (* probe = "original u_sequencer.slot_valid" *)                   wire         slot_valid;
    (* probe = "original u_sequencer.slot_antenna" *)                 wire [1:0]   slot_antenna;
    (* probe = "original u_sequencer.lms_valid" *)                    wire         lms_valid;
    (* probe = "original u_sequencer.lms_group" *)                    wire [1:0]   lms_group;
    (* probe = "original u_sequencer.lms_antenna" *)                  wire [1:0]   lms_antenna;
    (* probe = "original u_sequencer.mac_valid" *)                    wire         mac_valid;
    (* probe = "original u_sequencer.mac_group" *)                    wire [1:0]   mac_group;
    (* probe = "original u_sequencer.mac_antenna" *)                  wire [1:0]   mac_antenna;
    (* probe = "original u_sequencer.drain_valid" *)                  wire [3:0]   drain_valid;
    (* probe = "original u_sequencer.drain_antenna[*]" *)             wire [7:0]   drain_antenna;
    (* probe = "original u_sequencer.partial_valid" *)                wire         partial_valid;
    (* probe = "original u_sequencer.partial_antenna" *)              wire [1:0]   partial_antenna;
    (* probe = "original u_sequencer.total_valid" *)                  wire         total_valid;
    (* probe = "original u_sequencer.total_antenna" *)                wire [1:0]   total_antenna;
    (* probe = "original u_sequencer.estimate_valid" *)               wire         estimate_valid;
    (* probe = "original u_sequencer.estimate_antenna" *)             wire [1:0]   estimate_antenna;
    (* probe = "original u_sequencer.antenna_slice[*].anchored" *)    wire [3:0]   anchored;
    (* probe = "original u_sequencer.lms_write" *)                    wire         lms_write;
    (* probe = "original u_sequencer.select_copy[0].lms_copy" *)      wire [15:0]  lms_select;
    (* probe = "original u_rx_path.antenna_busy" *)                   wire [3:0]   antenna_busy;
    (* probe = "original u_rx_path.antenna_wait[*]" *)                wire [15:0]  antenna_wait;
    (* probe = "original u_rx_path.spacing_wait" *)                   wire [1:0]   spacing_wait;
    (* probe = "original u_rx_path.error_valid" *)                    wire         error_valid;
    (* probe = "original u_rx_path.square_valid" *)                   wire         square_valid;
    (* probe = "original u_rx_path.power_valid" *)                    wire         power_valid;

    // Clock and start
    // The clock toggles at every solver step. Both copies start from the
    // same state, which is otherwise free, and see the reset at the first
    // rising edge; the reset is free after it. A check between a register
    // and its twin holds from the first step, because the copies start equal.
    reg first_step = 1'b1;
    reg started = 1'b0;
    reg past_clk;

    always @($global_clock) begin
        first_step <= 1'b0;
        past_clk <= clk;
    end

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!first_step) assume (clk != past_clk);
        if (first_step) assume ({original_shared, original_affected} == {mutant_shared, mutant_affected});
        if (!started) assume (reset);
    end

`ifdef SCHEDULE
    // Beat schedule of the counterexample runs
    // These runs hold the inputs to one order of beats, so that the solver
    // only picks the data. A trace found so is also one of the free inputs.
    // No proof reads this. Schedule 1 gives antenna 1 a first, a second and
    // a normal beat. Schedule 2 gives antenna 1 a first and a second beat,
    // antenna 2 a slot between them, antenna 3 a slot whose tap writes meet
    // a dropped normal beat of antenna 1 in cycle 32, while the mutant holds
    // antenna 2's estimate for antenna 1.
    reg [7:0] cycle = 8'd0;

    always @(posedge clk) begin
        if (cycle != 8'd255) cycle <= cycle + 8'd1;
    end

    always @(*) begin
        assume (reset == (cycle == 8'd0));
        assume (config_valid == (cycle == 8'd1));
        assume (!transmit_valid && !transmit_accept && !transmit_drop && transmit_written_any == 4'b1111);
        case (cycle)
            8'd2, 8'd19:           assume (rx_tvalid && rx_tuser == 2'd1);
            8'd35:                 assume (rx_tvalid == (`SCHEDULE == 1) && rx_tuser == 2'd1);
            8'd7:                  assume (rx_tvalid == (`SCHEDULE == 2) && rx_tuser == 2'd2);
            8'd28:                 assume (rx_tvalid == (`SCHEDULE == 2) && rx_tuser == 2'd3);
            8'd31:                 assume (rx_tvalid == (`SCHEDULE == 2) && rx_tuser == 2'd1);
            default:               assume (!rx_tvalid);
        endcase
    end
`endif

`ifdef SHARED_LEMMA
    // Registers that the mutation cannot reach
    // The proof's model takes these registers of the mutant from the
    // original, which this lemma justifies.
    always @(*) begin
        assert (original_shared == mutant_shared);
    end
`else
    // Outputs that the core uses
    always @(posedge clk) begin
        assert (original_clean_tvalid == mutant_clean_tvalid);
        assert (original_clean_tuser == mutant_clean_tuser);
        if (original_clean_tvalid) assert (original_clean_tdata == mutant_clean_tdata);
        if (error_valid) assert (original_error == mutant_error);
        assert (original_residual == mutant_residual);
        assert (original_tap_written == mutant_tap_written);
        assert (original_control == mutant_control);
    end

`ifndef OUTPUTS_ONLY
    // Invariants for the induction
    // A held estimate may differ only while the antenna's next beat cannot
    // use it: before the antenna is anchored, and while a slot of the
    // antenna is on its way through the lanes, which keeps the antenna busy.
    // The mutant writes its latest estimate into the held register of the
    // tagged antenna in every cycle, so that estimate must match the
    // original's held one under the same terms. The relations between
    // different registers hold from the first reset on.
    reg [3:0] in_flight;

    always @(*) begin : slots_in_flight
        integer antenna;
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
            in_flight[antenna] = (slot_valid && slot_antenna == antenna)
                || (lms_valid && lms_antenna == antenna)
                || (mac_valid && mac_antenna == antenna)
                || (drain_valid[0] && drain_antenna[1:0] == antenna)
                || (drain_valid[1] && drain_antenna[3:2] == antenna)
                || (drain_valid[2] && drain_antenna[5:4] == antenna)
                || (drain_valid[3] && drain_antenna[7:6] == antenna)
                || (partial_valid && partial_antenna == antenna)
                || (total_valid && total_antenna == antenna)
                || (estimate_valid && estimate_antenna == antenna);
        end
    end

    wire [3:0] exempt = ~anchored | in_flight;

    always @(posedge clk) begin
        if (total_valid) assert (original_total == mutant_total);
        if (estimate_valid) assert (original_estimate == mutant_estimate);
        if (square_valid) assert (original_squares == mutant_squares);
        if (power_valid) assert (original_power == mutant_power);
        if (lms_write && (|lms_select)) assert (original_steps == mutant_steps);
        if (started && !exempt[estimate_antenna]) begin
            assert (mutant_estimate == original_held[32*estimate_antenna +: 32]);
        end
    end

    genvar antenna;
    generate
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin : antenna_check
            always @(posedge clk) begin
                if (started && !exempt[antenna]) begin
                    assert (original_held[32*antenna +: 32] == mutant_held[32*antenna +: 32]);
                end
            end
        end
    endgenerate

    // Keep the slots four cycles apart
    // Bit c - 2 marks a slot in its cycle c, from cycle 2 to cycle 14.
    wire [12:0] slot_cycles = {estimate_valid, total_valid, partial_valid, drain_valid[3], drain_valid[2],
                               drain_valid[1], drain_valid[0], mac_valid && mac_group == 2'd3,
                               lms_valid && lms_group == 2'd3, lms_valid && lms_group == 2'd2,
                               lms_valid && lms_group == 2'd1, lms_valid && lms_group == 2'd0, slot_valid};

    always @(posedge clk) begin
        if (started) begin
            assert ((slot_cycles & (slot_cycles >> 1)) == 13'd0);
            assert ((slot_cycles & (slot_cycles >> 2)) == 13'd0);
            assert ((slot_cycles & (slot_cycles >> 3)) == 13'd0);
            if (slot_cycles[0]) assert (spacing_wait == 2'd3);
            if (slot_cycles[1]) assert (spacing_wait == 2'd2);
            if (slot_cycles[2]) assert (spacing_wait == 2'd1);
        end
    end

    // Keep the antenna of every slot in flight busy
    // An accepted beat's antenna counts 16 cycles and its estimate lands in
    // cycle 14, so no beat of the antenna is accepted while its slot is in
    // flight.
    `define BUSY_FOR(antenna, count) (antenna_busy[antenna] && antenna_wait[4*(antenna) +: 4] == (count))

    always @(posedge clk) begin
        if (started) begin
            if (slot_valid) assert (`BUSY_FOR(slot_antenna, 4'd14));
            if (lms_valid) assert (`BUSY_FOR(lms_antenna, 4'd13 - lms_group));
            if (mac_valid) assert (`BUSY_FOR(mac_antenna, 4'd12 - mac_group));
            if (drain_valid[0]) assert (`BUSY_FOR(drain_antenna[1:0], 4'd8));
            if (drain_valid[1]) assert (`BUSY_FOR(drain_antenna[3:2], 4'd7));
            if (drain_valid[2]) assert (`BUSY_FOR(drain_antenna[5:4], 4'd6));
            if (drain_valid[3]) assert (`BUSY_FOR(drain_antenna[7:6], 4'd5));
            if (partial_valid) assert (`BUSY_FOR(partial_antenna, 4'd4));
            if (total_valid) assert (`BUSY_FOR(total_antenna, 4'd3));
            if (estimate_valid) assert (`BUSY_FOR(estimate_antenna, 4'd2));
        end
    end
`endif
`endif

endmodule
