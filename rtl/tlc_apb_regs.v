// APB register bank
module tlc_apb_regs #(
    parameter FIR_LENGTH = 6
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         core_reset,

    // verilator lint_off UNUSEDSIGNAL
    input  wire [11:0]  paddr,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [31:0]  pwdata,
    input  wire [3:0]   pstrb,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [2:0]   pprot,
    // verilator lint_on UNUSEDSIGNAL
    output reg  [31:0]  prdata,
    output reg          pready,
    output reg          pslverr,

    output reg          alarm,

    output wire         config_request,
    output wire [83:0]  config_word,
    input  wire         config_idle,
    input  wire         config_taken,

    input  wire [241:0] status_word,
    input  wire         status_valid
);

    localparam [15:0] ID_NAME = 16'h544C;
    localparam [7:0]  ID_LENGTH = FIR_LENGTH;
    localparam [17:0] CONFIG_RESET = 18'h0_8800;

    reg  [31:0]  threshold;
    reg  [71:0]  antenna_config;
    reg  [3:0]   alarm_enable;
    reg  [3:0]   reanchor_request;
    reg  [12:0]  flags;
    reg  [3:0]   alarm_cause;
    reg  [7:0]   set_sent;
    wire [7:0]   set_next;
    reg          set_pending;

    reg  [127:0] residual_power;
    reg  [95:0]  applied_point;
    reg  [3:0]   anchored;
    reg          core_ready;

    reg  [31:0]  read_value;
    wire [7:0]   version;
    wire [3:0]   cause_set;
    wire [3:0]   cause_next;

    tlc_version u_version (
        .version (version)
    );

    // Decode the word address
    wire [9:0]  register_address = paddr[11:2];
    wire [1:0]  antenna = register_address[1:0];

    wire select_id = (register_address == 10'h000);
    wire select_threshold = (register_address == 10'h002);
    wire select_reanchor = (register_address == 10'h003);
    wire select_config = (register_address[9:2] == 8'h01);
    wire select_flags = (register_address == 10'h008);
    wire select_alarm = (register_address == 10'h009);
    wire select_state = (register_address == 10'h00A);
    wire select_residual = (register_address[9:2] == 8'h03);
    wire select_applied = (register_address[9:2] == 8'h04);

    wire read_only = select_id | select_state | select_residual | select_applied;
    wire writable = select_threshold | select_reanchor | select_config | select_flags | select_alarm;
    wire access_error = ~(read_only | writable) | (pwrite & read_only);

    // Qualify the write
    wire write_access = psel & penable & pready & pwrite & writable;
    wire [31:0] byte_mask = {{8{pstrb[3]}}, {8{pstrb[2]}}, {8{pstrb[1]}}, {8{pstrb[0]}}};
    wire [31:0] write_bits = pwdata & byte_mask;

    wire [3:0] reanchor_hit = (write_access & select_reanchor) ? write_bits[3:0] : 4'd0;
    wire config_write = write_access & select_config;
    wire [12:0] flag_clear = (write_access & select_flags) ? write_bits[12:0] : 13'd0;
    wire [3:0] cause_clear = (write_access & select_alarm) ? write_bits[3:0] : 4'd0;

    // Select the read data
    always @(*) begin
        case (register_address)
            10'h000:
                read_value = {ID_NAME, version, ID_LENGTH};
            10'h002:
                read_value = threshold;
            10'h004, 10'h005, 10'h006, 10'h007:
                read_value = {13'd0, alarm_enable[antenna], antenna_config[18*antenna +: 18]};
            10'h008:
                read_value = {19'd0, flags};
            10'h009:
                read_value = {28'd0, alarm_cause};
            10'h00A:
                read_value = {18'd0, anchored, core_ready, ~config_idle, set_sent};
            10'h00C, 10'h00D, 10'h00E, 10'h00F:
                read_value = residual_power[32*antenna +: 32];
            10'h010, 10'h011, 10'h012, 10'h013:
                read_value = {8'd0, applied_point[24*antenna +: 24]};
            default:
                read_value = 32'd0;
        endcase
    end

    // Register the response
    // The response is also taken in every waited access cycle, so an access
    // whose setup phase fell in reset still completes with valid data.
    always @(posedge clk) begin
        if (reset) begin
            pready <= 1'b0;
            prdata <= 32'd0;
            pslverr <= 1'b0;
        end else begin
            pready <= 1'b1;
            if (psel & ~(penable & pready)) begin
                prdata <= read_value;
                pslverr <= access_error;
            end
        end
    end

    // Write the threshold
    always @(posedge clk) begin
        if (reset) begin
            threshold <= 32'hFFFF_FFFF;
        end else if (write_access & select_threshold) begin
            threshold <= (threshold & ~byte_mask) | write_bits;
        end
    end

    // Write the antenna settings
    genvar slot_write;
    generate
        for (slot_write = 0; slot_write < 4; slot_write = slot_write + 1) begin : config_register
            always @(posedge clk) begin
                if (reset) begin
                    antenna_config[18*slot_write +: 18] <= CONFIG_RESET;
                    alarm_enable[slot_write] <= 1'b0;
                end else if (config_write & (antenna == slot_write)) begin
                    antenna_config[18*slot_write +: 18] <= (antenna_config[18*slot_write +: 18] & ~byte_mask[17:0]) | write_bits[17:0];
                    alarm_enable[slot_write] <= (alarm_enable[slot_write] & ~byte_mask[18]) | write_bits[18];
                end
            end
        end
    endgenerate

    // Hold the re-anchor requests
    // A request rides in the next set only: the set that is taken clears it,
    // unless a new write of one comes in that same cycle.
    always @(posedge clk) begin
        if (reset) begin
            reanchor_request <= 4'd0;
        end else if (config_taken) begin
            reanchor_request <= reanchor_hit;
        end else begin
            reanchor_request <= reanchor_request | reanchor_hit;
        end
    end

    // Track the pending set
    // A write in the cycle that a set is taken keeps the next one pending,
    // because the held word took the registers before that write.
    always @(posedge clk) begin
        if (reset | core_reset) begin
            set_pending <= 1'b1;
        end else if (config_write | (|reanchor_hit)) begin
            set_pending <= 1'b1;
        end else if (config_taken) begin
            set_pending <= 1'b0;
        end
    end

    // Count the sets sent
    always @(posedge clk) begin
        if (reset) begin
            set_sent <= 8'd0;
        end else if (config_taken) begin
            set_sent <= set_next;
        end
    end

    // Assemble the configuration word
    // The word carries the number that the set will have once it is taken,
    // so the first set after a bank reset is number 1.
    assign set_next = set_sent + 8'd1;
    assign config_request = set_pending;
    assign config_word[83:76] = set_next;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : config_slot
            assign config_word[19*slot +: 19] = {reanchor_request[slot], antenna_config[18*slot +: 18]};
        end
    endgenerate

    // Take the status word
    // Residual power and applied points keep their last values through a
    // core reset. Readiness and anchors clear with it, since the core has
    // cleared them and no status set arrives until after the reset.
    always @(posedge clk) begin
        if (reset) begin
            residual_power <= 128'd0;
            applied_point <= 96'd0;
        end else if (status_valid) begin
            residual_power <= status_word[127:0];
            applied_point <= status_word[223:128];
        end
    end

    always @(posedge clk) begin
        if (reset | core_reset) begin
            anchored <= 4'd0;
            core_ready <= 1'b0;
        end else if (status_valid) begin
            anchored <= status_word[227:224];
            core_ready <= status_word[228];
        end
    end

    // Collect the event flags
    always @(posedge clk) begin
        if (reset) begin
            flags <= 13'd0;
        end else if (status_valid) begin
            flags <= (flags & ~flag_clear) | status_word[241:229];
        end else begin
            flags <= flags & ~flag_clear;
        end
    end

    // Evaluate the alarm causes
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : alarm_slot
            assign cause_set[slot] = status_valid & alarm_enable[slot] & (status_word[32*slot +: 32] > threshold);
        end
    endgenerate

    assign cause_next = (alarm_cause & ~cause_clear) | cause_set;

    always @(posedge clk) begin
        if (reset) begin
            alarm_cause <= 4'd0;
            alarm <= 1'b0;
        end else begin
            alarm_cause <= cause_next;
            alarm <= |cause_next;
        end
    end

endmodule
