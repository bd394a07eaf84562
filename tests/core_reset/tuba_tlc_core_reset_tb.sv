// Tuba-TLC core reset status testbench
`timescale 1ns/100fs

module tuba_tlc_core_reset_tb;

  // Registers and fields
  localparam logic [11:0] THRESHOLD = 12'h008;
  localparam logic [11:0] ANT_CFG = 12'h010;
  localparam logic [11:0] FLAGS = 12'h020;
  localparam logic [11:0] ALARM = 12'h024;
  localparam logic [11:0] STATE = 12'h028;
  localparam int READY_BIT = 9;
  localparam int ANCHORED_0_BIT = 10;
  localparam int ALARM_EN_BIT = 18;
  localparam int NOT_READY_BIT = 12;
  localparam logic [3:0] ALL_ANCHORED = 4'hF;

  // Antenna settings
  localparam int DELAYS [4] = '{2, 5, 9, 17};
  localparam int MU = 2;
  localparam int MU_C = 3;

  // Core resets
  localparam int RESET_COUNT = 20;
  localparam real RESET_SHORTEST_NS = 22.0;
  localparam real RESET_LONGEST_NS = 199.0;
  localparam real POWER_UP_NS = 30.0;
  localparam int FIRST_COPY_EDGE = 23;

  // Streams
  localparam int FRAME = 16;
  localparam int RESTART_SLOT = 14;
  localparam int TRAFFIC_CYCLES = 800;
  localparam int QUIET_CYCLES = 150;
  localparam int POLL_EDGES = 10;

  // Limits and timing
  localparam int READY_READ_LIMIT = 200;
  localparam int ANCHOR_POLL_LIMIT = 50;
  localparam int APB_WAIT_LIMIT = 100;
  localparam int ALARM_EDGE_LIMIT = 40;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam real WATCHDOG_NS = 200000.0;
  localparam real PCLK_HALF = 5.0;
  localparam real PCLK_FIRST_RISE = 5.25;
  localparam real APB_DRIVE_DELAY = 0.1;
  localparam real APB_SAMPLE_LEAD = 0.1;
  localparam real PIN_CLEARANCE = 0.2;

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
  real period_ns = 1.0;
  int seed = 1;
  string run_case = "reset";
  bit alarm_case = 0;
  string run_name;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // Run state
  bit started = 0;
  bit finished = 0;
  int cycle = 0;
  int core_edges = 0;
  int error_count = 0;
  int round = 0;

  // Core reset pin
  int reset_request = 0;
  int reset_left = 0;
  bit core_released_once = 0;
  real fall_time = 0.0;
  real rise_time = 0.0;
  int fall_cycle = 0;
  int rise_cycle = 0;
  int rise_edges = 0;

  // Streams and expected cleaned beats
  bit streaming = 0;
  int stream_cycle = 0;
  typedef struct {
    int due;
    int receive_cycle;
    logic [1:0] antenna;
  } pending_beat_t;
  pending_beat_t pending [$];
  int receive_beats = 0;
  int cleaned_beats = 0;
  int missed_beats = 0;

  // Alarm stamps
  int stamps = 0;
  int stamp_edges_least = 0;
  int stamp_edges_most = 0;

  task automatic fail(string text);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("ERROR [%0.3f ns, round %0d] %s", $realtime, round, text);
    else if (error_count == ERROR_PRINT_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endtask

  task automatic conclude(string reason);
    if (finished)
      return;
    if (reason != "")
      fail(reason);
    finished = 1'b1;
    if (alarm_case)
      $display("[%0.3f ns] %0d alarm stamps, alarm up at pclk edge %0d to %0d after the streams restart",
               $realtime, stamps, stamp_edges_least, stamp_edges_most);
    $display("[%0.3f ns] run %s done: %0d core resets, %0d receive beats, %0d cleaned, %0d missed, %0d errors",
             $realtime, run_name, round, receive_beats, cleaned_beats, missed_beats, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      // Print the verdict first, because a simulator may stop at $error.
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", run_name, error_count);
    end
    $finish;
  endtask

  // Step the random state
  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [15:0] sample_value(int limit);
    return 16'(int'(next_random() % (2 * limit + 1)) - limit);
  endfunction

  // A reset pin that changes next to a pclk edge would race that edge.
  function automatic bit clear_of_pclk();
    real phase;
    phase = $realtime - PCLK_FIRST_RISE;
    phase = phase - 2.0 * PCLK_HALF * $floor(phase / (2.0 * PCLK_HALF));
    return phase > PIN_CLEARANCE && phase < 2.0 * PCLK_HALF - PIN_CLEARANCE;
  endfunction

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

  // Check the cleaned stream
  task automatic check_outputs();
    pending_beat_t entry;

    if (core_released_once && $isunknown(clean_tvalid))
      fail("clean_tvalid is unknown");
    while (pending.size() != 0 && pending[0].due < cycle) begin
      entry = pending.pop_front();
      missed_beats++;
      fail($sformatf("receive beat of antenna %0d at cycle %0d gave no cleaned beat", entry.antenna,
                     entry.receive_cycle));
    end
    if (clean_tvalid === 1'b1) begin
      if (pending.size() == 0 || pending[0].due != cycle) begin
        fail($sformatf("cleaned beat of antenna %0d at cycle %0d has no receive beat", clean_tuser, cycle));
      end else begin
        entry = pending.pop_front();
        cleaned_beats++;
        if (clean_tuser !== entry.antenna || $isunknown(clean_tdata))
          fail($sformatf("cleaned beat of the antenna %0d receive beat at cycle %0d is antenna %b data %h",
                         entry.antenna, entry.receive_cycle, clean_tuser, clean_tdata));
      end
    end
  endtask

  // Drive the core reset pin
  task automatic drive_reset();
    if (rst_core_n === 1'b1 && reset_request > 0 && clear_of_pclk()) begin
      rst_core_n = 1'b0;
      reset_left = reset_request;
      reset_request = 0;
      fall_time = $realtime;
      fall_cycle = cycle;
    end else if (rst_core_n === 1'b0) begin
      if (reset_left > 0)
        reset_left--;
      if (reset_left == 0 && clear_of_pclk()) begin
        rst_core_n = 1'b1;
        rise_time = $realtime;
        rise_cycle = cycle;
        rise_edges = core_edges;
        core_released_once = 1'b1;
      end
    end
  endtask

  // Drive one clk_core cycle of both streams
  // Each antenna transmits two cycles before it receives, so it anchors at its first receive beat.
  task automatic drive_streams();
    int slot;
    pending_beat_t entry;

    tx_tvalid = 1'b0;
    rx_tvalid = 1'b0;
    tx_tdata = next_random();
    tx_tuser = tx_tdata[5:4];
    rx_tdata = tx_tdata[63:32];
    rx_tuser = tx_tdata[9:8];
    if (!streaming)
      return;

    slot = stream_cycle % FRAME;
    if (slot % 4 == 2) begin
      tx_tvalid = 1'b1;
      tx_tuser = 2'(((slot + 2) % FRAME) / 4);
      for (int part = 0; part < 4; part++)
        tx_tdata[16 * part +: 16] = sample_value(12000);
    end
    if (slot % 4 == 0) begin
      rx_tvalid = 1'b1;
      rx_tuser = 2'(slot / 4);
      for (int part = 0; part < 2; part++)
        rx_tdata[16 * part +: 16] = sample_value(2000);
      // Keep the in-phase sample at 64 or more, so every anchor beat gives residual power above zero.
      if (alarm_case)
        rx_tdata[15:0] = 16'(64 + next_random() % 1937);
      entry.due = cycle + 2;
      entry.receive_cycle = cycle;
      entry.antenna = rx_tuser;
      pending.push_back(entry);
      receive_beats++;
    end
    stream_cycle++;
  endtask

  // Skip the clock's first assignment, which some simulators take as a falling edge
  always @(negedge clk_core) begin
    if (started && !finished && $realtime > 0.0) begin
      check_outputs();
      drive_reset();
      drive_streams();
      cycle++;
    end
  end

  // APB transfer, begun at a pclk edge and ended at its completing edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] data);
    logic ready;
    logic error;
    int waited;

    #(APB_DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? value : 32'h0;
    apb_pstrb = write ? 4'hF : 4'h0;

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
      if (ready === 1'b1)
        break;
      waited++;
      if (waited == APB_WAIT_LIMIT) begin
        fail($sformatf("apb_pready low for %0d pclk cycles at address %03h", waited, address));
        break;
      end
      #(APB_DRIVE_DELAY);
    end
    if (error !== 1'b0)
      fail($sformatf("apb_pslverr is %b at address %03h", error, address));
  endtask

  task automatic apb_idle();
    #(APB_DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    @(posedge pclk);
    apb_transfer(1'b1, address, value, ignored);
    apb_idle();
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    apb_transfer(1'b0, address, 32'h0, data);
    apb_idle();
  endtask

  // Run the streams until STATE shows READY and every antenna anchored
  task automatic run_traffic();
    logic [31:0] state;
    int start;
    int polls;

    start = cycle;
    if (!streaming) begin
      stream_cycle = RESTART_SLOT;
      streaming = 1'b1;
    end
    polls = 0;
    do begin
      repeat (POLL_EDGES) @(posedge pclk);
      apb_read(STATE, state);
      polls++;
      if (state[READY_BIT] !== 1'b1)
        fail($sformatf("STATE reads %08h with the streams running: READY is not 1", state));
    end while ((state[13:10] !== ALL_ANCHORED || cycle - start < TRAFFIC_CYCLES) && polls < ANCHOR_POLL_LIMIT);
    if (state[13:10] !== ALL_ANCHORED)
      fail($sformatf("STATE reads %08h after %0d cycles of traffic: ANCHORED is not f", state, cycle - start));
    streaming = 1'b0;
  endtask

  // Start the streams and read STATE right after the alarm rises
  // The alarm rises at the edge at which the bank takes the first status set with residual power of
  // antenna 0, which its anchor beat gives. The read takes its data at the next edge, so it must show
  // READY and ANCHORED[0] from that set.
  task automatic stamp_status_set();
    logic [31:0] state;
    int edges;

    apb_write(ALARM, 32'h0000_000F);
    if (alarm !== 1'b0)
      fail($sformatf("alarm is %b after the causes were cleared, with no receive beat since the reset", alarm));

    stream_cycle = RESTART_SLOT;
    streaming = 1'b1;
    edges = 0;
    do begin
      @(posedge pclk);
      #(APB_DRIVE_DELAY / 2.0);
      edges++;
    end while (alarm !== 1'b1 && edges < ALARM_EDGE_LIMIT);
    if (alarm !== 1'b1) begin
      fail($sformatf("alarm stayed low for %0d pclk edges after the streams restarted", edges));
      return;
    end

    // The setup phase starts in the cycle after the alarm edge
    apb_transfer(1'b0, STATE, 32'h0, state);
    apb_idle();
    if (state[READY_BIT] !== 1'b1 || state[ANCHORED_0_BIT] !== 1'b1)
      fail($sformatf("STATE read at the pclk edge after the alarm rose reads %08h: READY %b ANCHORED[0] %b, both must be 1",
                     state, state[READY_BIT], state[ANCHORED_0_BIT]));
    stamps++;
    if (stamps == 1 || edges < stamp_edges_least)
      stamp_edges_least = edges;
    if (edges > stamp_edges_most)
      stamp_edges_most = edges;
    $display("[%0.3f ns] alarm up at pclk edge %0d after the streams restarted, STATE %08h at the next edge",
             $realtime, edges, state);
  endtask

  // Let the status settle, then check that no beat was dropped
  task automatic check_flags();
    logic [31:0] flags;

    repeat (QUIET_CYCLES) @(negedge clk_core);
    apb_read(FLAGS, flags);
    if (flags[NOT_READY_BIT] !== 1'b0 || flags[11:4] !== 8'h00) begin
      fail($sformatf("FLAGS reads %08h after the traffic: NOT_READY %b, TX_DROP %h, RX_DROP %h", flags,
                     flags[NOT_READY_BIT], flags[11:8], flags[7:4]));
      apb_write(FLAGS, 32'h0000_1FFF);
    end else if (flags !== 32'h0) begin
      fail($sformatf("FLAGS reads %08h after the traffic: HISTORY_MISS %h", flags, flags[3:0]));
      apb_write(FLAGS, 32'h0000_1FFF);
    end
    $display("[%0.3f ns] FLAGS %08h after the traffic, %0d receive beats, %0d cleaned, %0d missed, %0d errors",
             $realtime, flags, receive_beats, cleaned_beats, missed_beats, error_count);
  endtask

  // Pick the length of a core reset
  // The first two take the shortest and the longest length, the rest lie between. The longest stays
  // a nanosecond short of 200 ns, because a release next to a pclk edge waits one cycle more.
  function automatic int reset_cycles(int number);
    real length_ns;
    int shortest;
    int longest;
    int chosen;

    shortest = $rtoi($ceil(RESET_SHORTEST_NS / period_ns - 1.0e-9));
    longest = $rtoi($floor(RESET_LONGEST_NS / period_ns));
    if (number == 1)
      length_ns = RESET_SHORTEST_NS;
    else if (number == 2)
      length_ns = RESET_LONGEST_NS;
    else
      length_ns = RESET_SHORTEST_NS + (RESET_LONGEST_NS - RESET_SHORTEST_NS) * real'(next_random() % 1000) / 999.0;
    chosen = $rtoi($ceil(length_ns / period_ns - 1.0e-9));
    if (chosen < shortest)
      chosen = shortest;
    if (chosen > longest)
      chosen = longest;
    return chosen;
  endfunction

  // One core reset with the streams stopped
  // STATE is read back to back from the first pclk edge after the fall until READY reads 1.
  task automatic core_reset_round();
    logic [31:0] state;
    int reads_inside;
    int reads_after;
    int edge_number;
    bit ready_seen;

    reset_request = reset_cycles(round);
    wait (rst_core_n === 1'b0);
    @(posedge pclk);
    reads_inside = 0;
    reads_after = 0;
    ready_seen = 1'b0;
    while (!ready_seen && reads_inside + reads_after < READY_READ_LIMIT) begin
      if (rst_core_n === 1'b0) begin
        apb_transfer(1'b0, STATE, 32'h0, state);
        reads_inside++;
        if (state[READY_BIT] !== 1'b0 || state[13:10] !== 4'h0)
          fail($sformatf("STATE read %0d inside the core reset reads %08h: READY %b ANCHORED %h, both must be 0",
                         reads_inside, state, state[READY_BIT], state[13:10]));
      end else begin
        apb_transfer(1'b0, STATE, 32'h0, state);
        reads_after++;
        edge_number = core_edges - rise_edges;
        if (state[13:10] !== 4'h0)
          fail($sformatf("STATE read %0d after the rise reads %08h: ANCHORED %h with no beat since the reset",
                         reads_after, state, state[13:10]));
        if (reads_after == 1 && state[READY_BIT] !== 1'b0)
          fail($sformatf("STATE read 1 after the rise reads %08h: READY %b, must be 0", state, state[READY_BIT]));
        if (state[READY_BIT] === 1'b1 && edge_number < FIRST_COPY_EDGE)
          fail($sformatf("STATE read %0d after the rise reads READY 1 at clk_core edge %0d, before the core can copy a set",
                         reads_after, edge_number));
        ready_seen = (state[READY_BIT] === 1'b1);
      end
    end
    apb_idle();
    if (!ready_seen) begin
      conclude($sformatf("READY did not read 1 in %0d STATE reads after the rise", reads_after));
      return;
    end

    $display("[%0.3f ns] core reset %0d of %0d: rst_core_n low for %0d cycles (%0.3f ns), %0d STATE reads inside it, READY 1 at read %0d after the rise (clk_core edge %0d after it)",
             $realtime, round, RESET_COUNT, rise_cycle - fall_cycle, rise_time - fall_time, reads_inside, reads_after,
             edge_number);
    if (alarm_case)
      stamp_status_set();
    run_traffic();
    check_flags();
  endtask

  // Run the core resets
  initial begin
    logic [31:0] state;
    int reads;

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
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", run_case));
    alarm_case = (run_case == "alarm");
    run_name = alarm_case ? $sformatf("seed=%0d case=alarm", seed) : $sformatf("seed=%0d", seed);
    random_state ^= 64'(seed) * 64'hD6E8_FEB8_6659_FD93;
    void'(next_random());
    reset_left = $rtoi($ceil(POWER_UP_NS / period_ns));
    $display("[0.000 ns] run %s: %0d core resets at a clk_core period of %0.3f ns", run_name, RESET_COUNT, period_ns);
    if (run_case != "reset" && !alarm_case)
      conclude($sformatf("unknown case %s", run_case));
    started = 1'b1;

    // Release the bank reset
    repeat (3) @(posedge pclk);
    #(APB_DRIVE_DELAY);
    presetn = 1'b1;
    wait (rst_core_n === 1'b1);

    // Wait for READY, then configure the antennas
    reads = 0;
    do begin
      apb_read(STATE, state);
      reads++;
    end while (state[READY_BIT] !== 1'b1 && reads < READY_READ_LIMIT);
    if (state[READY_BIT] !== 1'b1)
      conclude("READY did not read 1 after the power-up resets");
    for (int antenna = 0; antenna < 4; antenna++)
      apb_write(ANT_CFG + 12'(4 * antenna),
                32'(DELAYS[antenna] | MU << 8 | MU_C << 12) | 32'(alarm_case && antenna == 0) << ALARM_EN_BIT);
    if (alarm_case)
      apb_write(THRESHOLD, 32'h0);
    $display("[%0.3f ns] bank ready after %0d STATE reads, antennas configured", $realtime, reads);
    if (alarm_case)
      stamp_status_set();
    run_traffic();
    check_flags();

    for (round = 1; round <= RESET_COUNT && !finished; round++)
      core_reset_round();
    round = RESET_COUNT;
    conclude("");
  end

  // Bound the run time
  initial begin
    #(WATCHDOG_NS);
    conclude($sformatf("watchdog: run passed %0.0f ns", WATCHDOG_NS));
  end

endmodule
