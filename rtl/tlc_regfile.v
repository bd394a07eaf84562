// Window and tap register file
module tlc_regfile #(
    parameter FIR_LENGTH = 6
) (
    input  wire                       clk,
    input  wire                       reset,
    input  wire                       scan_en,

    input  wire [FIR_LENGTH*8-1:0]    lms_select,
    input  wire                       lms_write,
    input  wire                       lms_clear,
    output wire [FIR_LENGTH*16-1:0]   lms_tap,
    output wire [FIR_LENGTH*12-1:0]   lms_entry,
    input  wire [FIR_LENGTH*16-1:0]   lms_new_tap,

    input  wire [FIR_LENGTH*8-1:0]    mac_select,
    output wire [FIR_LENGTH*16-1:0]   mac_tap,
    output wire [FIR_LENGTH*12-1:0]   mac_entry,

    input  wire                       stage_valid,
    input  wire [1:0]                 stage_antenna,
    input  wire [23:0]                stage_u3,
    input  wire [23:0]                stage_u5
);

    localparam HALF = FIR_LENGTH / 2;

    wire [95:0] staged_u3_bus;
    wire [95:0] staged_u5_bus;

    wire [23:0] wrap_out;

    // Hold the staged samples
    // Each antenna's staged samples are clocked through their own gate,
    // which opens when the generator stages a sample of the antenna, and in
    // reset.
    genvar bank;
    genvar antenna;
    genvar group;

    generate
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin : staged_slice
            wire        staged_write;
            wire        staged_clock;
            reg  [23:0] staged_u3;
            reg  [23:0] staged_u5;

            assign staged_write = stage_valid & (stage_antenna == antenna);

            tlc_clock_gate u_staged_gate (
                .clk         (clk),
                .enable      (staged_write | reset),
                .test_enable (scan_en),
                .gated_clk   (staged_clock)
            );

            always @(posedge staged_clock) begin
                if (reset) begin
                    staged_u3 <= 24'd0;
                    staged_u5 <= 24'd0;
                end else if (staged_write) begin
                    staged_u3 <= stage_u3;
                    staged_u5 <= stage_u5;
                end
            end

            assign staged_u3_bus[24*antenna +: 24] = staged_u3;
            assign staged_u5_bus[24*antenna +: 24] = staged_u5;
        end
    endgenerate

    generate
        for (bank = 0; bank < HALF; bank = bank + 1) begin : bank_slice

            // Bit 4a+g of a select picks antenna a and group g
            wire [15:0]      select;
            wire [15:0]      read_select;
            wire [16*32-1:0] tap_bus;
            wire [16*24-1:0] entry_bus;
            wire [23:0]      shift_in;
            wire [31:0]      new_tap;
            reg  [31:0]      lms_tap_read;
            reg  [23:0]      lms_entry_read;
            reg  [31:0]      mac_tap_read;
            reg  [23:0]      mac_entry_read;

            assign select = lms_select[16*bank +: 16];
            assign read_select = mac_select[16*bank +: 16];
            assign new_tap = lms_new_tap[32*bank +: 32];

            // Pick the entry shifted in
            // Entry 0 takes the staged sample, and entry L/2 takes entry L/2 - 1
            // from the last bank, so bank 0 has the only wrapping shift path.
            if (bank == 0) begin : head
                reg [23:0] staged_pick;

                always @(*) begin : staged_read
                    integer slot;
                    staged_pick = 24'd0;
                    for (slot = 0; slot < 4; slot = slot + 1) begin
                        staged_pick = staged_pick | ({24{select[4*slot+1]}} & staged_u3_bus[24*slot +: 24]) | ({24{select[4*slot+3]}} & staged_u5_bus[24*slot +: 24]);
                    end
                end

                assign shift_in = staged_pick | wrap_out;
            end else begin : chain
                assign shift_in = lms_entry[24*(bank-1) +: 24];
            end

            for (antenna = 0; antenna < 4; antenna = antenna + 1) begin : antenna_slice

                wire window_enable;
                wire tap_enable;
                wire tap_clock;
                wire window_clock;

                assign window_enable = |select[4*antenna +: 4];
                assign tap_enable = lms_write & window_enable;

                tlc_clock_gate u_tap_gate (
                    .clk         (clk),
                    .enable      (tap_enable | reset),
                    .test_enable (scan_en),
                    .gated_clk   (tap_clock)
                );

                tlc_clock_gate u_window_gate (
                    .clk         (clk),
                    .enable      (window_enable | reset),
                    .test_enable (scan_en),
                    .gated_clk   (window_clock)
                );

                for (group = 0; group < 4; group = group + 1) begin : group_slice

                    reg [31:0] tap;
                    reg [23:0] entry;

                    // Write the updated tap
                    always @(posedge tap_clock) begin
                        if (reset) begin
                            tap <= 32'd0;
                        end else if (select[4*antenna+group]) begin
                            tap <= new_tap;
                        end
                    end

                    // Advance the window
                    always @(posedge window_clock) begin
                        if (reset) begin
                            entry <= 24'd0;
                        end else if (select[4*antenna+group]) begin
                            entry <= lms_clear ? 24'd0 : shift_in;
                        end
                    end

                    assign tap_bus[32*(4*antenna+group) +: 32] = tap;
                    assign entry_bus[24*(4*antenna+group) +: 24] = entry;
                end
            end

            // Read ports
            always @(*) begin : read_ports
                integer slot;
                lms_tap_read = 32'd0;
                lms_entry_read = 24'd0;
                mac_tap_read = 32'd0;
                mac_entry_read = 24'd0;
                for (slot = 0; slot < 16; slot = slot + 1) begin
                    lms_tap_read = lms_tap_read | ({32{select[slot]}} & tap_bus[32*slot +: 32]);
                    lms_entry_read = lms_entry_read | ({24{select[slot]}} & entry_bus[24*slot +: 24]);
                    mac_tap_read = mac_tap_read | ({32{read_select[slot]}} & tap_bus[32*slot +: 32]);
                    mac_entry_read = mac_entry_read | ({24{read_select[slot]}} & entry_bus[24*slot +: 24]);
                end
            end

            assign lms_tap[32*bank +: 32] = lms_tap_read;
            assign lms_entry[24*bank +: 24] = lms_entry_read;
            assign mac_tap[32*bank +: 32] = mac_tap_read;
            assign mac_entry[24*bank +: 24] = mac_entry_read;

            // Read the low entry of the same branch for the wrap
            if (bank == HALF - 1) begin : tail
                reg [23:0] wrap_read;

                always @(*) begin : wrap_port
                    integer slot;
                    wrap_read = 24'd0;
                    for (slot = 0; slot < 4; slot = slot + 1) begin
                        wrap_read = wrap_read | ({24{select[4*slot]}} & entry_bus[24*(4*slot+1) +: 24]) | ({24{select[4*slot+2]}} & entry_bus[24*(4*slot+3) +: 24]);
                    end
                end

                assign wrap_out = wrap_read;
            end
        end
    endgenerate

endmodule
