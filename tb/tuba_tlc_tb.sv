// Tuba-TLC top-level testbench
`timescale 1ns/100fs

module tuba_tlc_tb;

  // Event kinds
  localparam logic [7:0] KIND_TX = 8'h01;
  localparam logic [7:0] KIND_RX = 8'h02;
  localparam logic [7:0] KIND_EXPECT = 8'h03;
  localparam logic [7:0] KIND_APBW = 8'h04;
  localparam logic [7:0] KIND_APBR = 8'h05;
  localparam logic [7:0] KIND_RSTC = 8'h06;
  localparam logic [7:0] KIND_RSTP = 8'h07;
  localparam logic [7:0] KIND_END = 8'h08;
  localparam logic [7:0] KIND_MARK = 8'h09;
  localparam logic [7:0] KIND_TXFILL = 8'h0A;

  // Limits and timing
  localparam int EVENT_LIMIT = 262144;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam int END_MARGIN = 2000;
  localparam int STALL_LIMIT = 100000;
  localparam int APB_WAIT_LIMIT = 5000;
  localparam int TRAILING_CYCLES = 4;
  localparam int PROGRESS_BEATS = 2000;
  localparam int NO_CYCLE = -1;
  localparam real PCLK_HALF = 5.0;
  localparam real PCLK_FIRST_RISE = 5.25;
  localparam real APB_DRIVE_DELAY = 0.1;
  localparam real APB_SAMPLE_LEAD = 0.1;
  localparam int PREADY_EDGES = 3;
  localparam int PREADY_EDGES_TEST = 1;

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
  logic [127:0] events [0:EVENT_LIMIT-1];
  string test_name = "";
  real period_ns = 1.0;
  bit setup_done = 0;
  bit finished = 0;
  bit end_reached = 0;
  bit idle_noise = 0;
  logic [63:0] noise = '0;
  int event_count = 0;
  int next_event = 0;
  int end_cycle = 0;
  int cycle = 0;
  int core_edges = 0;
  int last_progress_cycle = 0;
  int error_count = 0;

  // Reset state
  int core_release_cycle = NO_CYCLE;
  int bank_release_cycle = NO_CYCLE;
  bit core_released_once = 0;
  bit bank_released_once = 0;
  int bank_low_edges = 0;
  int bank_high_edges = 0;
  int pready_edges = PREADY_EDGES;

  // Transmit fill state
  int fill_remaining = 0;
  int fill_next_cycle = 0;
  logic [1:0] fill_antenna = '0;

  // Expected cleaned beats
  typedef struct packed {
    int due_cycle;
    int rx_cycle;
    int event_index;
    int window;
    logic [33:0] beat;
  } expect_entry_t;
  expect_entry_t expected [$];
  int beats_checked = 0;

  // APB progress
  int apb_total = 0;
  int apb_completed = 0;

  // Figures
  bit window_open = 0;
  int window_count = 0;
  int window_last_id = 0;
  int window_last_rx = 0;
  int window_beats = 0;
  int rx_interval_max = 0;
  int latency_max = 0;
  int antenna_last_rx [0:3] = '{NO_CYCLE, NO_CYCLE, NO_CYCLE, NO_CYCLE};
  int antenna_interval_min = 0;

  function automatic int event_cycle(int index);
    return int'(events[index][119:88]);
  endfunction

  function automatic string kind_name(logic [7:0] kind);
    case (kind)
      KIND_TX: return "TX";
      KIND_RX: return "RX";
      KIND_EXPECT: return "EXPECT";
      KIND_APBW: return "APBW";
      KIND_APBR: return "APBR";
      KIND_RSTC: return "RSTC";
      KIND_RSTP: return "RSTP";
      KIND_END: return "END";
      KIND_MARK: return "MARK";
      KIND_TXFILL: return "TXFILL";
      default: return $sformatf("kind 0x%02h", kind);
    endcase
  endfunction

  task automatic report_error(int at_cycle, string text);
    error_count++;
    if (!finished && error_count <= ERROR_PRINT_LIMIT)
      $display("ERROR [cycle %0d] %s", at_cycle, text);
    if (!finished && error_count == ERROR_PRINT_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endtask

  task automatic step_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);
  endtask

  // Print figures and verdict
  task automatic finish_run(string reason);
    if (finished)
      return;
    if (reason != "")
      report_error(cycle, reason);
    if (test_name == "workload" && end_reached) begin
      if (window_beats < 2)
        report_error(cycle, "sustained window holds fewer than two matched receive beats");
      if (antenna_interval_min == 0)
        report_error(cycle, "no antenna had two matched receive beats");
    end
    finished = 1'b1;
    $display("[cycle %0d] run %s done: %0d cleaned beats checked, %0d of %0d APB operations, %0d errors",
             cycle, test_name, beats_checked, apb_completed, apb_total, error_count);
    if (test_name == "workload" && end_reached) begin
      $display("FIGURE rx_interval_cycles %0d", rx_interval_max);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE antenna_interval_cycles %0d", antenna_interval_min);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      // Print the verdict before $error, because some simulators stop at the first $error.
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // Load and validate vectors
  task automatic load_vectors();
    string path;
    int file;
    int period_ps;
    int previous_cycle;
    int core_resets;
    int bank_resets;
    int end_count;
    logic [7:0] kind;

    // Each clk_core period has vectors of its own: 1.0 ns in tests/cases, others in tests/cases/clk_core_<ps>ps.
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    path = (period_ps == 1000) ? "tests/cases/" : $sformatf("tests/cases/clk_core_%0dps/", period_ps);
    path = {path, test_name, ".hex"};
    file = 0;
    if (period_ns * 1000.0 - period_ps < 1.0e-6 && period_ps - period_ns * 1000.0 < 1.0e-6)
      file = $fopen(path, "r");
    if (file == 0) begin
      finish_run($sformatf("no vectors for a clk_core period of %0.4f ns: cannot open %s", period_ns, path));
      return;
    end
    $fclose(file);

    for (int index = 0; index < EVENT_LIMIT; index++)
      events[index] = '0;
    $readmemh(path, events);

    event_count = 0;
    while (event_count < EVENT_LIMIT && events[event_count][127:120] != 8'h00)
      event_count++;
    if (event_count == 0) begin
      finish_run({"no events in ", path});
      return;
    end
    if (event_count == EVENT_LIMIT) begin
      finish_run($sformatf("%s holds %0d events or more, the bench takes fewer", path, EVENT_LIMIT));
      return;
    end

    previous_cycle = 0;
    end_count = 0;
    core_resets = 0;
    bank_resets = 0;
    end_cycle = NO_CYCLE;
    for (int index = 0; index < event_count; index++) begin
      kind = events[index][127:120];
      if (kind > KIND_TXFILL || $isunknown(events[index]))
        report_error(0, $sformatf("event %0d: unknown word %032h", index, events[index]));
      if (event_cycle(index) < previous_cycle)
        report_error(0, $sformatf("event %0d: cycle %0d comes before cycle %0d", index, event_cycle(index), previous_cycle));
      if (end_count != 0)
        report_error(0, $sformatf("event %0d: %s after END", index, kind_name(kind)));
      if ((kind == KIND_RSTC || kind == KIND_RSTP) && events[index][31:0] == 0)
        report_error(0, $sformatf("event %0d: reset of zero cycles", index));
      previous_cycle = event_cycle(index);
      case (kind)
        KIND_APBW, KIND_APBR: apb_total++;
        KIND_RSTC: core_resets++;
        KIND_RSTP: bank_resets++;
        KIND_END: begin
          end_count++;
          end_cycle = event_cycle(index);
        end
        default: ;
      endcase
    end
    if (end_count != 1)
      report_error(0, $sformatf("%0d END events, one expected", end_count));
    if (core_resets == 0 || bank_resets == 0)
      report_error(0, "the vectors never release rst_core_n or presetn");
    if (error_count != 0)
      finish_run("vector file rejected");
  endtask

  // Drive one core cycle
  task automatic drive_cycle();
    logic [127:0] word;
    logic [7:0] kind;
    int length;
    bit tx_driven = 1'b0;
    bit rx_driven = 1'b0;
    bit rx_in_window = 1'b0;
    bit expect_added = 1'b0;
    expect_entry_t entry;

    tx_tvalid = 1'b0;
    rx_tvalid = 1'b0;
    if (idle_noise) begin
      step_noise();
      tx_tdata = noise;
      tx_tuser = noise[9:8];
      rx_tdata = noise[47:16];
      rx_tuser = noise[63:62];
    end

    // Release resets
    if (rst_core_n === 1'b0 && cycle == core_release_cycle) begin
      rst_core_n = 1'b1;
      core_released_once = 1'b1;
      $display("[cycle %0d] core reset released", cycle);
    end
    if (presetn === 1'b0 && cycle == bank_release_cycle) begin
      presetn = 1'b1;
      bank_released_once = 1'b1;
      $display("[cycle %0d] bank reset released", cycle);
    end

    // Apply events of this cycle
    while (next_event < event_count && event_cycle(next_event) == cycle) begin
      word = events[next_event];
      kind = word[127:120];
      length = int'(word[31:0]);
      case (kind)
        KIND_TX: begin
          if (tx_driven)
            report_error(cycle, $sformatf("event %0d: second transmit beat in one cycle", next_event));
          tx_driven = 1'b1;
          tx_tvalid = 1'b1;
          tx_tuser = word[65:64];
          tx_tdata = word[63:0];
        end
        KIND_RX: begin
          if (rx_driven)
            report_error(cycle, $sformatf("event %0d: second receive beat in one cycle", next_event));
          rx_driven = 1'b1;
          rx_in_window = window_open;
          rx_tvalid = 1'b1;
          rx_tuser = word[33:32];
          rx_tdata = word[31:0];
        end
        KIND_EXPECT: begin
          expect_added = 1'b1;
          entry.due_cycle = cycle + 2;
          entry.rx_cycle = cycle;
          entry.event_index = next_event;
          entry.window = window_open ? window_count : 0;
          entry.beat = word[33:0];
          expected.push_back(entry);
        end
        KIND_RSTC: begin
          rst_core_n = 1'b0;
          core_release_cycle = cycle + length;
          $display("[cycle %0d] core reset asserted for %0d cycles", cycle, length);
        end
        KIND_RSTP: begin
          presetn = 1'b0;
          bank_release_cycle = cycle + length;
          $display("[cycle %0d] bank reset asserted for %0d cycles", cycle, length);
        end
        KIND_MARK: begin
          if (word[0] && !window_open) begin
            window_count++;
            $display("[cycle %0d] sustained window opened", cycle);
          end
          if (!word[0] && window_open)
            $display("[cycle %0d] sustained window closed", cycle);
          window_open = word[0];
        end
        KIND_TXFILL: begin
          fill_remaining = length;
          fill_next_cycle = cycle;
          fill_antenna = word[33:32];
          $display("[cycle %0d] transmit fill of %0d beats on antenna %0d", cycle, length, word[33:32]);
        end
        default: ;
      endcase
      next_event++;
      last_progress_cycle = cycle;
    end

    // Drive transmit fill beat
    if (fill_remaining > 0 && cycle == fill_next_cycle) begin
      if (tx_driven)
        report_error(cycle, "transmit event inside a transmit fill");
      tx_tvalid = 1'b1;
      tx_tuser = fill_antenna;
      tx_tdata = '0;
      fill_remaining--;
      fill_next_cycle = cycle + 4;
      last_progress_cycle = cycle;
      if (fill_remaining == 0)
        $display("[cycle %0d] transmit fill finished", cycle);
    end

    // Check vector consistency
    if (expect_added && !rx_driven)
      report_error(cycle, "EXPECT without a receive beat in its cycle");
    if (rx_in_window && !expect_added)
      report_error(cycle, "receive beat in the sustained window has no EXPECT");
  endtask

  // Check core outputs of this cycle
  task automatic check_outputs();
    expect_entry_t entry;
    logic [33:0] seen;
    int antenna;

    if (core_released_once) begin
      if ($isunknown(clean_tvalid))
        report_error(cycle, "clean_tvalid is unknown");
      if (!test_mode && scan_out !== 8'h00)
        report_error(cycle, $sformatf("scan_out is %b with test_mode low", scan_out));
    end
    if (bank_released_once && $isunknown(alarm))
      report_error(cycle, "alarm is unknown");

    // Judge cleaned beats only after the first core reset ends, because a netlist may start from a random state.
    seen = {clean_tuser, clean_tdata};
    if (core_released_once && clean_tvalid === 1'b1) begin
      last_progress_cycle = cycle;
      if (expected.size() == 0) begin
        report_error(cycle, $sformatf("unexpected cleaned beat antenna %0d data %08h, none expected",
                                      seen[33:32], seen[31:0]));
      end else if (expected[0].due_cycle != cycle) begin
        report_error(cycle, $sformatf("unexpected cleaned beat antenna %0d data %08h, next expected at cycle %0d",
                                      seen[33:32], seen[31:0], expected[0].due_cycle));
      end else begin
        entry = expected.pop_front();
        antenna = int'(entry.beat[33:32]);
        beats_checked++;
        if (seen !== entry.beat) begin
          report_error(cycle, $sformatf("EXPECT event %0d (receive cycle %0d): expected antenna %0d data %08h, seen antenna %0d data %08h",
                                        entry.event_index, entry.rx_cycle, entry.beat[33:32], entry.beat[31:0],
                                        seen[33:32], seen[31:0]));
          antenna_last_rx[antenna] = NO_CYCLE;
          window_last_id = 0;
        end else begin
          if (cycle - entry.rx_cycle > latency_max)
            latency_max = cycle - entry.rx_cycle;
          if (antenna_last_rx[antenna] != NO_CYCLE)
            if (antenna_interval_min == 0 || entry.rx_cycle - antenna_last_rx[antenna] < antenna_interval_min)
              antenna_interval_min = entry.rx_cycle - antenna_last_rx[antenna];
          antenna_last_rx[antenna] = entry.rx_cycle;
          if (entry.window != 0) begin
            if (entry.window == window_last_id && entry.rx_cycle - window_last_rx > rx_interval_max)
              rx_interval_max = entry.rx_cycle - window_last_rx;
            window_last_id = entry.window;
            window_last_rx = entry.rx_cycle;
            window_beats++;
          end
        end
        if (beats_checked % PROGRESS_BEATS == 0)
          $display("[cycle %0d] %0d cleaned beats checked, %0d errors", cycle, beats_checked, error_count);
      end
    end

    while (expected.size() > 0 && expected[0].due_cycle <= cycle) begin
      entry = expected.pop_front();
      antenna_last_rx[int'(entry.beat[33:32])] = NO_CYCLE;
      window_last_id = 0;
      report_error(cycle, $sformatf("EXPECT event %0d (receive cycle %0d): expected antenna %0d data %08h, no cleaned beat",
                                    entry.event_index, entry.rx_cycle, entry.beat[33:32], entry.beat[31:0]));
    end
  endtask

  // Check the end of the run
  task automatic check_end();
    expect_entry_t entry;

    while (expected.size() > 0) begin
      entry = expected.pop_front();
      report_error(cycle, $sformatf("EXPECT event %0d (receive cycle %0d) still open at END", entry.event_index, entry.rx_cycle));
    end
    if (apb_completed != apb_total)
      report_error(cycle, $sformatf("APB queue not empty at END: %0d of %0d operations done", apb_completed, apb_total));
    end_reached = 1'b1;
    $display("[cycle %0d] END reached", cycle);
  endtask

  // Generate the clocks
  initial begin
    clk_core = 1'b0;
    wait (setup_done);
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

  always @(posedge clk_core)
    core_edges++;

  // Replay the vectors cycle by cycle
  initial begin
    rst_core_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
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
    noise = 64'h9E37_79B9_7F4A_7C15;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";

    // Hold test_mode high through the test_mode run. The synchronizers are then bypassed, so the core
    // leaves reset as rst_core_n rises and apb_pready rises at the first pclk edge after presetn does.
    if (test_name == "test_mode") begin
      test_mode = 1'b1;
      pready_edges = PREADY_EDGES_TEST;
    end

    // Drive a pseudo-random pattern on idle inputs, so that data without valid must be ignored.
    // The workload keeps them at rest, because its activity sets the power figure.
    idle_noise = (test_name != "workload");

    if (test_name == "")
      finish_run("no +test=NAME given");
    else
      load_vectors();

    if (!finished) begin
      $display("[cycle 0] run %s: %0d events, %0d APB operations, end at cycle %0d, clk_core period %0.3f ns",
               test_name, event_count, apb_total, end_cycle, period_ns);
      setup_done = 1'b1;

      forever begin
        @(negedge clk_core);
        check_outputs();
        if (cycle >= end_cycle + TRAILING_CYCLES)
          finish_run("");
        if (cycle <= end_cycle)
          drive_cycle();
        if (cycle == end_cycle)
          check_end();
        if (cycle - last_progress_cycle > STALL_LIMIT)
          finish_run($sformatf("watchdog: no progress since cycle %0d", last_progress_cycle));
        cycle++;
      end
    end
  end

  // Run APB operations in file order
  initial begin
    logic [127:0] word;
    logic [7:0] kind;
    logic [31:0] mask;
    logic ready_seen;
    logic error_seen;
    logic [31:0] data_seen;
    int start_cycle;
    int waited;

    wait (setup_done);
    for (int index = 0; index < event_count; index++) begin
      word = events[index];
      kind = word[127:120];
      if (kind != KIND_APBW && kind != KIND_APBR)
        continue;
      start_cycle = event_cycle(index);

      // Start after the core cycle begins
      do
        @(posedge pclk);
      while (core_edges <= start_cycle);

      // Drive the setup phase
      #(APB_DRIVE_DELAY);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_paddr = word[43:32];
      apb_pprot = 3'b000;
      if (kind == KIND_APBW) begin
        apb_pwrite = 1'b1;
        apb_pwdata = word[31:0];
        apb_pstrb = word[47:44];
      end else begin
        apb_pwrite = 1'b0;
        apb_pwdata = '0;
        apb_pstrb = 4'b0000;
      end

      // Raise penable for the access phase
      @(posedge pclk);
      #(APB_DRIVE_DELAY);
      apb_penable = 1'b1;

      // Wait for pready, sampled just before each edge so that zero-delay netlists cannot race the bench.
      waited = 0;
      forever begin
        #(2.0 * PCLK_HALF - APB_DRIVE_DELAY - APB_SAMPLE_LEAD);
        ready_seen = apb_pready;
        error_seen = apb_pslverr;
        data_seen = apb_prdata;
        @(posedge pclk);
        if ($isunknown(ready_seen))
          report_error(core_edges - 1, $sformatf("%s event %0d: apb_pready is unknown", kind_name(kind), index));
        if (ready_seen !== 1'b0)
          break;
        waited++;
        if (waited == APB_WAIT_LIMIT) begin
          report_error(core_edges - 1, $sformatf("%s event %0d: apb_pready low for %0d pclk cycles",
                                                 kind_name(kind), index, waited));
          break;
        end
        #(APB_DRIVE_DELAY);
      end

      // Check the response
      if ($isunknown(error_seen))
        report_error(core_edges - 1, $sformatf("%s event %0d: apb_pslverr is unknown", kind_name(kind), index));
      if (kind == KIND_APBW) begin
        if (error_seen !== word[48])
          report_error(core_edges - 1, $sformatf("APBW event %0d address %03h data %08h: expected pslverr %0d, seen %b",
                                                 index, word[43:32], word[31:0], word[48], error_seen));
      end else begin
        mask = word[76:45];
        if (((data_seen ^ word[31:0]) & mask) !== 32'h0 || error_seen !== word[44])
          report_error(core_edges - 1, $sformatf("APBR event %0d address %03h: expected data %08h mask %08h pslverr %0d, seen data %08h pslverr %b",
                                                 index, word[43:32], word[31:0], mask, word[44], data_seen, error_seen));
      end
      apb_completed++;
      last_progress_cycle = core_edges - 1;

      // Return to idle
      #(APB_DRIVE_DELAY);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (idle_noise) begin
        apb_paddr = noise[11:0];
        apb_pwrite = noise[12];
        apb_pwdata = noise[63:32];
        apb_pstrb = noise[19:16];
      end
    end
  end

  // Count pclk edges since presetn last changed
  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      bank_low_edges++;
      bank_high_edges = 0;
    end else begin
      bank_high_edges++;
      bank_low_edges = 0;
    end
  end

  // Check apb_pready between pclk edges
  // The bank enters reset when presetn falls, and pready is a register on that reset, so it must be low from
  // the first pclk edge after the fall until the third edge after presetn rises (the first in test mode),
  // and high at every other time.
  // The reset at power-up is judged from its release only, because a netlist may start from a random state.
  always @(negedge pclk) begin
    if (setup_done && !finished) begin
      if (presetn === 1'b0 && bank_released_once && bank_low_edges >= 1 && apb_pready !== 1'b0)
        report_error(cycle, $sformatf("apb_pready is %b after pclk edge %0d of the bank reset",
                                      apb_pready, bank_low_edges));
      if (presetn === 1'b1 && bank_high_edges < pready_edges && apb_pready !== 1'b0)
        report_error(cycle, $sformatf("apb_pready is %b after pclk edge %0d following the bank reset",
                                      apb_pready, bank_high_edges));
      if (presetn === 1'b1 && bank_high_edges >= pready_edges && apb_pready !== 1'b1)
        report_error(cycle, $sformatf("apb_pready is %b with the bank out of reset", apb_pready));
    end
  end

  // Bound the run time
  initial begin
    wait (setup_done);
    #((end_cycle + END_MARGIN) * period_ns);
    finish_run($sformatf("watchdog: run passed cycle %0d", end_cycle + END_MARGIN));
  end

endmodule
