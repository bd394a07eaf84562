// Tuba-TLC leakage canceller
module tuba_tlc #(
    parameter FIR_LENGTH = 6
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        pclk,
    input  wire        presetn,

    input  wire [63:0] tx_tdata,
    input  wire [1:0]  tx_tuser,
    input  wire        tx_tvalid,

    input  wire [31:0] rx_tdata,
    input  wire [1:0]  rx_tuser,
    input  wire        rx_tvalid,

    output wire [31:0] clean_tdata,
    output wire [1:0]  clean_tuser,
    output wire        clean_tvalid,

    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    input  wire [2:0]  apb_pprot,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    output wire        alarm,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam HALF = FIR_LENGTH / 2;

    wire                core_reset;
    wire                bank_reset;
    wire                core_reset_in_pclk;
    wire                bank_reset_in_core;
    wire                core_end_reset;
    wire                bank_end_reset;

    wire                config_request;
    wire [83:0]         config_word;
    wire                config_idle;
    wire                config_taken;
    wire [83:0]         shadow_word;
    wire                shadow_valid;

    wire [241:0]        status_word;
    wire                status_taken;
    wire [241:0]        status_received;
    wire                status_valid;

    wire                ready;
    wire                receive_valid;
    wire [1:0]          receive_antenna;
    wire                receive_accept;
    wire                receive_drop;
    wire                estimate_enable;
    wire [31:0]         error;
    wire [127:0]        residual;

    wire                transmit_valid;
    wire [1:0]          transmit_antenna;
    wire                transmit_accept;
    wire                transmit_drop;
    wire [63:0]         transmit_count_last;
    wire [3:0]          transmit_written_any;

    wire                read_request;
    wire [1:0]          read_antenna;
    wire [15:0]         read_beat;
    wire [3:0]          read_mu_c;
    wire                read_freeze_c;
    wire [3:0]          history_miss;

    wire                basis_valid;
    wire [1:0]          basis_antenna;
    wire [63:0]         basis_word;
    wire [3:0]          basis_mu_c;
    wire                basis_freeze_c;
    wire                staged_valid;
    wire [1:0]          staged_antenna;
    wire [11:0]         staged_u3_i;
    wire [11:0]         staged_u3_q;
    wire [11:0]         staged_u5_i;
    wire [11:0]         staged_u5_q;

    wire                step_load;
    wire [3:0]          step_mu;
    wire [HALF*16-1:0]  lms_select;
    wire                lms_write;
    wire                lms_clear;
    wire [HALF*16-1:0]  mac_select;
    wire                mac_valid;
    wire                mac_first;
    wire [HALF*32-1:0]  lms_tap;
    wire [HALF*24-1:0]  lms_entry;
    wire [HALF*32-1:0]  lms_new_tap;
    wire [HALF*32-1:0]  mac_tap;
    wire [HALF*24-1:0]  mac_entry;
    wire [HALF*31-1:0]  mac_sum_i;
    wire [HALF*31-1:0]  mac_sum_q;

    wire                estimate_valid;
    wire [1:0]          estimate_antenna;
    wire [31:0]         estimate;

    wire [95:0]         applied_point;
    wire [3:0]          anchored_state;
    wire                ready_state;
    wire [12:0]         events;

    // Synchronize the resets
    tlc_sync u_sync_core (
        .clk        (clk_core),
        .reset_in_n (rst_core_n),
        .test_mode  (test_mode),
        .reset_out  (core_reset)
    );

    tlc_sync u_sync_bank (
        .clk        (pclk),
        .reset_in_n (presetn),
        .test_mode  (test_mode),
        .reset_out  (bank_reset)
    );

    tlc_sync u_sync_core_pclk (
        .clk        (pclk),
        .reset_in_n (rst_core_n),
        .test_mode  (test_mode),
        .reset_out  (core_reset_in_pclk)
    );

    tlc_sync u_sync_bank_core (
        .clk        (clk_core),
        .reset_in_n (presetn),
        .test_mode  (test_mode),
        .reset_out  (bank_reset_in_core)
    );

    assign bank_end_reset = bank_reset | core_reset_in_pclk;
    assign core_end_reset = core_reset | bank_reset_in_core;

    // Register bank and crossings
    tlc_apb_regs #(
        .FIR_LENGTH (FIR_LENGTH)
    ) u_apb_regs (
        .clk            (pclk),
        .reset          (bank_reset),
        .core_reset     (core_reset_in_pclk),
        .paddr          (apb_paddr),
        .psel           (apb_psel),
        .penable        (apb_penable),
        .pwrite         (apb_pwrite),
        .pwdata         (apb_pwdata),
        .pstrb          (apb_pstrb),
        .pprot          (apb_pprot),
        .prdata         (apb_prdata),
        .pready         (apb_pready),
        .pslverr        (apb_pslverr),
        .alarm          (alarm),
        .config_request (config_request),
        .config_word    (config_word),
        .config_idle    (config_idle),
        .config_taken   (config_taken),
        .status_word    (status_received),
        .status_valid   (status_valid)
    );

    // Only the ends on clk_core are gated.
    tlc_cdc_handshake #(
        .WIDTH        (84),
        .GATE_SEND    (0),
        .GATE_RECEIVE (1)
    ) u_cdc_config (
        .scan_en       (scan_en),
        .send_clk      (pclk),
        .send_reset    (bank_end_reset),
        .send_request  (config_request),
        .send_word     (config_word),
        .send_idle     (config_idle),
        .send_taken    (config_taken),
        .receive_clk   (clk_core),
        .receive_reset (core_end_reset),
        .receive_word  (shadow_word),
        .receive_valid (shadow_valid)
    );

    tlc_cdc_handshake #(
        .WIDTH        (242),
        .GATE_SEND    (1),
        .GATE_RECEIVE (0)
    ) u_cdc_status (
        .scan_en       (scan_en),
        .send_clk      (clk_core),
        .send_reset    (core_end_reset),
        .send_request  (1'b1),
        .send_word     (status_word),
        .send_idle     (),
        .send_taken    (status_taken),
        .receive_clk   (pclk),
        .receive_reset (bank_end_reset),
        .receive_word  (status_received),
        .receive_valid (status_valid)
    );

    assign status_word = {events, ready_state, anchored_state, applied_point, residual};

    // Receive path
    tlc_rx_path u_rx_path (
        .clk              (clk_core),
        .reset            (core_reset),
        .scan_en          (scan_en),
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

    // Transmit intake and history
    tlc_tx_intake u_tx_intake (
        .clk            (clk_core),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .tx_tdata       (tx_tdata),
        .tx_tuser       (tx_tuser),
        .tx_tvalid      (tx_tvalid),
        .ready          (ready),
        .beat_valid     (transmit_valid),
        .beat_antenna   (transmit_antenna),
        .beat_accept    (transmit_accept),
        .beat_drop      (transmit_drop),
        .count_last     (transmit_count_last),
        .written_any    (transmit_written_any),
        .read_request   (read_request),
        .read_antenna   (read_antenna),
        .read_beat      (read_beat),
        .read_mu_c      (read_mu_c),
        .read_freeze_c  (read_freeze_c),
        .history_miss   (history_miss),
        .basis_valid    (basis_valid),
        .basis_antenna  (basis_antenna),
        .basis_word     (basis_word),
        .basis_mu_c     (basis_mu_c),
        .basis_freeze_c (basis_freeze_c)
    );

    // Basis generator
    tlc_basis u_basis (
        .clk         (clk_core),
        .reset       (core_reset),
        .scan_en     (scan_en),
        .in_valid    (basis_valid),
        .in_antenna  (basis_antenna),
        .in_x1_i     (basis_word[15:0]),
        .in_x1_q     (basis_word[31:16]),
        .in_x2_i     (basis_word[47:32]),
        .in_x2_q     (basis_word[63:48]),
        .in_mu_c     (basis_mu_c),
        .in_freeze_c (basis_freeze_c),
        .out_valid   (staged_valid),
        .out_antenna (staged_antenna),
        .out_u3_i    (staged_u3_i),
        .out_u3_q    (staged_u3_q),
        .out_u5_i    (staged_u5_i),
        .out_u5_q    (staged_u5_q)
    );

    // Sequencer
    tlc_sequencer #(
        .FIR_LENGTH (FIR_LENGTH)
    ) u_sequencer (
        .clk                  (clk_core),
        .reset                (core_reset),
        .scan_en              (scan_en),
        .config_word          (shadow_word),
        .config_valid         (shadow_valid),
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

    // Register file
    tlc_regfile #(
        .FIR_LENGTH (FIR_LENGTH)
    ) u_regfile (
        .clk           (clk_core),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .lms_select    (lms_select),
        .lms_write     (lms_write),
        .lms_clear     (lms_clear),
        .lms_tap       (lms_tap),
        .lms_entry     (lms_entry),
        .lms_new_tap   (lms_new_tap),
        .mac_select    (mac_select),
        .mac_tap       (mac_tap),
        .mac_entry     (mac_entry),
        .stage_valid   (staged_valid),
        .stage_antenna (staged_antenna),
        .stage_u3      ({staged_u3_q, staged_u3_i}),
        .stage_u5      ({staged_u5_q, staged_u5_i})
    );

    // Lanes
    genvar lane;
    generate
        for (lane = 0; lane < HALF; lane = lane + 1) begin : lane_slice

            tlc_mac_lane u_mac_lane (
                .clk        (clk_core),
                .reset      (core_reset),
                .scan_en    (scan_en),
                .read_valid (mac_valid),
                .read_first (mac_first),
                .tap        (mac_tap[32*lane +: 32]),
                .entry      (mac_entry[24*lane +: 24]),
                .sum_i      (mac_sum_i[31*lane +: 31]),
                .sum_q      (mac_sum_q[31*lane +: 31])
            );

            tlc_lms_lane u_lms_lane (
                .clk       (clk_core),
                .reset     (core_reset),
                .scan_en   (scan_en),
                .step_load (step_load),
                .step_mu   (step_mu),
                .error     (error),
                .tap       (lms_tap[32*lane +: 32]),
                .entry     (lms_entry[24*lane +: 24]),
                .new_tap   (lms_new_tap[32*lane +: 32])
            );
        end
    endgenerate

    // Scan chains are stitched in the layout
    assign scan_out = 8'd0;

endmodule
