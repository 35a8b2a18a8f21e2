// Rotator shared by the estimator and the regenerator, whose passes never overlap. It runs the same phase
// ramp and table as a lane at inc(h*), latched with the direction at the first step, and registers the four
// products and then their sums. Estimation rotates the strip's S forward and the estimator takes the sum
// shifted by 11. Regeneration rotates the 16-bit estimate backward (the sine negated) and the regenerator
// takes the plain sum.

module ircr_rotator (
    input  wire        clk,
    input  wire        step,
    input  wire        first,
    input  wire        backward,
    input  wire [15:0] pass_increment,
    input  wire [20:0] stripped_i,
    input  wire [20:0] stripped_q,
    input  wire [15:0] estimate_i,
    input  wire [15:0] estimate_q,
    output reg  [33:0] rotated_i,
    output reg  [33:0] rotated_q
);

    // Phase ramp and direction
    reg [15:0] increment;
    reg [15:0] phase;
    reg        reverse;

    always @(posedge clk) begin
        if (step) begin
            if (first) begin
                increment <= pass_increment;
                phase     <= 16'd0;
                reverse   <= backward;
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
        sine   <= (quadrant[1] ^ reverse) ? -sine_positive : sine_positive;
    end

    // Operand
    wire signed [20:0] operand_i = reverse ? {{5{estimate_i[15]}}, estimate_i} : stripped_i;
    wire signed [20:0] operand_q = reverse ? {{5{estimate_q[15]}}, estimate_q} : stripped_q;

    // Complex multiply
    reg signed [32:0] product_ic;
    reg signed [32:0] product_qs;
    reg signed [32:0] product_is;
    reg signed [32:0] product_qc;

    always @(posedge clk) begin
        product_ic <= operand_i * cosine;
        product_qs <= operand_q * sine;
        product_is <= operand_i * sine;
        product_qc <= operand_q * cosine;
    end

    always @(posedge clk) begin
        rotated_i <= product_ic - product_qs;
        rotated_q <= product_is + product_qc;
    end

endmodule
