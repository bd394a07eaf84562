// Tuba-TLC corner case testbench
`timescale 1ns/100fs

module tuba_tlc_corner_tb;

  // Event kinds
  localparam logic [7:0] EVENT_TX = 8'h01;
  localparam logic [7:0] EVENT_RX = 8'h02;
  localparam logic [7:0] EVENT_EXPECT = 8'h03;
  localparam logic [7:0] EVENT_APB_WRITE = 8'h04;
  localparam logic [7:0] EVENT_APB_READ = 8'h05;
  localparam logic [7:0] EVENT_CORE_RESET = 8'h06;
  localparam logic [7:0] EVENT_BANK_RESET = 8'h07;
  localparam logic [7:0] EVENT_END = 8'h08;
  localparam logic [7:0] EVENT_MARK = 8'h09;
  localparam logic [7:0] EVENT_TX_FILL = 8'h0A;

  // Limits and timing
  localparam int EVENT_CAPACITY = 262144;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam int TRAILING_CYCLES = 4;
  localparam int STALL_CYCLES = 100000;
  localparam int WATCHDOG_MARGIN_CYCLES = 2000;
  localparam int APB_WAIT_LIMIT = 5000;
  localparam int PREADY_EDGES = 3;
  localparam int PROGRESS_CYCLES = 5000;
  localparam int NO_CYCLE = -1;
  localparam real PCLK_HALF = 5.0;
  localparam real PCLK_FIRST_RISE = 5.25;
  localparam real APB_DRIVE_DELAY = 0.1;
  localparam real APB_SAMPLE_LEAD = 0.1;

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

  // Run settings
  string vectors_name = "";
  real period_ns = 1.0;

  // Vectors
  logic [127:0] events [0:EVENT_CAPACITY-1];
  int event_total = 0;
  int end_cycle = 0;
  int apb_total = 0;

  // Run state
  bit started = 0;
  bit finished = 0;
  int cycle = 0;
  int core_edges = 0;
  int next_event = 0;
  int last_progress = 0;
  int error_count = 0;
  logic [63:0] idle_state = 64'hC2B2_AE3D_27D4_EB4F;

  // Reset state
  int core_release = NO_CYCLE;
  int bank_release = NO_CYCLE;
  bit core_seen_released = 0;
  bit bank_seen_released = 0;
  int bank_low_edges = 0;
  int bank_high_edges = 0;

  // Transmit fill
  int fill_left = 0;
  int fill_due = 0;
  logic [1:0] fill_antenna = 2'd0;

  // Expected cleaned beats
  typedef struct {
    int due;
    int receive_cycle;
    int index;
    logic [33:0] beat;
  } pending_beat_t;
  pending_beat_t pending [$];
  int beats_checked = 0;
  int apb_done = 0;

  function automatic int cycle_of(int index);
    return int'(events[index][119:88]);
  endfunction

  function automatic logic [7:0] kind_of(int index);
    return events[index][127:120];
  endfunction

  task automatic fail(int at, string text);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("ERROR [cycle %0d] %s", at, text);
    else if (error_count == ERROR_PRINT_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endtask

  task automatic conclude(string reason);
    if (finished)
      return;
    if (reason != "")
      fail(cycle, reason);
    finished = 1'b1;
    $display("[cycle %0d] run %s done: %0d cleaned beats checked, %0d of %0d APB operations, %0d errors",
             cycle, vectors_name, beats_checked, apb_done, apb_total, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      // Print the verdict first, because a simulator may stop at $error.
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", vectors_name, error_count);
    end
    $finish;
  endtask

  // Step the idle noise
  function automatic logic [63:0] step64(logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  // Read the vectors of this period
  task automatic read_vectors();
    string folder;
    string path;
    int file;
    int period_ps;
    int core_resets;
    int bank_resets;
    int ends;
    int previous;

    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    folder = (period_ps == 1000) ? "tests/cases/corners/" : $sformatf("tests/cases/clk_core_%0dps/corners/", period_ps);
    path = {folder, vectors_name, ".hex"};
    file = 0;
    if (period_ns * 1000.0 - period_ps < 1.0e-6 && period_ps - period_ns * 1000.0 < 1.0e-6)
      file = $fopen(path, "r");
    if (file == 0) begin
      conclude($sformatf("no vectors for a clk_core period of %0.4f ns: cannot open %s", period_ns, path));
      return;
    end
    $fclose(file);

    for (int index = 0; index < EVENT_CAPACITY; index++)
      events[index] = '0;
    $readmemh(path, events);
    while (event_total < EVENT_CAPACITY && kind_of(event_total) != 8'h00)
      event_total++;
    if (event_total == 0 || event_total == EVENT_CAPACITY) begin
      conclude($sformatf("%s holds %0d events, which this testbench cannot take", path, event_total));
      return;
    end

    // Check the order and the framing
    core_resets = 0;
    bank_resets = 0;
    ends = 0;
    previous = 0;
    for (int index = 0; index < event_total; index++) begin
      if (kind_of(index) > EVENT_TX_FILL || $isunknown(events[index]))
        fail(0, $sformatf("event %0d: unknown word %032h", index, events[index]));
      if (cycle_of(index) < previous)
        fail(0, $sformatf("event %0d: cycle %0d comes before cycle %0d", index, cycle_of(index), previous));
      if (ends != 0)
        fail(0, $sformatf("event %0d follows the END event", index));
      previous = cycle_of(index);
      case (kind_of(index))
        EVENT_APB_WRITE, EVENT_APB_READ: apb_total++;
        EVENT_CORE_RESET: core_resets++;
        EVENT_BANK_RESET: bank_resets++;
        EVENT_END: begin
          ends++;
          end_cycle = cycle_of(index);
        end
        default: ;
      endcase
      if ((kind_of(index) == EVENT_CORE_RESET || kind_of(index) == EVENT_BANK_RESET) && events[index][31:0] == 0)
        fail(0, $sformatf("event %0d: reset of zero cycles", index));
    end
    if (ends != 1)
      fail(0, $sformatf("%0d END events, one expected", ends));
    if (core_resets == 0 || bank_resets == 0)
      fail(0, "the vectors never release rst_core_n or presetn");
    if (error_count != 0)
      conclude({"vectors rejected: ", path});
  endtask

  // Drive the inputs of one clk_core cycle
  task automatic drive_inputs();
    logic [127:0] word;
    bit transmit_taken = 1'b0;
    bit receive_taken = 1'b0;
    bit expect_taken = 1'b0;
    pending_beat_t entry;

    // Drive noise on idle inputs
    tx_tvalid = 1'b0;
    rx_tvalid = 1'b0;
    idle_state = step64(idle_state);
    tx_tdata = idle_state;
    tx_tuser = idle_state[9:8];
    rx_tdata = idle_state[47:16];
    rx_tuser = idle_state[63:62];

    // Release the resets that end here
    if (rst_core_n === 1'b0 && cycle == core_release) begin
      rst_core_n = 1'b1;
      core_seen_released = 1'b1;
      $display("[cycle %0d] core reset released", cycle);
    end
    if (presetn === 1'b0 && cycle == bank_release) begin
      presetn = 1'b1;
      bank_seen_released = 1'b1;
      $display("[cycle %0d] bank reset released", cycle);
    end

    // Apply the events of this cycle
    while (next_event < event_total && cycle_of(next_event) == cycle) begin
      word = events[next_event];
      case (word[127:120])
        EVENT_TX: begin
          if (transmit_taken)
            fail(cycle, $sformatf("event %0d: second transmit beat in one cycle", next_event));
          transmit_taken = 1'b1;
          tx_tvalid = 1'b1;
          tx_tuser = word[65:64];
          tx_tdata = word[63:0];
        end
        EVENT_RX: begin
          if (receive_taken)
            fail(cycle, $sformatf("event %0d: second receive beat in one cycle", next_event));
          receive_taken = 1'b1;
          rx_tvalid = 1'b1;
          rx_tuser = word[33:32];
          rx_tdata = word[31:0];
        end
        EVENT_EXPECT: begin
          expect_taken = 1'b1;
          entry.due = cycle + 2;
          entry.receive_cycle = cycle;
          entry.index = next_event;
          entry.beat = word[33:0];
          pending.push_back(entry);
        end
        EVENT_CORE_RESET: begin
          rst_core_n = 1'b0;
          core_release = cycle + int'(word[31:0]);
          $display("[cycle %0d] core reset asserted for %0d cycles", cycle, word[31:0]);
        end
        EVENT_BANK_RESET: begin
          presetn = 1'b0;
          bank_release = cycle + int'(word[31:0]);
          $display("[cycle %0d] bank reset asserted for %0d cycles", cycle, word[31:0]);
        end
        EVENT_TX_FILL: begin
          fill_left = int'(word[31:0]);
          fill_due = cycle;
          fill_antenna = word[33:32];
        end
        default: ;
      endcase
      next_event++;
      last_progress = cycle;
    end

    // Send the fill beat due now
    if (fill_left > 0 && cycle == fill_due) begin
      if (transmit_taken)
        fail(cycle, "transmit event inside a transmit fill");
      tx_tvalid = 1'b1;
      tx_tuser = fill_antenna;
      tx_tdata = '0;
      fill_left--;
      fill_due = cycle + 4;
      last_progress = cycle;
    end

    if (expect_taken && !receive_taken)
      fail(cycle, "EXPECT without a receive beat in its cycle");
  endtask

  // Compare the outputs of this cycle with the model
  task automatic compare_outputs();
    pending_beat_t entry;
    logic [33:0] seen;

    if (core_seen_released && $isunknown(clean_tvalid))
      fail(cycle, "clean_tvalid is unknown");
    if (core_seen_released && scan_out !== 8'h00)
      fail(cycle, $sformatf("scan_out is %b with test_mode low", scan_out));
    if (bank_seen_released && $isunknown(alarm))
      fail(cycle, "alarm is unknown");

    // A netlist may start from a random state, so beats count from the first core reset on.
    seen = {clean_tuser, clean_tdata};
    if (core_seen_released && clean_tvalid === 1'b1) begin
      last_progress = cycle;
      if (pending.size() == 0 || pending[0].due != cycle) begin
        fail(cycle, $sformatf("unexpected cleaned beat antenna %0d data %08h", seen[33:32], seen[31:0]));
      end else begin
        entry = pending.pop_front();
        beats_checked++;
        if (seen !== entry.beat)
          fail(cycle, $sformatf("EXPECT event %0d (receive cycle %0d): expected antenna %0d data %08h, seen antenna %0d data %08h",
                                entry.index, entry.receive_cycle, entry.beat[33:32], entry.beat[31:0],
                                seen[33:32], seen[31:0]));
      end
    end
    while (pending.size() != 0 && pending[0].due <= cycle) begin
      entry = pending.pop_front();
      fail(cycle, $sformatf("EXPECT event %0d (receive cycle %0d): expected antenna %0d data %08h, no cleaned beat",
                            entry.index, entry.receive_cycle, entry.beat[33:32], entry.beat[31:0]));
    end
  endtask

  // Generate the clocks
  initial begin
    clk_core = 1'b0;
    wait (started);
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

  // Replay the vectors
  initial begin
    test_mode = 1'b0;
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
    void'($value$plusargs("vectors=%s", vectors_name));

    if (vectors_name == "")
      conclude("no +vectors=NAME given");
    else
      read_vectors();

    if (!finished) begin
      $display("[cycle 0] run %s: %0d events, %0d APB operations, end at cycle %0d, clk_core period %0.3f ns",
               vectors_name, event_total, apb_total, end_cycle, period_ns);
      started = 1'b1;

      forever begin
        @(negedge clk_core);
        compare_outputs();
        if (cycle >= end_cycle + TRAILING_CYCLES)
          conclude("");
        if (cycle <= end_cycle)
          drive_inputs();
        if (cycle == end_cycle)
          close_vectors();
        if (cycle - last_progress > STALL_CYCLES)
          conclude($sformatf("watchdog: no progress since cycle %0d", last_progress));
        if (cycle % PROGRESS_CYCLES == 0 && cycle != 0)
          $display("[cycle %0d] %0d cleaned beats checked, %0d errors", cycle, beats_checked, error_count);
        cycle++;
      end
    end
  end

  task automatic close_vectors();
    while (pending.size() != 0) begin
      fail(cycle, $sformatf("EXPECT event %0d (receive cycle %0d) still open at END", pending[0].index,
                            pending[0].receive_cycle));
      void'(pending.pop_front());
    end
    if (apb_done != apb_total)
      fail(cycle, $sformatf("APB queue not empty at END: %0d of %0d operations done", apb_done, apb_total));
    $display("[cycle %0d] END reached", cycle);
  endtask

  // Run the APB operations in file order
  initial begin
    logic [127:0] word;
    logic [31:0] mask;
    logic ready;
    logic error;
    logic [31:0] data;
    int waited;

    wait (started);
    for (int index = 0; index < event_total; index++) begin
      word = events[index];
      if (word[127:120] != EVENT_APB_WRITE && word[127:120] != EVENT_APB_READ)
        continue;

      // Start at the first pclk edge after the operation's core cycle begins
      do
        @(posedge pclk);
      while (core_edges <= cycle_of(index));

      #(APB_DRIVE_DELAY);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_paddr = word[43:32];
      apb_pprot = 3'b000;
      apb_pwrite = (word[127:120] == EVENT_APB_WRITE);
      apb_pwdata = apb_pwrite ? word[31:0] : 32'h0;
      apb_pstrb = apb_pwrite ? word[47:44] : 4'h0;

      @(posedge pclk);
      #(APB_DRIVE_DELAY);
      apb_penable = 1'b1;

      // Sample just before each edge, so that a netlist without delays cannot race the testbench
      waited = 0;
      forever begin
        #(2.0 * PCLK_HALF - APB_DRIVE_DELAY - APB_SAMPLE_LEAD);
        ready = apb_pready;
        error = apb_pslverr;
        data = apb_prdata;
        @(posedge pclk);
        if ($isunknown(ready))
          fail(core_edges - 1, $sformatf("APB event %0d: apb_pready is unknown", index));
        if (ready !== 1'b0)
          break;
        waited++;
        if (waited == APB_WAIT_LIMIT) begin
          fail(core_edges - 1, $sformatf("APB event %0d: apb_pready low for %0d pclk cycles", index, waited));
          break;
        end
        #(APB_DRIVE_DELAY);
      end

      if ($isunknown(error))
        fail(core_edges - 1, $sformatf("APB event %0d: apb_pslverr is unknown", index));
      if (word[127:120] == EVENT_APB_WRITE) begin
        if (error !== word[48])
          fail(core_edges - 1, $sformatf("APBW event %0d address %03h data %08h: expected pslverr %0d, seen %b",
                                         index, word[43:32], word[31:0], word[48], error));
      end else begin
        mask = word[76:45];
        if (((data ^ word[31:0]) & mask) !== 32'h0 || error !== word[44])
          fail(core_edges - 1, $sformatf("APBR event %0d address %03h: expected data %08h mask %08h pslverr %0d, seen data %08h pslverr %b",
                                         index, word[43:32], word[31:0], mask, word[44], data, error));
      end
      apb_done++;
      last_progress = core_edges - 1;

      #(APB_DRIVE_DELAY);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_paddr = idle_state[11:0];
      apb_pwrite = idle_state[12];
      apb_pwdata = idle_state[63:32];
      apb_pstrb = idle_state[19:16];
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
  // It must be low from the first edge of a bank reset until the third edge
  // after the release, and high at every other time. The power-up reset is
  // judged from its release only.
  always @(negedge pclk) begin
    if (started && !finished) begin
      if (presetn === 1'b0 && bank_seen_released && bank_low_edges >= 1 && apb_pready !== 1'b0)
        fail(cycle, $sformatf("apb_pready is %b after pclk edge %0d of the bank reset", apb_pready, bank_low_edges));
      if (presetn === 1'b1 && bank_high_edges < PREADY_EDGES && apb_pready !== 1'b0)
        fail(cycle, $sformatf("apb_pready is %b after pclk edge %0d following the bank reset", apb_pready,
                              bank_high_edges));
      if (presetn === 1'b1 && bank_high_edges >= PREADY_EDGES && apb_pready !== 1'b1)
        fail(cycle, $sformatf("apb_pready is %b with the bank out of reset", apb_pready));
    end
  end

  // Bound the run time
  initial begin
    wait (started);
    #((end_cycle + WATCHDOG_MARGIN_CYCLES) * period_ns);
    conclude($sformatf("watchdog: run passed cycle %0d", end_cycle + WATCHDOG_MARGIN_CYCLES));
  end

endmodule
