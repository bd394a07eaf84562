// Word-set toggle handshake
module tlc_cdc_handshake #(
    parameter WIDTH = 32,
    parameter GATE_SEND = 0,
    parameter GATE_RECEIVE = 0
) (
    input  wire             scan_en,

    input  wire             send_clk,
    input  wire             send_reset,
    input  wire             send_request,
    input  wire [WIDTH-1:0] send_word,
    output wire             send_idle,
    output wire             send_taken,

    input  wire             receive_clk,
    input  wire             receive_reset,
    output reg  [WIDTH-1:0] receive_word,
    output reg              receive_valid
);

    reg             request_toggle;
    reg [WIDTH-1:0] held_word;
    reg             acknowledge_sync_first;
    reg             acknowledge_sync_second;

    reg             request_sync_first;
    reg             request_sync_second;
    reg             acknowledge_toggle;

    wire            receive_new;

    wire            held_clock;
    wire            word_clock;

    // Open a transfer when idle
    assign send_idle = (request_toggle == acknowledge_sync_second);
    assign send_taken = send_request & send_idle & ~send_reset;

    always @(posedge send_clk) begin
        if (send_reset) begin
            request_toggle <= 1'b0;
        end else if (send_taken) begin
            request_toggle <= ~request_toggle;
        end
    end

    // Capture the held word
    // The held word is left out of the reset. A receiving end that leaves
    // reset before the sending end has been reset can still copy it, and it
    // must then be a whole word sent before, never one that changes under the copy.
    // With GATE_SEND the held word is clocked through a gate that opens when
    // it loads, and in the sending end's reset.
    generate
        if (GATE_SEND) begin : send_gate
            tlc_clock_gate u_held_gate (
                .clk         (send_clk),
                .enable      (send_taken | send_reset),
                .test_enable (scan_en),
                .gated_clk   (held_clock)
            );
        end else begin : send_free
            assign held_clock = send_clk;
        end
    endgenerate

    always @(posedge held_clock) begin
        if (send_taken) begin
            held_word <= send_word;
        end
    end

    // Synchronize the acknowledge
    // The synchronizer stages take no reset, so the foreign toggle is the only
    // signal that reaches a first stage.
    always @(posedge send_clk) begin
        acknowledge_sync_first <= acknowledge_toggle;
        acknowledge_sync_second <= acknowledge_sync_first;
    end

    // Synchronize the request
    always @(posedge receive_clk) begin
        request_sync_first <= request_toggle;
        request_sync_second <= request_sync_first;
    end

    // Copy the word and acknowledge
    // The copy comes two receive edges after the request toggled, and the
    // held word cannot change again until this acknowledge has crossed back,
    // so every bit of it is settled when it is sampled.
    assign receive_new = (request_sync_second != acknowledge_toggle);

    always @(posedge receive_clk) begin
        if (receive_reset) begin
            acknowledge_toggle <= 1'b0;
            receive_valid <= 1'b0;
        end else begin
            receive_valid <= receive_new;
            if (receive_new) begin
                acknowledge_toggle <= ~acknowledge_toggle;
            end
        end
    end

    // With GATE_RECEIVE the copy is clocked through a gate that opens when it
    // loads, and in the receiving end's reset.
    generate
        if (GATE_RECEIVE) begin : receive_gate
            tlc_clock_gate u_word_gate (
                .clk         (receive_clk),
                .enable      (receive_new | receive_reset),
                .test_enable (scan_en),
                .gated_clk   (word_clock)
            );
        end else begin : receive_free
            assign word_clock = receive_clk;
        end
    endgenerate

    always @(posedge word_clock) begin
        if (receive_reset) begin
            receive_word <= {WIDTH{1'b0}};
        end else if (receive_new) begin
            receive_word <= held_word;
        end
    end

endmodule
