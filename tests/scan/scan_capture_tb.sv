// Scan capture testbench
`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 5.0;
  localparam int MISMATCH_PRINT_LIMIT = 5;

  // Design ports
  logic clk;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  wire [31:0] clean_tdata;
  wire [1:0] clean_tuser;
  wire clean_tvalid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire alarm;

  tuba_tlc dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .pclk(clk),
    .presetn(1'b1),
    .tx_tdata(64'd0),
    .tx_tuser(2'd0),
    .tx_tvalid(1'b0),
    .rx_tdata(32'd0),
    .rx_tuser(2'd0),
    .rx_tvalid(1'b0),
    .clean_tdata(clean_tdata),
    .clean_tuser(clean_tuser),
    .clean_tvalid(clean_tvalid),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_pprot(3'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .alarm(alarm),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Gate and flop pins, generated with the plan
  capture_probes probes ();

  // Plan
  int longest;
  int gates;
  int flops;
  int length [CHAINS];
  string stream [CHAINS];
  string gate_name [];
  int gate_flops [];
  int flop_gate [];
  int flop_chain [];
  int flop_cycle [];
  logic flop_loaded [];
  logic flop_out [];
  string flop_name [];

  // Count the gated clock's edges in the capture cycle
  logic capturing;
  int pulses [];

  always @(posedge clk) begin
    #(HALF_PERIOD / 2);
    if (capturing)
      for (int gate = 0; gate < gates; gate++)
        if (probes.gated_clock[gate] === 1'b1)
          pulses[gate]++;
  end

  initial begin
    string path;
    int file;
    int index;
    int chain;
    int count;
    int load_errors;
    int unload_errors;
    int failed;
    int passed;
    int sensitive [];
    logic enable_low [];
    int held [];
    int changed [];
    logic expected;
    logic state;

    // Read the plan
    if (!$value$plusargs("plan=%s", path))
      $fatal(1, "capture: no +plan=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "capture: cannot open %s", path);
    if ($fscanf(file, "%d %d %d %d", count, longest, gates, flops) != 4 || count != CHAINS)
      $fatal(1, "capture: %s does not begin with %0d chains", path, CHAINS);
    if (gates < 1 || flops != $bits(probes.data) || gates != $bits(probes.enable))
      $fatal(1, "capture: %s names %0d gates and %0d flops, which the probes do not match", path, gates, flops);
    for (int line = 0; line < CHAINS; line++)
      if ($fscanf(file, "%d %d %s", index, length[line], stream[line]) != 3 || index != line
          || stream[line].len() != longest)
        $fatal(1, "capture: %s has no stream for chain %0d", path, line);
    gate_name = new[gates];
    gate_flops = new[gates];
    pulses = new[gates];
    sensitive = new[gates];
    held = new[gates];
    changed = new[gates];
    enable_low = new[gates];
    for (int gate = 0; gate < gates; gate++)
      if ($fscanf(file, "%s %d", gate_name[gate], gate_flops[gate]) != 2)
        $fatal(1, "capture: %s has no line for gate %0d", path, gate);
    flop_gate = new[flops];
    flop_chain = new[flops];
    flop_cycle = new[flops];
    flop_loaded = new[flops];
    flop_out = new[flops];
    flop_name = new[flops];
    for (int flop = 0; flop < flops; flop++) begin
      int loaded;
      int out;
      if ($fscanf(file, "%d %d %d %d %d %d %s", index, flop_gate[flop], flop_chain[flop], flop_cycle[flop], loaded, out,
                  flop_name[flop]) != 7 || index != flop || flop_chain[flop] >= CHAINS)
        $fatal(1, "capture: %s has no line for flop %0d", path, flop);
      if (flop_cycle[flop] >= length[flop_chain[flop]])
        $fatal(1, "capture: %s unloads %s after the end of chain %0d", path, flop_name[flop], flop_chain[flop]);
      flop_loaded[flop] = loaded[0];
      flop_out[flop] = out[0];
    end
    $fclose(file);
    $display("capture: %0d gates, %0d flops checked, %0d cycles to load and to unload", gates, flops, longest);

    // Load with scan_en high
    clk = 1'b0;
    capturing = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle] == "1";
      #HALF_PERIOD clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;
    end
    scan_in = '0;
    load_errors = 0;
    for (int flop = 0; flop < flops; flop++) begin
      state = ~probes.state_n[flop];
      if (state !== flop_loaded[flop]) begin
        load_errors++;
        if (load_errors <= MISMATCH_PRINT_LIMIT)
          $display("capture: load: %s holds %b, loaded %b", flop_name[flop], state, flop_loaded[flop]);
      end
    end
    $display("capture: loaded in %0d cycles, %0d of %0d flops hold another value", longest, load_errors, flops);

    // Drop scan_en while the clock is low, so every gate's latch takes its
    // functional enable before the capture edge
    scan_en = 1'b0;
    #(HALF_PERIOD / 2);
    for (int gate = 0; gate < gates; gate++) begin
      enable_low[gate] = probes.enable[gate] === 1'b0;
      if (!enable_low[gate])
        $display("capture: gate %s: enable %b before the capture edge, not 0", gate_name[gate], probes.enable[gate]);
    end
    for (int flop = 0; flop < flops; flop++)
      if (probes.data[flop] !== flop_loaded[flop])
        sensitive[flop_gate[flop]]++;

    // Capture with scan_en low
    capturing = 1'b1;
    #(HALF_PERIOD / 2) clk = 1'b1;
    #HALF_PERIOD clk = 1'b0;
    capturing = 1'b0;
    scan_en = 1'b1;
    $display("capture: one capture clock with scan_en low");

    // Unload, checking each bit before its shift edge
    unload_errors = 0;
    for (int cycle = 0; cycle < longest; cycle++) begin
      #HALF_PERIOD;
      for (int flop = 0; flop < flops; flop++) begin
        if (flop_cycle[flop] != cycle)
          continue;
        expected = flop_out[flop];
        if (scan_out[flop_chain[flop]] === expected) begin
          held[flop_gate[flop]]++;
        end else begin
          changed[flop_gate[flop]]++;
          unload_errors++;
          if (unload_errors <= MISMATCH_PRINT_LIMIT)
            $display("capture: unload: chain %0d cycle %0d %s: scan_out %b, expected %b", flop_chain[flop], cycle,
                     flop_name[flop], scan_out[flop_chain[flop]], expected);
        end
      end
      clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;
    end
    $display("capture: unloaded in %0d cycles, %0d of %0d flops changed", longest, unload_errors, flops);

    // Report each gate
    // A gate whose flops all see their own value on D cannot show whether
    // it opened, so it fails as undecided.
    failed = 0;
    passed = 0;
    for (int gate = 0; gate < gates; gate++) begin
      string verdict;
      if (load_errors != 0)
        verdict = "FAIL (not loaded as planned)";
      else if (!enable_low[gate])
        verdict = "FAIL (enable not low)";
      else if (held[gate] + changed[gate] != gate_flops[gate])
        verdict = "FAIL (flops not unloaded)";
      else if (changed[gate] != 0)
        verdict = "FAIL (changed in capture)";
      else if (sensitive[gate] == 0)
        verdict = "FAIL (undecided, no flop sees another value on D)";
      else
        verdict = "pass";
      $display("capture: gate %s flops %0d other value on D %0d clock pulses %0d held %0d changed %0d: %s",
               gate_name[gate], gate_flops[gate], sensitive[gate], pulses[gate], held[gate], changed[gate], verdict);
      if (verdict == "pass")
        passed++;
      else
        failed++;
    end
    $display("scan capture: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "scan capture FAILED");
    $finish;
  end

endmodule
