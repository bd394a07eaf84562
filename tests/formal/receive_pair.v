// Sequencer and receive path, as the core connects them
module receive_pair (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_mode,
    input  wire         scan_en,

    input  wire [31:0]  rx_tdata,
    input  wire [1:0]   rx_tuser,
    input  wire         rx_tvalid,
    output wire [31:0]  clean_tdata,
    output wire [1:0]   clean_tuser,
    output wire         clean_tvalid,
    output wire [31:0]  error,
    output wire [127:0] residual,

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
    output wire [243:0] control,

    input  wire [31:0]  lane_tap,
    input  wire [23:0]  lane_entry,
    output reg  [31:0]  lane_tap_written
);

    wire        ready;
    wire        read_request;
    wire [1:0]  read_antenna;
    wire [15:0] read_beat;
    wire [3:0]  read_mu_c;
    wire        read_freeze_c;
    wire        step_load;
    wire [3:0]  step_mu;
    wire [47:0] lms_select;
    wire        lms_write;
    wire        lms_clear;
    wire [47:0] mac_select;
    wire        mac_valid;
    wire        mac_first;
    wire [95:0] applied_point;
    wire [3:0]  anchored_state;
    wire        ready_state;
    wire [12:0] events;
    wire        estimate_enable;
    wire        receive_valid;
    wire [1:0]  receive_antenna;
    wire        receive_accept;
    wire        receive_drop;
    wire        estimate_valid;
    wire [1:0]  estimate_antenna;
    wire [31:0] estimate;
    wire [31:0] lane_new_tap;
    wire        tap_clock;
    wire        gate_test_enable;

`ifdef GATES_ON_TEST_MODE
    assign gate_test_enable = test_mode;
`else
    assign gate_test_enable = scan_en;
`endif

    tlc_sequencer #(
        .FIR_LENGTH (6)
    ) u_sequencer (
        .clk                  (clk),
        .reset                (reset),
`ifdef GATES_ON_TEST_MODE
        .test_mode            (test_mode),
`else
        .scan_en              (scan_en),
`endif
        .config_word          (config_word),
        .config_valid         (config_valid),
        .ready                (ready),
        .receive_valid        (receive_valid),
        .receive_antenna      (receive_antenna),
        .receive_accept       (receive_accept),
        .receive_drop         (receive_drop),
        .estimate_enable      (estimate_enable),
        .transmit_valid       (transmit_valid),
        .transmit_accept      (transmit_accept),
        .transmit_drop        (transmit_drop),
        .transmit_antenna     (transmit_antenna),
        .transmit_count_last  (transmit_count_last),
        .transmit_written_any (transmit_written_any),
        .read_request         (read_request),
        .read_antenna         (read_antenna),
        .read_beat            (read_beat),
        .read_mu_c            (read_mu_c),
        .read_freeze_c        (read_freeze_c),
        .history_miss         (history_miss),
        .step_load            (step_load),
        .step_mu              (step_mu),
        .lms_select           (lms_select),
        .lms_write            (lms_write),
        .lms_clear            (lms_clear),
        .mac_select           (mac_select),
        .mac_valid            (mac_valid),
        .mac_first            (mac_first),
        .mac_sum_i            (mac_sum_i),
        .mac_sum_q            (mac_sum_q),
        .estimate_valid       (estimate_valid),
        .estimate_antenna     (estimate_antenna),
        .estimate             (estimate),
        .status_taken         (status_taken),
        .applied_point        (applied_point),
        .anchored_state       (anchored_state),
        .ready_state          (ready_state),
        .events               (events)
    );

    tlc_rx_path u_rx_path (
        .clk              (clk),
        .reset            (reset),
`ifdef GATES_ON_TEST_MODE
        .test_mode        (test_mode),
`else
        .scan_en          (scan_en),
`endif
        .rx_tdata         (rx_tdata),
        .rx_tuser         (rx_tuser),
        .rx_tvalid        (rx_tvalid),
        .clean_tdata      (clean_tdata),
        .clean_tuser      (clean_tuser),
        .clean_tvalid     (clean_tvalid),
        .ready            (ready),
        .estimate_enable  (estimate_enable),
        .beat_valid       (receive_valid),
        .beat_antenna     (receive_antenna),
        .beat_accept      (receive_accept),
        .beat_drop        (receive_drop),
        .error            (error),
        .estimate_valid   (estimate_valid),
        .estimate_antenna (estimate_antenna),
        .estimate         (estimate),
        .residual         (residual)
    );

    // Gather what the sequencer drives into the rest of the core
    assign control = {ready, read_request, read_antenna, read_beat, read_mu_c, read_freeze_c,
                      step_load, step_mu, lms_select, lms_write, lms_clear, mac_select, mac_valid,
                      mac_first, applied_point, anchored_state, ready_state, events};

    // Take the error as an LMS lane does
    tlc_lms_lane u_lms_lane (
        .clk       (clk),
        .reset     (reset),
`ifdef GATES_ON_TEST_MODE
        .test_mode (test_mode),
`else
        .scan_en   (scan_en),
`endif
        .step_load (step_load),
        .step_mu   (step_mu),
        .error     (error),
        .tap       (lane_tap),
        .entry     (lane_entry),
        .new_tap   (lane_new_tap)
    );

    // Write the new tap as bank 0 of the register file does
    // One gate stands for the four antennas' tap gates of the bank, because
    // the selects are one-hot and only the selected antenna's gate opens.
    tlc_clock_gate u_tap_gate (
        .clk         (clk),
        .enable      ((lms_write & (|lms_select[15:0])) | reset),
        .test_enable (gate_test_enable),
        .gated_clk   (tap_clock)
    );

    always @(posedge tap_clock) begin
        if (reset) begin
            lane_tap_written <= 32'd0;
        end else if (|lms_select[15:0]) begin
            lane_tap_written <= lane_new_tap;
        end
    end

endmodule
