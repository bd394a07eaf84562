// Transmit intake and history
module tlc_tx_intake (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire [63:0] tx_tdata,
    input  wire [1:0]  tx_tuser,
    input  wire        tx_tvalid,

    input  wire        ready,
    output wire        beat_valid,
    output wire [1:0]  beat_antenna,
    output wire        beat_accept,
    output wire        beat_drop,
    output wire [63:0] count_last,
    output wire [3:0]  written_any,

    input  wire        read_request,
    input  wire [1:0]  read_antenna,
    input  wire [15:0] read_beat,
    input  wire [3:0]  read_mu_c,
    input  wire        read_freeze_c,
    output wire [3:0]  history_miss,

    output reg         basis_valid,
    output reg  [1:0]  basis_antenna,
    output reg  [63:0] basis_word,
    output reg  [3:0]  basis_mu_c,
    output reg         basis_freeze_c
);


    wire        fetch_clock;
    wire        locate_clock;
    wire        pick_clock;
    wire        basis_clock;

    reg         port_valid;
    reg  [1:0]  port_antenna;
    reg  [63:0] port_data;
    reg  [1:0]  spacing_wait;

    wire [63:0]  transmit_count_last_bus;
    wire [35:0]  written_count_bus;
    wire [255:0] newest_bus;
    wire [255:0] second_bus;
    wire [255:0] write_data_bus;
    reg  [3:0]  memory_enable;
    reg  [3:0]  memory_write;
    reg  [7:0]  memory_address [0:3];
    reg  [3:0]  retry_pending;
    wire [63:0] read_data [0:3];

    reg         fetch_valid;
    reg  [1:0]  fetch_antenna;
    reg  [3:0]  fetch_decoded;
    reg  [15:0] fetch_beat;
    reg         fetch_retry;
    reg  [3:0]  fetch_mu_c;
    reg         fetch_freeze_c;

    reg         locate_valid;
    reg  [1:0]  locate_antenna;
    reg  [3:0]  locate_decoded;
    reg  [15:0] fetch_count_last;
    reg  [8:0]  fetch_written;
    reg  [15:0] locate_distance;
    reg  [8:0]  locate_written;
    reg         locate_retry;
    reg         locate_shifted;
    reg  [3:0]  locate_mu_c;
    reg         locate_freeze_c;

    wire        within_reach;
    wire        in_history;
    wire        from_flops;
    reg  [63:0] newest_read;
    reg  [63:0] second_read;
    reg  [63:0] write_data_read;
    reg  [63:0] memory_read;
    reg  [63:0] late_read;
    wire [63:0] flop_word;

    reg         pick_valid;
    reg  [1:0]  pick_antenna;
    reg  [3:0]  pick_decoded;
    reg         pick_in_history;
    reg         pick_late;
    reg  [63:0] pick_word;
    reg  [3:0]  pick_mu_c;
    reg         pick_freeze_c;

    wire [63:0] history_word;

    // Clock each read stage through a gate
    // The valid bits run on the free clock. Each gate opens when the request
    // entering its stage is valid, and in reset. The port register stays on
    // the free clock, because a register on a port path must be clocked
    // within 30 ps of the mean arrival, which a gate and its tree would miss.
    tlc_clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (read_request | reset),
        .test_enable (scan_en),
        .gated_clk   (fetch_clock)
    );

    tlc_clock_gate u_locate_gate (
        .clk         (clk),
        .enable      (fetch_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (locate_clock)
    );

    tlc_clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (locate_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (pick_clock)
    );

    tlc_clock_gate u_basis_gate (
        .clk         (clk),
        .enable      (pick_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (basis_clock)
    );

    // Capture the beat at the pins
    always @(posedge clk) begin
        if (reset) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= tx_tvalid;
        end
        port_antenna <= tx_tuser;
        port_data <= tx_tdata;
    end

    // Check the spacing
    assign beat_valid = port_valid;
    assign beat_antenna = port_antenna;
    assign beat_accept = port_valid & ready & (spacing_wait == 2'd0);
    assign beat_drop = port_valid & ready & (spacing_wait != 2'd0);

    always @(posedge clk) begin
        if (reset) begin
            spacing_wait <= 2'd0;
        end else if (beat_accept) begin
            spacing_wait <= 2'd3;
        end else if (spacing_wait != 2'd0) begin
            spacing_wait <= spacing_wait - 2'd1;
        end
    end

    // Count the beats and shift the flip-flop history
    // The word leaving the second flip-flop waits in the write register, which
    // is also the SRAM write data, until the next accepted beat of the antenna.
    // Each antenna's counts and words are clocked through their own gate,
    // which opens for an accepted beat of the antenna and in reset.
    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : history_slice
            wire        history_load;
            wire        history_clock;
            reg  [15:0] transmit_count_last;
            reg  [8:0]  written_count;
            reg  [63:0] newest;
            reg  [63:0] second;
            reg  [63:0] write_data;

            assign history_load = beat_accept & (port_antenna == slice);

            tlc_clock_gate u_history_gate (
                .clk         (clk),
                .enable      (history_load | reset),
                .test_enable (scan_en),
                .gated_clk   (history_clock)
            );

            always @(posedge history_clock) begin
                if (reset) begin
                    transmit_count_last <= 16'hFFFF;
                    written_count <= 9'd0;
                    newest <= 64'd0;
                    second <= 64'd0;
                    write_data <= 64'd0;
                end else if (history_load) begin
                    transmit_count_last <= transmit_count_last + 16'd1;
                    if (written_count != 9'd511) begin
                        written_count <= written_count + 9'd1;
                    end
                    newest <= port_data;
                    second <= newest;
                    write_data <= second;
                end
            end

            assign transmit_count_last_bus[16*slice +: 16] = transmit_count_last;
            assign written_count_bus[9*slice +: 9] = written_count;
            assign newest_bus[64*slice +: 64] = newest;
            assign second_bus[64*slice +: 64] = second;
            assign write_data_bus[64*slice +: 64] = write_data;
        end
    endgenerate

    // Arbitrate each SRAM
    // A write takes the cycle and the generator read moves to the next one.
    // The read samples at the end of cycle 2 of its receive beat (3 after a
    // write), before the earliest write of a transmit beat that the receive
    // beat did not count, so the oldest word it may need is still there.
    always @(posedge clk) begin : memory_arbiter
        integer antenna;
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
            if (reset) begin
                memory_enable[antenna] <= 1'b0;
                memory_write[antenna] <= 1'b0;
                memory_address[antenna] <= 8'd0;
                retry_pending[antenna] <= 1'b0;
            end else begin
                memory_enable[antenna] <= 1'b0;
                memory_write[antenna] <= 1'b0;
                retry_pending[antenna] <= 1'b0;
                if (beat_accept & (port_antenna == antenna[1:0])) begin
                    memory_enable[antenna] <= 1'b1;
                    memory_write[antenna] <= 1'b1;
                    memory_address[antenna] <= transmit_count_last_bus[16*antenna +: 8] - 8'd1;
                    retry_pending[antenna] <= read_request & (read_antenna == antenna[1:0]);
                end else if (retry_pending[antenna]) begin
                    memory_enable[antenna] <= 1'b1;
                    memory_address[antenna] <= fetch_beat[7:0];
                end else if (read_request & (read_antenna == antenna[1:0])) begin
                    memory_enable[antenna] <= 1'b1;
                    memory_address[antenna] <= read_beat[7:0];
                end
            end
        end
    end

    tlc_sram_256x64 u_history_0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (memory_enable[0]),
        .write      (memory_write[0]),
        .address    (memory_address[0]),
        .write_data (write_data_bus[63:0]),
        .read_data  (read_data[0])
    );

    tlc_sram_256x64 u_history_1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (memory_enable[1]),
        .write      (memory_write[1]),
        .address    (memory_address[1]),
        .write_data (write_data_bus[127:64]),
        .read_data  (read_data[1])
    );

    tlc_sram_256x64 u_history_2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (memory_enable[2]),
        .write      (memory_write[2]),
        .address    (memory_address[2]),
        .write_data (write_data_bus[191:128]),
        .read_data  (read_data[2])
    );

    tlc_sram_256x64 u_history_3 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (memory_enable[3]),
        .write      (memory_write[3]),
        .address    (memory_address[3]),
        .write_data (write_data_bus[255:192]),
        .read_data  (read_data[3])
    );

    // Take the request
    always @(posedge clk) begin
        if (reset) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= read_request;
        end
    end

    // The retry read takes fetch_beat in the cycle after the request, while
    // the fetch stage is still valid.
    always @(posedge fetch_clock) begin
        fetch_antenna <= read_antenna;
        fetch_decoded <= 4'd1 << read_antenna;
        fetch_beat <= read_beat;
        fetch_retry <= read_request & beat_accept & (port_antenna == read_antenna);
        fetch_mu_c <= read_mu_c;
        fetch_freeze_c <= read_freeze_c;
    end

    // Measure the distance from the newest beat
    // The counts here already include every transmit beat that the receive
    // beat saw, and no other.
    always @(*) begin : count_read
        integer antenna;
        fetch_count_last = 16'd0;
        fetch_written = 9'd0;
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
            fetch_count_last = fetch_count_last | ({16{fetch_decoded[antenna]}} & transmit_count_last_bus[16*antenna +: 16]);
            fetch_written = fetch_written | ({9{fetch_decoded[antenna]}} & written_count_bus[9*antenna +: 9]);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            locate_valid <= 1'b0;
        end else begin
            locate_valid <= fetch_valid;
        end
    end

    always @(posedge locate_clock) begin
        locate_antenna <= fetch_antenna;
        locate_decoded <= fetch_decoded;
        locate_distance <= fetch_count_last - fetch_beat;
        locate_written <= fetch_written;
        locate_retry <= fetch_retry;
        locate_shifted <= beat_accept & (port_antenna == fetch_antenna);
        locate_mu_c <= fetch_mu_c;
        locate_freeze_c <= fetch_freeze_c;
    end

    // Pick the word
    // A beat accepted since the distance was taken has moved the two newest
    // words one place down, into the second and the write register.
    assign within_reach = (locate_distance[15:9] == 7'd0) & (locate_distance[8:0] < 9'd258);
    assign in_history = within_reach & (locate_distance[8:0] < locate_written);
    assign from_flops = (locate_distance[15:1] == 15'd0);
    always @(*) begin : history_read
        integer antenna;
        newest_read = 64'd0;
        second_read = 64'd0;
        write_data_read = 64'd0;
        memory_read = 64'd0;
        late_read = 64'd0;
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
            newest_read = newest_read | ({64{locate_decoded[antenna]}} & newest_bus[64*antenna +: 64]);
            second_read = second_read | ({64{locate_decoded[antenna]}} & second_bus[64*antenna +: 64]);
            write_data_read = write_data_read | ({64{locate_decoded[antenna]}} & write_data_bus[64*antenna +: 64]);
            memory_read = memory_read | ({64{locate_decoded[antenna]}} & read_data[antenna]);
            late_read = late_read | ({64{pick_decoded[antenna]}} & read_data[antenna]);
        end
    end

    assign flop_word = locate_distance[0] ? (locate_shifted ? write_data_read : second_read) : (locate_shifted ? second_read : newest_read);

    always @(posedge clk) begin
        if (reset) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= locate_valid;
        end
    end

    // After a retry the basis register takes the SRAM word itself
    // (late_read), selected by pick_decoded, in the cycle in which the pick
    // stage is valid, so no stage register is read while its stage is idle.
    always @(posedge pick_clock) begin
        pick_antenna <= locate_antenna;
        pick_decoded <= locate_decoded;
        pick_in_history <= in_history;
        pick_late <= locate_retry & ~from_flops;
        pick_word <= from_flops ? flop_word : memory_read;
        pick_mu_c <= locate_mu_c;
        pick_freeze_c <= locate_freeze_c;
    end

    // Flag the misses
    // A read within reach but outside the history is a start-up read, of a
    // beat from before the first one written since the core reset, and sets
    // no flag.
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : miss_slice
            assign history_miss[slice] = locate_valid & ~within_reach & locate_decoded[slice];
        end
    endgenerate

    // Issue the generator request
    assign history_word = pick_late ? late_read : pick_word;

    always @(posedge clk) begin
        if (reset) begin
            basis_valid <= 1'b0;
        end else begin
            basis_valid <= pick_valid;
        end
    end

    always @(posedge basis_clock) begin
        basis_antenna <= pick_antenna;
        basis_word <= pick_in_history ? history_word : 64'd0;
        basis_mu_c <= pick_mu_c;
        basis_freeze_c <= pick_freeze_c;
    end

    // Report the counts
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : count_slice
            assign count_last[16*slice +: 16] = transmit_count_last_bus[16*slice +: 16];
            assign written_any[slice] = (written_count_bus[9*slice +: 9] != 9'd0);
        end
    endgenerate

endmodule
