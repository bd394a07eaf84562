// Tuba-TLC test mode testbench
`timescale 1ns/100fs

module tuba_tlc_test_mode_tb;

  // Register addresses
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_REANCHOR = 12'h00C;
  localparam logic [11:0] ADDRESS_ANT_CFG = 12'h010;
  localparam logic [11:0] ADDRESS_FLAGS = 12'h020;
  localparam logic [11:0] ADDRESS_ALARM = 12'h024;
  localparam logic [11:0] ADDRESS_STATE = 12'h028;
  localparam logic [11:0] ADDRESS_APPLIED = 12'h040;

  // Antenna settings
  localparam logic [31:0] ANT_CFG_RESET = 32'h0000_8800;
  localparam logic [31:0] ANT_CFG_FREEZE_TAPS = 32'h0001_0000;
  localparam int DELAY [0:3] = '{3, 6, 9, 12};
  localparam int FROZEN_ANTENNA = 1;

  // Traffic plan in rounds of 16 cycles
  localparam int LEAD_ROUNDS = 4;
  localparam int ANCHOR_ROUNDS = 120;
  localparam int REANCHOR_ROUNDS = 40;
  localparam int RECEIVE_DROP_ROUND = 8;
  localparam int TRANSMIT_DROP_ROUND = 12;
  localparam int NO_ROUND = -1;

  // Limits and timing
  localparam int CORE_RESET_CYCLES = 40;
  localparam int QUIET_CYCLES = 200;
  localparam int SETTLE_PCLK_CYCLES = 30;
  localparam int READY_POLLS = 40;
  localparam int APB_WAIT_LIMIT = 100;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam int NO_CYCLE = -1000;
  localparam real PCLK_HALF = 5.0;
  localparam real PCLK_FIRST_RISE = 5.25;
  localparam real APB_DRIVE_DELAY = 0.1;
  localparam real APB_SAMPLE_LEAD = 0.1;
  localparam real WATCHDOG_NS = 200_000.0;

  // Design ports
  logic clk_core;
  logic rst_core_n;
  logic pclk;
  logic presetn;
  logic [63:0] tx_tdata;
  logic [1:0] tx_tuser;
  logic tx_tvalid;
  logic [31:0] rx_tdata;
  logic [1:0] rx_tuser;
  logic rx_tvalid;
  wire [31:0] clean_tdata;
  wire [1:0] clean_tuser;
  wire clean_tvalid;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire alarm;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  tuba_tlc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pclk(pclk),
    .presetn(presetn),
    .tx_tdata(tx_tdata),
    .tx_tuser(tx_tuser),
    .tx_tvalid(tx_tvalid),
    .rx_tdata(rx_tdata),
    .rx_tuser(rx_tuser),
    .rx_tvalid(rx_tvalid),
    .clean_tdata(clean_tdata),
    .clean_tuser(clean_tuser),
    .clean_tvalid(clean_tvalid),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .alarm(alarm),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  real period_ns = 1.0;
  string test_name = "test_mode_antennas";
  bit clocks_on = 0;
  bit core_checked = 0;
  bit bank_checked = 0;
  bit finished = 0;
  int cycle = 0;
  int error_count = 0;
  logic [63:0] noise = 64'h2545_F491_4F6C_DD1D;

  // Traffic plan of the current phase
  int rounds_left = 0;
  int round_number = 0;
  int round_offset = 0;
  int receive_from_round = 0;
  int receive_drop_round = NO_ROUND;
  int transmit_drop_round = NO_ROUND;

  // Expected antenna state
  int last_transmit_accept = NO_CYCLE;
  int last_receive_accept = NO_CYCLE;
  int last_antenna_accept [0:3] = '{NO_CYCLE, NO_CYCLE, NO_CYCLE, NO_CYCLE};
  int written_count [0:3] = '{0, 0, 0, 0};
  logic [15:0] receive_count [0:3] = '{16'd0, 16'd0, 16'd0, 16'd0};
  logic [15:0] applied_count [0:3] = '{16'd0, 16'd0, 16'd0, 16'd0};
  bit set_waiting [0:3] = '{0, 0, 0, 0};
  bit anchored [0:3] = '{0, 0, 0, 0};
  bit reanchor_waiting [0:3] = '{0, 0, 0, 0};
  bit after_drop [0:3] = '{0, 0, 0, 0};
  bit previous_first [0:3] = '{0, 0, 0, 0};
  logic [3:0] receive_drops = 4'h0;
  logic [3:0] transmit_drops = 4'h0;

  // Expected cleaned beats
  typedef struct {
    int due_cycle;
    int receive_cycle;
    logic [1:0] antenna;
    logic [31:0] data;
    bit data_known;
    bit frozen;
    string kind;
  } expected_beat_t;
  expected_beat_t expected [$];
  int beats_sent = 0;
  int beats_checked = 0;
  int data_checked = 0;
  int frozen_checked = 0;

  task automatic report_error(string text);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("ERROR [cycle %0d] %s", cycle, text);
    if (error_count == ERROR_PRINT_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("[cycle %0d] run %s done: %0d of %0d cleaned beats checked, %0d of them with data, %0d of the frozen antenna, %0d errors",
             cycle, test_name, beats_checked, beats_sent, data_checked, frozen_checked, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      // Print the verdict first, because a simulator may stop at $error.
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  function automatic logic [31:0] antenna_setting(int antenna);
    return ANT_CFG_RESET | 32'(DELAY[antenna]) | (antenna == FROZEN_ANTENNA ? ANT_CFG_FREEZE_TAPS : 32'h0);
  endfunction

  function automatic logic [63:0] next_noise(logic [63:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  // Send a transmit beat and book it
  task automatic send_transmit(logic [1:0] antenna);
    noise = next_noise(noise);
    tx_tvalid = 1'b1;
    tx_tuser = antenna;
    tx_tdata = noise;
    if (cycle - last_transmit_accept >= 4) begin
      last_transmit_accept = cycle;
      if (written_count[antenna] < 511)
        written_count[antenna]++;
    end else begin
      transmit_drops[antenna] = 1'b1;
    end
  endtask

  // Send a receive beat and book its cleaned beat
  task automatic send_receive(logic [1:0] antenna);
    expected_beat_t entry;
    bit first;
    bit zero_estimate;

    noise = next_noise(noise);
    rx_tvalid = 1'b1;
    rx_tuser = antenna;
    rx_tdata = noise[31:0];
    receive_count[antenna]++;

    // Drop a beat that breaks either spacing rule
    if (cycle - last_receive_accept < 4 || cycle - last_antenna_accept[antenna] < 16) begin
      receive_drops[antenna] = 1'b1;
      after_drop[antenna] = anchored[antenna];
      previous_first[antenna] = 1'b0;
      return;
    end
    last_receive_accept = cycle;
    last_antenna_accept[antenna] = cycle;

    // Apply a new set
    if (set_waiting[antenna]) begin
      set_waiting[antenna] = 1'b0;
      applied_count[antenna] = receive_count[antenna] - 16'd1;
    end
    if (reanchor_waiting[antenna]) begin
      reanchor_waiting[antenna] = 1'b0;
      anchored[antenna] = 1'b0;
    end

    // Find the kind of the beat
    first = 1'b0;
    if (!anchored[antenna]) begin
      if (written_count[antenna] == 0) begin
        entry.kind = "unanchored";
      end else begin
        anchored[antenna] = 1'b1;
        first = 1'b1;
        entry.kind = "anchor";
      end
      zero_estimate = 1'b1;
    end else if (after_drop[antenna]) begin
      first = 1'b1;
      entry.kind = "first";
      zero_estimate = 1'b1;
    end else if (previous_first[antenna]) begin
      entry.kind = "second";
      zero_estimate = 1'b1;
    end else begin
      entry.kind = "normal";
      zero_estimate = 1'b0;
    end
    after_drop[antenna] = 1'b0;
    previous_first[antenna] = first;

    // Expect zero estimates on the frozen antenna
    // Its taps are frozen from the first set after the core reset, so they
    // stay zero unless a tap write gets past the closed gate.
    entry.frozen = (antenna == FROZEN_ANTENNA);
    if (entry.frozen)
      zero_estimate = 1'b1;

    // A zero estimate leaves the sample as it came, because sat(r - 0) is r
    entry.due_cycle = cycle + 2;
    entry.receive_cycle = cycle;
    entry.antenna = antenna;
    entry.data = noise[31:0];
    entry.data_known = zero_estimate;
    expected.push_back(entry);
    beats_sent++;
  endtask

  // Drive the beats of this cycle
  task automatic drive_traffic();
    logic [1:0] antenna;

    tx_tvalid = 1'b0;
    rx_tvalid = 1'b0;
    noise = next_noise(noise);
    tx_tdata = noise;
    tx_tuser = noise[9:8];
    rx_tdata = noise[47:16];
    rx_tuser = noise[63:62];
    if (rounds_left == 0)
      return;

    antenna = 2'(round_offset / 4);
    case (round_offset % 4)
      0: send_transmit(antenna);
      2: begin
        if (round_number >= receive_from_round)
          send_receive(antenna);
        if (round_number == transmit_drop_round)
          send_transmit(antenna);
      end
      3: if (round_number == receive_drop_round)
        send_receive(antenna);
      default: ;
    endcase

    round_offset++;
    if (round_offset == 16) begin
      round_offset = 0;
      round_number++;
      rounds_left--;
      if (round_number % 20 == 0 || rounds_left == 0)
        $display("[cycle %0d] round %0d: %0d cleaned beats checked, %0d errors",
                 cycle, round_number, beats_checked, error_count);
    end
  endtask

  // Check the cleaned stream
  task automatic check_clean();
    expected_beat_t entry;

    while (expected.size() != 0 && expected[0].due_cycle < cycle) begin
      entry = expected.pop_front();
      report_error($sformatf("%s beat of antenna %0d from cycle %0d gave no cleaned beat",
                             entry.kind, entry.antenna, entry.receive_cycle));
    end
    if (clean_tvalid !== 1'b0) begin
      if (clean_tvalid !== 1'b1) begin
        report_error($sformatf("clean_tvalid is %b", clean_tvalid));
      end else if (expected.size() == 0 || expected[0].due_cycle != cycle) begin
        report_error($sformatf("unexpected cleaned beat of antenna %0d, data %08h", clean_tuser, clean_tdata));
      end else begin
        entry = expected.pop_front();
        beats_checked++;
        if (clean_tuser !== entry.antenna)
          report_error($sformatf("%s beat from cycle %0d: cleaned beat has antenna %0d, expected %0d",
                                 entry.kind, entry.receive_cycle, clean_tuser, entry.antenna));
        if (entry.data_known) begin
          data_checked++;
          if (entry.frozen)
            frozen_checked++;
          if (clean_tdata !== entry.data)
            report_error($sformatf("%s beat of %s %0d from cycle %0d: cleaned data %08h, expected %08h",
                                   entry.kind, entry.frozen ? "frozen antenna" : "antenna", entry.antenna,
                                   entry.receive_cycle, clean_tdata, entry.data));
        end
      end
    end
  endtask

  // Run the core side cycle by cycle
  always @(negedge clk_core) begin
    if (clocks_on && !finished) begin
      if (core_checked)
        check_clean();
      drive_traffic();
      cycle++;
    end
  end

  // Run one traffic phase and wait for it to end
  task automatic run_traffic(int rounds, int receive_from, int receive_drop, int transmit_drop);
    round_number = 0;
    round_offset = 0;
    receive_from_round = receive_from;
    receive_drop_round = receive_drop;
    transmit_drop_round = transmit_drop;
    rounds_left = rounds;
    $display("[cycle %0d] traffic of %0d rounds on every antenna", cycle, rounds);
    wait (rounds_left == 0);
    repeat (QUIET_CYCLES)
      @(negedge clk_core);
    if (expected.size() != 0)
      report_error($sformatf("%0d cleaned beats still due after the pause", expected.size()));
  endtask

  // APB access
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    logic ready;
    int waited;

    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? 4'hF : 4'h0;

    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    apb_penable = 1'b1;

    // Sample just before each edge, so that the response is the one the edge completes
    waited = 0;
    forever begin
      #(2.0 * PCLK_HALF - APB_DRIVE_DELAY - APB_SAMPLE_LEAD);
      ready = apb_pready;
      error = apb_pslverr;
      read_data = apb_prdata;
      @(posedge pclk);
      if (ready === 1'b1)
        break;
      waited++;
      if (waited == APB_WAIT_LIMIT) begin
        report_error($sformatf("apb_pready low for %0d pclk cycles at address %03h", waited, address));
        break;
      end
      #(APB_DRIVE_DELAY);
    end

    #(APB_DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic error;

    apb_access(1'b1, address, data, ignored, error);
    if (error !== 1'b0)
      report_error($sformatf("write of %08h to %03h: pslverr %b", data, address, error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    logic error;

    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      report_error($sformatf("read of %03h: pslverr %b", address, error));
    if ($isunknown(data))
      report_error($sformatf("read of %03h: data %08h has unknown bits", address, data));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string name);
    logic [31:0] data;

    apb_read(address, data);
    if (((data ^ value) & mask) !== 32'h0)
      report_error($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
  endtask

  // Wait for the set in flight to reach the core
  task automatic settle_config(output logic [7:0] set_sent);
    logic [31:0] state;

    repeat (SETTLE_PCLK_CYCLES)
      @(posedge pclk);
    apb_read(ADDRESS_STATE, state);
    if (state[8] !== 1'b0)
      report_error($sformatf("STATE %08h: BUSY still set %0d pclk cycles after the last write", state, SETTLE_PCLK_CYCLES));
    set_sent = state[7:0];
  endtask

  // Check status after a pause
  task automatic check_status(logic [7:0] set_sent, string phase);
    logic [31:0] flags;
    logic [31:0] applied;

    $display("[cycle %0d] status after %s", cycle, phase);
    apb_read(ADDRESS_FLAGS, flags);
    if (flags[3:0] !== 4'h0)
      report_error($sformatf("%s: HISTORY_MISS is %b, no read may leave the history", phase, flags[3:0]));
    if (flags[31:4] !== {19'h0, 1'b0, transmit_drops, receive_drops})
      report_error($sformatf("%s: FLAGS %08h, expected RX_DROP %b, TX_DROP %b and NOT_READY clear",
                             phase, flags, receive_drops, transmit_drops));
    apb_expect(ADDRESS_STATE, 32'hFFFF_FFFF, {18'h0, 4'hF, 1'b1, 1'b0, set_sent},
               {phase, ": STATE with every antenna anchored"});
    for (int antenna = 0; antenna < 4; antenna++) begin
      apb_read(ADDRESS_APPLIED + 12'(4 * antenna), applied);
      if (applied !== {8'h0, set_sent, applied_count[antenna]})
        report_error($sformatf("%s: APPLIED[%0d] %08h, expected set %0d at receive count %0d",
                               phase, antenna, applied, set_sent, applied_count[antenna]));
    end
    apb_expect(ADDRESS_ALARM, 32'hFFFF_FFFF, 32'h0, {phase, ": ALARM"});
  endtask

  // Check that the alarm stays low
  always @(negedge pclk) begin
    if (bank_checked && !finished && alarm !== 1'b0)
      report_error($sformatf("alarm is %b with every ALARM_EN clear", alarm));
  end

  // Generate the clocks
  initial begin
    clk_core = 1'b0;
    wait (clocks_on);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_FIRST_RISE);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // Bound the run time
  initial begin
    #(WATCHDOG_NS);
    report_error($sformatf("watchdog: run still going after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // Run the sequence
  initial begin
    logic [31:0] data;
    logic [7:0] config_set;
    logic [7:0] reanchor_set;

    // Hold test mode with functional clocking throughout
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'h00;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    tx_tvalid = 1'b0;
    tx_tuser = 2'd0;
    tx_tdata = '0;
    rx_tvalid = 1'b0;
    rx_tuser = 2'd0;
    rx_tdata = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    void'($value$plusargs("test=%s", test_name));
    $display("[cycle 0] run %s in test mode, clk_core period %0.3f ns", test_name, period_ns);
    clocks_on = 1'b1;

    // Release both resets, which test mode takes straight from the pins
    repeat (CORE_RESET_CYCLES)
      @(negedge clk_core);
    @(negedge pclk);
    presetn = 1'b1;
    bank_checked = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_checked = 1'b1;
    $display("[cycle %0d] resets released", cycle);

    // Check the identity and wait for the core to become ready
    apb_read(ADDRESS_ID, data);
    if (data[31:8] !== 24'h544C_02 || !(data[7:0] inside {8'd4, 8'd6, 8'd8}))
      report_error($sformatf("ID reads %08h, expected 544c02 and a length of 4, 6 or 8", data));
    for (int poll = 0; poll < READY_POLLS; poll++) begin
      apb_read(ADDRESS_STATE, data);
      if (data[9] === 1'b1)
        break;
    end
    if (data[9] !== 1'b1)
      report_error($sformatf("READY still clear after %0d reads of STATE", READY_POLLS));
    $display("[cycle %0d] core ready", cycle);
    apb_expect(ADDRESS_FLAGS, 32'hFFFF_FFFF, 32'h0, "FLAGS before traffic");

    // Give each antenna its own delay and freeze the taps of one
    for (int antenna = 0; antenna < 4; antenna++)
      apb_write(ADDRESS_ANT_CFG + 12'(4 * antenna), antenna_setting(antenna));
    for (int antenna = 0; antenna < 4; antenna++)
      apb_expect(ADDRESS_ANT_CFG + 12'(4 * antenna), 32'hFFFF_FFFF, antenna_setting(antenna),
                 $sformatf("ANT_CFG[%0d]", antenna));
    settle_config(config_set);
    for (int antenna = 0; antenna < 4; antenna++)
      set_waiting[antenna] = 1'b1;
    $display("[cycle %0d] set %0d with delays %0d, %0d, %0d and %0d and the taps of antenna %0d frozen in the core",
             cycle, config_set, DELAY[0], DELAY[1], DELAY[2], DELAY[3], FROZEN_ANTENNA);

    // Anchor every antenna and run them
    // The transmit streams lead by a few rounds, so each antenna anchors at its first receive beat.
    run_traffic(LEAD_ROUNDS + ANCHOR_ROUNDS, LEAD_ROUNDS, NO_ROUND, NO_ROUND);
    check_status(config_set, "anchoring");

    // Re-anchor every antenna
    apb_write(ADDRESS_REANCHOR, 32'h0000_000F);
    apb_expect(ADDRESS_REANCHOR, 32'hFFFF_FFFF, 32'h0, "REANCHOR");
    settle_config(reanchor_set);
    if (reanchor_set !== config_set + 8'd1)
      report_error($sformatf("SET_SENT is %0d after the re-anchor write, expected %0d", reanchor_set, config_set + 8'd1));
    for (int antenna = 0; antenna < 4; antenna++) begin
      set_waiting[antenna] = 1'b1;
      reanchor_waiting[antenna] = 1'b1;
    end
    apb_expect(ADDRESS_STATE, 32'h0000_3C00, 32'h0000_3C00, "ANCHORED while the re-anchor waits");

    // Run again with a dropped receive beat and a dropped transmit beat on every antenna
    run_traffic(REANCHOR_ROUNDS, 0, RECEIVE_DROP_ROUND, TRANSMIT_DROP_ROUND);
    check_status(reanchor_set, "re-anchoring and drops");

    // Clear the flags
    apb_write(ADDRESS_FLAGS, 32'h0000_1FFF);
    apb_expect(ADDRESS_FLAGS, 32'hFFFF_FFFF, 32'h0, "FLAGS after the clear");

    if (frozen_checked == 0)
      report_error($sformatf("no cleaned beat of the frozen antenna %0d was checked", FROZEN_ANTENNA));
    finish_run();
  end

endmodule
