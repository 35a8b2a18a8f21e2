// Two-flop synchronizer

module ircr_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    // The stages have no reset. The output follows the source's own reset
    // within two edges, and a reset here would only add a path into stage1.
    // Every bit is synchronized on its own, so a bus must be a set of
    // independent levels or be qualified on the far side.
    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    always @(posedge clk) begin
        stage1 <= data_in;
        stage2 <= stage1;
    end

    assign data_out = stage2;

endmodule
