// Correlation lane. In each correlation pass the lane tests hypothesis h = n*LANES + LANE. A step two cycles
// ahead of each bin's S moves the 16-bit phase on by inc(h), from 0 at bin 0, and the phase picks a cosine and
// sine from the quarter-wave table, with which S is rotated forward and added into 32-bit sums. The strip
// zeroes S outside the lane's bins, so the sums hold still after the pass until the next one starts.

module ircr_lane #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        step,
    input  wire        first,
    input  wire [15:0] pass_increment,
    input  wire [15:0] cfg_step,
    input  wire [20:0] stripped_i,
    input  wire [20:0] stripped_q,
    output reg  [31:0] sum_i,
    output reg  [31:0] sum_q
);

    localparam [15:0] LANE_FACTOR = LANE[15:0];

    // Phase ramp
    reg [15:0] increment;
    reg [15:0] phase;

    always @(posedge clk) begin
        if (step) begin
            if (first) begin
                increment <= pass_increment + cfg_step * LANE_FACTOR;
                phase     <= 16'd0;
            end else begin
                phase <= phase + increment;
            end
        end
    end

    // Cosine and sine
    wire [7:0]  index = phase[13:6];
    wire [1:0]  quadrant = phase[15:14];
    wire [10:0] table_direct;
    wire [10:0] table_mirror;

    ircr_sincos_table u_table_direct (
        .index (index),
        .value (table_direct)
    );

    ircr_sincos_table u_table_mirror (
        .index (~index),
        .value (table_mirror)
    );

    wire        [10:0] cosine_magnitude = quadrant[0] ? table_direct : table_mirror;
    wire        [10:0] sine_magnitude = quadrant[0] ? table_mirror : table_direct;
    wire signed [11:0] cosine_positive = {1'b0, cosine_magnitude};
    wire signed [11:0] sine_positive = {1'b0, sine_magnitude};
    reg  signed [11:0] cosine;
    reg  signed [11:0] sine;

    always @(posedge clk) begin
        cosine <= (quadrant[1] ^ quadrant[0]) ? -cosine_positive : cosine_positive;
        sine   <= quadrant[1] ? -sine_positive : sine_positive;
    end

    // Products of the forward rotation
    wire signed [20:0] operand_i = stripped_i;
    wire signed [20:0] operand_q = stripped_q;
    reg  signed [32:0] product_ic;
    reg  signed [32:0] product_qs;
    reg  signed [32:0] product_is;
    reg  signed [32:0] product_qc;

    always @(posedge clk) begin
        product_ic <= operand_i * cosine;
        product_qs <= operand_q * sine;
        product_is <= operand_i * sine;
        product_qc <= operand_q * cosine;
    end

    // First-bin flag, aligned with each stage
    reg first_phase;
    reg first_operand;
    reg first_product;

    always @(posedge clk) begin
        if (core_reset) begin
            first_phase   <= 1'b0;
            first_operand <= 1'b0;
            first_product <= 1'b0;
        end else begin
            first_phase   <= step & first;
            first_operand <= first_phase;
            first_product <= first_operand;
        end
    end

    // Accumulate. The shift by 11 is a floor, so the sum is carried 11 bits up and the products added
    // below it, which takes one carry chain instead of two.
    wire [31:0] previous_i = first_product ? 32'd0 : sum_i;
    wire [31:0] previous_q = first_product ? 32'd0 : sum_q;
    wire [42:0] total_i = {previous_i, 11'd0} + {{10{product_ic[32]}}, product_ic} - {{10{product_qs[32]}}, product_qs};
    wire [42:0] total_q = {previous_q, 11'd0} + {{10{product_is[32]}}, product_is} + {{10{product_qc[32]}}, product_qc};

    always @(posedge clk) begin
        sum_i <= total_i[42:11];
        sum_q <= total_q[42:11];
    end

    // The low bits only carry into the floor of the shift
    wire unused_fraction = ^{total_i[10:0], total_q[10:0]};

endmodule
