// Preamble strip. Each slot takes one bin, from the residual read data or from the capture data register in
// the first pass, and multiplies it by the conjugate of its preamble entry. S is registered once for every lane
// and once for the rotator, each copy beside its user, and a copy that is not loaded takes zero so that nothing
// behind it toggles. Preamble words come from the table through two registers, the second of which holds the
// current word for its eight slots.

module ircr_strip #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire [127:0]        cap_dout,
    input  wire [31:0]         res_a_dout,
    input  wire [63:0]         pre_dout,
    input  wire [3:0]          capture_load,
    input  wire                preamble_load,
    input  wire                word_load,
    input  wire                from_capture,
    input  wire [LANES-1:0]    lane_load,
    input  wire                rotator_load,
    output wire [LANES*21-1:0] lane_stripped_i,
    output wire [LANES*21-1:0] lane_stripped_q,
    output reg  [20:0]         rotator_stripped_i,
    output reg  [20:0]         rotator_stripped_q,
    output reg                 rotator_in_use,
    output reg  [31:0]         capture_data,
    output wire [7:0]          preamble_bin
);

    // Capture data register
    wire [31:0] capture_selected = ({32{capture_load[0]}} & cap_dout[31:0])
                                 | ({32{capture_load[1]}} & cap_dout[63:32])
                                 | ({32{capture_load[2]}} & cap_dout[95:64])
                                 | ({32{capture_load[3]}} & cap_dout[127:96]);

    always @(posedge clk) begin
        if (|capture_load) begin
            capture_data <= capture_selected;
        end
    end

    // Preamble word pipeline
    reg [63:0] preamble_stage;
    reg [63:0] preamble_word;
    reg [2:0]  bin_in_word;

    always @(posedge clk) begin
        if (preamble_load) begin
            preamble_stage <= pre_dout;
        end
        if (word_load) begin
            preamble_word <= preamble_stage;
        end
    end

    always @(posedge clk) begin
        if (word_load) begin
            bin_in_word <= 3'd0;
        end else begin
            bin_in_word <= bin_in_word + 3'd1;
        end
    end

    assign preamble_bin = preamble_word[8*bin_in_word +: 8];

    // Multiply by the conjugate preamble
    wire [31:0]        bin = from_capture ? capture_data : res_a_dout;
    wire signed [15:0] bin_i = bin[15:0];
    wire signed [15:0] bin_q = bin[31:16];
    wire signed [3:0]  preamble_i = preamble_bin[3:0];
    wire signed [3:0]  preamble_q = preamble_bin[7:4];
    wire signed [19:0] product_ii = bin_i * preamble_i;
    wire signed [19:0] product_qq = bin_q * preamble_q;
    wire signed [19:0] product_qi = bin_q * preamble_i;
    wire signed [19:0] product_iq = bin_i * preamble_q;
    wire signed [20:0] stripped_i = product_ii + product_qq;
    wire signed [20:0] stripped_q = product_qi - product_iq;
    wire               in_use = |preamble_bin;

    // One copy for each lane
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : copy
            reg [20:0] lane_i;
            reg [20:0] lane_q;

            always @(posedge clk) begin
                lane_i <= lane_load[lane] ? stripped_i : 21'd0;
                lane_q <= lane_load[lane] ? stripped_q : 21'd0;
            end

            assign lane_stripped_i[21*lane +: 21] = lane_i;
            assign lane_stripped_q[21*lane +: 21] = lane_q;
        end
    endgenerate

    // Copy for the rotator
    always @(posedge clk) begin
        rotator_stripped_i <= rotator_load ? stripped_i : 21'd0;
        rotator_stripped_q <= rotator_load ? stripped_q : 21'd0;
        rotator_in_use     <= rotator_load & in_use;
    end

endmodule
