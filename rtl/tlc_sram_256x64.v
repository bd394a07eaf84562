// History SRAM, 256 words of 64 bits
module tlc_sram_256x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    wire memory_clock;

    // Clock the macro only in its access cycles
    // The macro's Liberty charges its clock energy on every edge whatever
    // ce_in is. The gate opens for the edge that samples the enable, so the
    // macro sees the same accesses, and the read word holds until the next
    // one instead of going unknown.
    tlc_clock_gate u_memory_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (memory_clock)
    );

    fakeram_256x64 u_ram (
        .clk     (memory_clock),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
