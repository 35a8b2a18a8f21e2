// Regenerator. Each estimate word is read ahead and held as the rotator's operand for its bin pair. The
// backward rotation F comes back from the rotator in the slot of its bin, is multiplied by the preamble entry
// and rounded to the 22-bit subtrahend G, so that the residual read of the same bin meets a finished G and feeds
// only the saturating subtract.

module ircr_regen (
    input  wire         clk,
    input  wire [127:0] est_dout,
    input  wire [3:0]   estimate_load,
    output reg  [15:0]  estimate_i,
    output reg  [15:0]  estimate_q,
    input  wire [27:0]  rotated_i,
    input  wire [27:0]  rotated_q,
    input  wire [7:0]   preamble_bin,
    input  wire         subtrahend_load,
    input  wire [31:0]  res_a_dout,
    output wire [31:0]  difference
);

    // Estimate read-ahead
    wire [31:0] estimate_selected = ({32{estimate_load[0]}} & est_dout[31:0])
                                  | ({32{estimate_load[1]}} & est_dout[63:32])
                                  | ({32{estimate_load[2]}} & est_dout[95:64])
                                  | ({32{estimate_load[3]}} & est_dout[127:96]);

    always @(posedge clk) begin
        if (|estimate_load) begin
            estimate_i <= estimate_selected[15:0];
            estimate_q <= estimate_selected[31:16];
        end
    end

    // Multiply by the preamble, whose entry arrives one cycle ahead of F, and round
    reg  [7:0]         preamble_entry;
    wire signed [27:0] rotation_i = rotated_i;
    wire signed [27:0] rotation_q = rotated_q;
    wire signed [3:0]  preamble_i = preamble_entry[3:0];
    wire signed [3:0]  preamble_q = preamble_entry[7:4];

    always @(posedge clk) begin
        preamble_entry <= preamble_bin;
    end

    wire signed [31:0] product_ii = rotation_i * preamble_i;
    wire signed [31:0] product_qq = rotation_q * preamble_q;
    wire signed [31:0] product_iq = rotation_i * preamble_q;
    wire signed [31:0] product_qi = rotation_q * preamble_i;
    wire signed [31:0] rounded_i = product_ii - product_qq + 32'sd512;
    wire signed [31:0] rounded_q = product_iq + product_qi + 32'sd512;
    reg  signed [21:0] subtrahend_i;
    reg  signed [21:0] subtrahend_q;

    always @(posedge clk) begin
        if (subtrahend_load) begin
            subtrahend_i <= rounded_i[31:10];
            subtrahend_q <= rounded_q[31:10];
        end
    end

    // Saturating subtract
    wire signed [22:0] residual_i = {{7{res_a_dout[15]}}, res_a_dout[15:0]};
    wire signed [22:0] residual_q = {{7{res_a_dout[31]}}, res_a_dout[31:16]};
    wire signed [22:0] remainder_i = residual_i - subtrahend_i;
    wire signed [22:0] remainder_q = residual_q - subtrahend_q;
    wire               low_i = remainder_i[22] & ~(&remainder_i[21:15]);
    wire               high_i = ~remainder_i[22] & (|remainder_i[21:15]);
    wire               low_q = remainder_q[22] & ~(&remainder_q[21:15]);
    wire               high_q = ~remainder_q[22] & (|remainder_q[21:15]);

    assign difference[15:0] = low_i ? 16'h8000 : (high_i ? 16'h7fff : remainder_i[15:0]);
    assign difference[31:16] = low_q ? 16'h8000 : (high_q ? 16'h7fff : remainder_q[15:0]);

    // The low bits only carry into the rounding
    wire unused_fraction = ^{rounded_i[9:0], rounded_q[9:0]};

endmodule
