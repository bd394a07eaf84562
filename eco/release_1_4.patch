Release 1.4: ID version 2 and the clock gates' test enable on scan_en

--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -1563,9 +1563,10 @@
     status_reads(run, stop + cycles(QUIET_NS))
 
 
-# Test mode opens the tap gates, so taps take a write in every slot and only estimates of zero are known.
-# Antennas 0 and 1 therefore only receive and stay unanchored, antennas 2 and 3 only transmit, and antenna 2
-# receives just its first and second beat at the end.
+# Up to release 1.3.1 test mode opened the tap gates, so taps took a write in every slot and only estimates of
+# zero were known. The run keeps that traffic, so that its vectors serve both releases: antennas 0 and 1 only
+# receive and stay unanchored, antennas 2 and 3 only transmit, and antenna 2 receives just its first and second
+# beat at the end.
 def test_mode(run):
     standard(run)
 
--- a/model/tlc_model.py
+++ b/model/tlc_model.py
@@ -437,7 +437,7 @@
         address &= 0xFFC
         status = self.status
         if address == ID:
-            return 0x544C_0100 | self.length, False
+            return 0x544C_0200 | self.length, False
         if address == THRESHOLD:
             return self.threshold, False
         # REANCHOR is mapped, so a read returns zero without an error
--- a/rtl/tlc_basis.v
+++ b/rtl/tlc_basis.v
@@ -2,7 +2,7 @@
 module tlc_basis (
     input clk,
     input reset,
-    input test_mode,
+    input scan_en,
     input in_valid,
     input [1:0] in_antenna,
     input signed [15:0] in_x1_i,
@@ -37,7 +37,7 @@
         tlc_clock_gate u_stage_gate (
             .clk         (clk),
             .enable      (stage_load[gate] | reset),
-            .test_enable (test_mode),
+            .test_enable (scan_en),
             .gated_clk   (stage_clock[gate])
         );
     end
@@ -375,7 +375,7 @@
         tlc_clock_gate u_coefficient_gate (
             .clk         (clk),
             .enable      (coefficient_write | reset),
-            .test_enable (test_mode),
+            .test_enable (scan_en),
             .gated_clk   (coefficient_clock)
         );
 
--- a/rtl/tlc_cdc_handshake.v
+++ b/rtl/tlc_cdc_handshake.v
@@ -4,7 +4,7 @@
     parameter GATE_SEND = 0,
     parameter GATE_RECEIVE = 0
 ) (
-    input  wire             test_mode,
+    input  wire             scan_en,
 
     input  wire             send_clk,
     input  wire             send_reset,
@@ -56,7 +56,7 @@
             tlc_clock_gate u_held_gate (
                 .clk         (send_clk),
                 .enable      (send_taken | send_reset),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (held_clock)
             );
         end else begin : send_free
@@ -109,7 +109,7 @@
             tlc_clock_gate u_word_gate (
                 .clk         (receive_clk),
                 .enable      (receive_new | receive_reset),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (word_clock)
             );
         end else begin : receive_free
--- a/rtl/tlc_lms_lane.v
+++ b/rtl/tlc_lms_lane.v
@@ -2,7 +2,7 @@
 module tlc_lms_lane (
     input  wire        clk,
     input  wire        reset,
-    input  wire        test_mode,
+    input  wire        scan_en,
     input  wire        step_load,
     input  wire [3:0]  step_mu,
     input  wire [31:0] error,
@@ -44,7 +44,7 @@
     tlc_clock_gate u_step_gate (
         .clk         (clk),
         .enable      (step_load | reset),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (step_clock)
     );
 
--- a/rtl/tlc_mac_lane.v
+++ b/rtl/tlc_mac_lane.v
@@ -2,7 +2,7 @@
 module tlc_mac_lane (
     input  wire        clk,
     input  wire        reset,
-    input  wire        test_mode,
+    input  wire        scan_en,
     input  wire        read_valid,
     input  wire        read_first,
     input  wire [31:0] tap,
@@ -54,7 +54,7 @@
     tlc_clock_gate u_lane_gate (
         .clk         (clk),
         .enable      (read_valid | operand_valid | part_valid | product_valid | reset),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (lane_clock)
     );
 
--- a/rtl/tlc_regfile.v
+++ b/rtl/tlc_regfile.v
@@ -4,7 +4,7 @@
 ) (
     input  wire                       clk,
     input  wire                       reset,
-    input  wire                       test_mode,
+    input  wire                       scan_en,
 
     input  wire [FIR_LENGTH*8-1:0]    lms_select,
     input  wire                       lms_write,
@@ -50,7 +50,7 @@
             tlc_clock_gate u_staged_gate (
                 .clk         (clk),
                 .enable      (staged_write | reset),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (staged_clock)
             );
 
@@ -120,14 +120,14 @@
                 tlc_clock_gate u_tap_gate (
                     .clk         (clk),
                     .enable      (tap_enable | reset),
-                    .test_enable (test_mode),
+                    .test_enable (scan_en),
                     .gated_clk   (tap_clock)
                 );
 
                 tlc_clock_gate u_window_gate (
                     .clk         (clk),
                     .enable      (window_enable | reset),
-                    .test_enable (test_mode),
+                    .test_enable (scan_en),
                     .gated_clk   (window_clock)
                 );
 
--- a/rtl/tlc_rx_path.v
+++ b/rtl/tlc_rx_path.v
@@ -2,7 +2,7 @@
 module tlc_rx_path (
     input  wire         clk,
     input  wire         reset,
-    input  wire         test_mode,
+    input  wire         scan_en,
 
     input  wire [31:0]  rx_tdata,
     input  wire [1:0]   rx_tuser,
@@ -210,14 +210,14 @@
             tlc_clock_gate u_power_gate (
                 .clk         (clk),
                 .enable      (power_write | reset),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (power_clock)
             );
 
             tlc_clock_gate u_estimate_gate (
                 .clk         (clk),
                 .enable      (estimate_write | reset),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (estimate_clock)
             );
 
--- a/rtl/tlc_sequencer.v
+++ b/rtl/tlc_sequencer.v
@@ -4,7 +4,7 @@
 ) (
     input  wire                           clk,
     input  wire                           reset,
-    input  wire                           test_mode,
+    input  wire                           scan_en,
 
     input  wire [83:0]                    config_word,
     input  wire                           config_valid,
@@ -146,7 +146,7 @@
     tlc_clock_gate u_shadow_gate (
         .clk         (clk),
         .enable      (config_valid | reset),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (shadow_clock)
     );
 
@@ -246,7 +246,7 @@
             tlc_clock_gate u_state_gate (
                 .clk         (clk),
                 .enable      (state_write | reset),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (state_clock)
             );
 
--- a/rtl/tlc_sram_256x64.v
+++ b/rtl/tlc_sram_256x64.v
@@ -1,7 +1,7 @@
 // History SRAM, 256 words of 64 bits
 module tlc_sram_256x64 (
     input  wire        clk,
-    input  wire        test_mode,
+    input  wire        scan_en,
     input  wire        enable,
     input  wire        write,
     input  wire [7:0]  address,
@@ -19,7 +19,7 @@
     tlc_clock_gate u_memory_gate (
         .clk         (clk),
         .enable      (enable),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (memory_clock)
     );
 
--- a/rtl/tlc_tx_intake.v
+++ b/rtl/tlc_tx_intake.v
@@ -2,7 +2,7 @@
 module tlc_tx_intake (
     input  wire        clk,
     input  wire        reset,
-    input  wire        test_mode,
+    input  wire        scan_en,
 
     input  wire [63:0] tx_tdata,
     input  wire [1:0]  tx_tuser,
@@ -101,28 +101,28 @@
     tlc_clock_gate u_fetch_gate (
         .clk         (clk),
         .enable      (read_request | reset),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (fetch_clock)
     );
 
     tlc_clock_gate u_locate_gate (
         .clk         (clk),
         .enable      (fetch_valid | reset),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (locate_clock)
     );
 
     tlc_clock_gate u_pick_gate (
         .clk         (clk),
         .enable      (locate_valid | reset),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (pick_clock)
     );
 
     tlc_clock_gate u_basis_gate (
         .clk         (clk),
         .enable      (pick_valid | reset),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (basis_clock)
     );
 
@@ -174,7 +174,7 @@
             tlc_clock_gate u_history_gate (
                 .clk         (clk),
                 .enable      (history_load | reset),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (history_clock)
             );
 
@@ -239,7 +239,7 @@
 
     tlc_sram_256x64 u_history_0 (
         .clk        (clk),
-        .test_mode  (test_mode),
+        .scan_en    (scan_en),
         .enable     (memory_enable[0]),
         .write      (memory_write[0]),
         .address    (memory_address[0]),
@@ -249,7 +249,7 @@
 
     tlc_sram_256x64 u_history_1 (
         .clk        (clk),
-        .test_mode  (test_mode),
+        .scan_en    (scan_en),
         .enable     (memory_enable[1]),
         .write      (memory_write[1]),
         .address    (memory_address[1]),
@@ -259,7 +259,7 @@
 
     tlc_sram_256x64 u_history_2 (
         .clk        (clk),
-        .test_mode  (test_mode),
+        .scan_en    (scan_en),
         .enable     (memory_enable[2]),
         .write      (memory_write[2]),
         .address    (memory_address[2]),
@@ -269,7 +269,7 @@
 
     tlc_sram_256x64 u_history_3 (
         .clk        (clk),
-        .test_mode  (test_mode),
+        .scan_en    (scan_en),
         .enable     (memory_enable[3]),
         .write      (memory_write[3]),
         .address    (memory_address[3]),
--- a/rtl/tlc_version.v
+++ b/rtl/tlc_version.v
@@ -4,10 +4,11 @@
 );
 
     // Tie each bit through its own cell
-    // A later metal-only change can then set the release number by moving
-    // one bit's connection to a spare tie cell of the other kind.
-    TIEHIx1_ASAP7_75t_L u_bit_0 (.H (version[0]));
-    TIELOx1_ASAP7_75t_L u_bit_1 (.L (version[1]));
+    // Release 1.4 sets version 2 in metal alone: the output nets of the
+    // first two cells are swapped, so u_bit_0 ties bit 1 high and u_bit_1
+    // ties bit 0 low.
+    TIEHIx1_ASAP7_75t_L u_bit_0 (.H (version[1]));
+    TIELOx1_ASAP7_75t_L u_bit_1 (.L (version[0]));
     TIELOx1_ASAP7_75t_L u_bit_2 (.L (version[2]));
     TIELOx1_ASAP7_75t_L u_bit_3 (.L (version[3]));
     TIELOx1_ASAP7_75t_L u_bit_4 (.L (version[4]));
--- a/rtl/tuba_tlc.v
+++ b/rtl/tuba_tlc.v
@@ -183,7 +183,7 @@
         .GATE_SEND    (0),
         .GATE_RECEIVE (1)
     ) u_cdc_config (
-        .test_mode     (test_mode),
+        .scan_en       (scan_en),
         .send_clk      (pclk),
         .send_reset    (bank_end_reset),
         .send_request  (config_request),
@@ -201,7 +201,7 @@
         .GATE_SEND    (1),
         .GATE_RECEIVE (0)
     ) u_cdc_status (
-        .test_mode     (test_mode),
+        .scan_en       (scan_en),
         .send_clk      (clk_core),
         .send_reset    (core_end_reset),
         .send_request  (1'b1),
@@ -220,7 +220,7 @@
     tlc_rx_path u_rx_path (
         .clk              (clk_core),
         .reset            (core_reset),
-        .test_mode        (test_mode),
+        .scan_en          (scan_en),
         .rx_tdata         (rx_tdata),
         .rx_tuser         (rx_tuser),
         .rx_tvalid        (rx_tvalid),
@@ -244,7 +244,7 @@
     tlc_tx_intake u_tx_intake (
         .clk            (clk_core),
         .reset          (core_reset),
-        .test_mode      (test_mode),
+        .scan_en        (scan_en),
         .tx_tdata       (tx_tdata),
         .tx_tuser       (tx_tuser),
         .tx_tvalid      (tx_tvalid),
@@ -272,7 +272,7 @@
     tlc_basis u_basis (
         .clk         (clk_core),
         .reset       (core_reset),
-        .test_mode   (test_mode),
+        .scan_en     (scan_en),
         .in_valid    (basis_valid),
         .in_antenna  (basis_antenna),
         .in_x1_i     (basis_word[15:0]),
@@ -295,7 +295,7 @@
     ) u_sequencer (
         .clk                  (clk_core),
         .reset                (core_reset),
-        .test_mode            (test_mode),
+        .scan_en              (scan_en),
         .config_word          (shadow_word),
         .config_valid         (shadow_valid),
         .ready                (ready),
@@ -342,7 +342,7 @@
     ) u_regfile (
         .clk           (clk_core),
         .reset         (core_reset),
-        .test_mode     (test_mode),
+        .scan_en       (scan_en),
         .lms_select    (lms_select),
         .lms_write     (lms_write),
         .lms_clear     (lms_clear),
@@ -366,7 +366,7 @@
             tlc_mac_lane u_mac_lane (
                 .clk        (clk_core),
                 .reset      (core_reset),
-                .test_mode  (test_mode),
+                .scan_en    (scan_en),
                 .read_valid (mac_valid),
                 .read_first (mac_first),
                 .tap        (mac_tap[32*lane +: 32]),
@@ -378,7 +378,7 @@
             tlc_lms_lane u_lms_lane (
                 .clk       (clk_core),
                 .reset     (core_reset),
-                .test_mode (test_mode),
+                .scan_en   (scan_en),
                 .step_load (step_load),
                 .step_mu   (step_mu),
                 .error     (error),
--- a/tb/tuba_tlc_tb.sv
+++ b/tb/tuba_tlc_tb.sv
@@ -224,9 +224,9 @@
     int end_count;
     logic [7:0] kind;
 
-    // Each clk_core period has vectors of its own: 1.0 ns in tests/cases, others in tests/cases/clk_core_<ps>ps.
+    // Each clk_core period has vectors of its own: 1.0 ns in build/eco14/tests/cases, others in its clk_core_<ps>ps.
     period_ps = $rtoi(period_ns * 1000.0 + 0.5);
-    path = (period_ps == 1000) ? "tests/cases/" : $sformatf("tests/cases/clk_core_%0dps/", period_ps);
+    path = (period_ps == 1000) ? "build/eco14/tests/cases/" : $sformatf("build/eco14/tests/cases/clk_core_%0dps/", period_ps);
     path = {path, test_name, ".hex"};
     file = 0;
     if (period_ns * 1000.0 - period_ps < 1.0e-6 && period_ps - period_ns * 1000.0 < 1.0e-6)
--- a/tb/tuba_tlc_test_mode_tb.sv
+++ b/tb/tuba_tlc_test_mode_tb.sv
@@ -14,7 +14,9 @@
 
   // Antenna settings
   localparam logic [31:0] ANT_CFG_RESET = 32'h0000_8800;
+  localparam logic [31:0] ANT_CFG_FREEZE_TAPS = 32'h0001_0000;
   localparam int DELAY [0:3] = '{3, 6, 9, 12};
+  localparam int FROZEN_ANTENNA = 1;
 
   // Traffic plan in rounds of 16 cycles
   localparam int LEAD_ROUNDS = 4;
@@ -140,12 +142,14 @@
     logic [1:0] antenna;
     logic [31:0] data;
     bit data_known;
+    bit frozen;
     string kind;
   } expected_beat_t;
   expected_beat_t expected [$];
   int beats_sent = 0;
   int beats_checked = 0;
   int data_checked = 0;
+  int frozen_checked = 0;
 
   task automatic report_error(string text);
     error_count++;
@@ -159,8 +163,8 @@
     if (finished)
       return;
     finished = 1'b1;
-    $display("[cycle %0d] run %s done: %0d of %0d cleaned beats checked, %0d of them with data, %0d errors",
-             cycle, test_name, beats_checked, beats_sent, data_checked, error_count);
+    $display("[cycle %0d] run %s done: %0d of %0d cleaned beats checked, %0d of them with data, %0d of the frozen antenna, %0d errors",
+             cycle, test_name, beats_checked, beats_sent, data_checked, frozen_checked, error_count);
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -171,6 +175,10 @@
     $finish;
   endtask
 
+  function automatic logic [31:0] antenna_setting(int antenna);
+    return ANT_CFG_RESET | 32'(DELAY[antenna]) | (antenna == FROZEN_ANTENNA ? ANT_CFG_FREEZE_TAPS : 32'h0);
+  endfunction
+
   function automatic logic [63:0] next_noise(logic [63:0] value);
     value = value ^ (value << 13);
     value = value ^ (value >> 7);
@@ -250,6 +258,13 @@
     after_drop[antenna] = 1'b0;
     previous_first[antenna] = first;
 
+    // Expect zero estimates on the frozen antenna
+    // Its taps are frozen from the first set after the core reset, so they
+    // stay zero unless a tap write gets past the closed gate.
+    entry.frozen = (antenna == FROZEN_ANTENNA);
+    if (entry.frozen)
+      zero_estimate = 1'b1;
+
     // A zero estimate leaves the sample as it came, because sat(r - 0) is r
     entry.due_cycle = cycle + 2;
     entry.receive_cycle = cycle;
@@ -321,9 +336,12 @@
                                  entry.kind, entry.receive_cycle, clean_tuser, entry.antenna));
         if (entry.data_known) begin
           data_checked++;
+          if (entry.frozen)
+            frozen_checked++;
           if (clean_tdata !== entry.data)
-            report_error($sformatf("%s beat of antenna %0d from cycle %0d: cleaned data %08h, expected %08h",
-                                   entry.kind, entry.antenna, entry.receive_cycle, clean_tdata, entry.data));
+            report_error($sformatf("%s beat of %s %0d from cycle %0d: cleaned data %08h, expected %08h",
+                                   entry.kind, entry.frozen ? "frozen antenna" : "antenna", entry.antenna,
+                                   entry.receive_cycle, clean_tdata, entry.data));
         end
       end
     end
@@ -534,8 +552,8 @@
 
     // Check the identity and wait for the core to become ready
     apb_read(ADDRESS_ID, data);
-    if (data[31:8] !== 24'h544C_01 || !(data[7:0] inside {8'd4, 8'd6, 8'd8}))
-      report_error($sformatf("ID reads %08h", data));
+    if (data[31:8] !== 24'h544C_02 || !(data[7:0] inside {8'd4, 8'd6, 8'd8}))
+      report_error($sformatf("ID reads %08h, expected 544c02 and a length of 4, 6 or 8", data));
     for (int poll = 0; poll < READY_POLLS; poll++) begin
       apb_read(ADDRESS_STATE, data);
       if (data[9] === 1'b1)
@@ -546,17 +564,17 @@
     $display("[cycle %0d] core ready", cycle);
     apb_expect(ADDRESS_FLAGS, 32'hFFFF_FFFF, 32'h0, "FLAGS before traffic");
 
-    // Give each antenna its own delay
+    // Give each antenna its own delay and freeze the taps of one
     for (int antenna = 0; antenna < 4; antenna++)
-      apb_write(ADDRESS_ANT_CFG + 12'(4 * antenna), ANT_CFG_RESET | 32'(DELAY[antenna]));
+      apb_write(ADDRESS_ANT_CFG + 12'(4 * antenna), antenna_setting(antenna));
     for (int antenna = 0; antenna < 4; antenna++)
-      apb_expect(ADDRESS_ANT_CFG + 12'(4 * antenna), 32'hFFFF_FFFF, ANT_CFG_RESET | 32'(DELAY[antenna]),
+      apb_expect(ADDRESS_ANT_CFG + 12'(4 * antenna), 32'hFFFF_FFFF, antenna_setting(antenna),
                  $sformatf("ANT_CFG[%0d]", antenna));
     settle_config(config_set);
     for (int antenna = 0; antenna < 4; antenna++)
       set_waiting[antenna] = 1'b1;
-    $display("[cycle %0d] set %0d with delays %0d, %0d, %0d and %0d in the core",
-             cycle, config_set, DELAY[0], DELAY[1], DELAY[2], DELAY[3]);
+    $display("[cycle %0d] set %0d with delays %0d, %0d, %0d and %0d and the taps of antenna %0d frozen in the core",
+             cycle, config_set, DELAY[0], DELAY[1], DELAY[2], DELAY[3], FROZEN_ANTENNA);
 
     // Anchor every antenna and run them
     // The transmit streams lead by a few rounds, so each antenna anchors at its first receive beat.
@@ -583,6 +601,8 @@
     apb_write(ADDRESS_FLAGS, 32'h0000_1FFF);
     apb_expect(ADDRESS_FLAGS, 32'hFFFF_FFFF, 32'h0, "FLAGS after the clear");
 
+    if (frozen_checked == 0)
+      report_error($sformatf("no cleaned beat of the frozen antenna %0d was checked", FROZEN_ANTENNA));
     finish_run();
   end
 
