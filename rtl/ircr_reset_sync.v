// Reset synchronizer, active-high output

module ircr_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_out
);

    // Assertion and release both pass through the two flops, so the reset
    // never changes between clock edges. The clock must run during reset.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= ~reset_n_in;
        stage2 <= stage1;
    end

    // Scan test takes the reset straight from the port
    assign reset_out = test_mode ? ~reset_n_in : stage2;

endmodule
