// Peak detector. At the end of each correlation pass the lane sums are taken, shifted by 10, and fed one
// component a cycle through a single squarer split into 11-bit halves. The two squares of a lane give its
// magnitude, which replaces the best so far when it is larger, or equal with a lower hypothesis. Lanes whose
// hypothesis is past 63 are skipped.

module ircr_peak #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                core_reset,
    input  wire                capture,
    input  wire [LANES*32-1:0] lane_sum_i,
    input  wire [LANES*32-1:0] lane_sum_q,
    input  wire [7:0]          hypothesis_base,
    input  wire                fresh,
    output reg  [5:0]          peak_hyp,
    output reg  [31:0]         peak_mag,
    output reg                 done
);

    localparam [3:0] LAST_ELEMENT = LANES[2:0] * 4'd2 - 4'd1;

    // Held sums
    reg [LANES*22-1:0] held_i;
    reg [LANES*22-1:0] held_q;
    reg [7:0]          held_base;
    integer            lane;
    integer            choice;

    always @(posedge clk) begin
        if (capture) begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                held_i[22*lane +: 22] <= lane_sum_i[32*lane+10 +: 22];
                held_q[22*lane +: 22] <= lane_sum_q[32*lane+10 +: 22];
            end
            held_base <= hypothesis_base;
        end
    end

    // Element sequence
    reg       running;
    reg [3:0] element;
    wire [2:0] element_lane = element[3:1];

    always @(posedge clk) begin
        if (core_reset) begin
            running <= 1'b0;
            element <= 4'd0;
        end else if (capture) begin
            running <= 1'b1;
            element <= 4'd0;
        end else if (running) begin
            if (element == LAST_ELEMENT) begin
                running <= 1'b0;
            end else begin
                element <= element + 4'd1;
            end
        end
    end

    // Operand
    reg signed [21:0] operand;
    reg               operand_valid;
    reg               operand_q;
    reg [2:0]         operand_lane;
    reg               operand_last;

    reg [21:0] element_value;

    always @(*) begin
        element_value = 22'd0;
        for (choice = 0; choice < LANES; choice = choice + 1) begin
            if (element_lane == choice[2:0]) begin
                element_value = element[0] ? held_q[22*choice +: 22] : held_i[22*choice +: 22];
            end
        end
    end

    always @(posedge clk) begin
        operand      <= element_value;
        operand_q    <= element[0];
        operand_lane <= element_lane;
        operand_last <= element == LAST_ELEMENT;
    end

    // Partial squares
    wire signed [10:0] operand_high = operand[21:11];
    wire signed [11:0] operand_low = {1'b0, operand[10:0]};
    reg  signed [21:0] square_high;
    reg  signed [22:0] square_cross;
    reg  signed [23:0] square_low;
    reg                partial_valid;
    reg                partial_q;
    reg [2:0]          partial_lane;
    reg                partial_last;

    always @(posedge clk) begin
        square_high  <= operand_high * operand_high;
        square_cross <= operand_high * operand_low;
        square_low   <= operand_low * operand_low;
        partial_q    <= operand_q;
        partial_lane <= operand_lane;
        partial_last <= operand_last;
    end

    // Square
    wire signed [44:0] square_sum = {1'b0, square_high, 22'd0} + {{10{square_cross[22]}}, square_cross, 12'd0}
                                  + {{21{square_low[23]}}, square_low};
    reg  [42:0]        square;
    reg                square_valid;
    reg                square_q;
    reg [2:0]          square_lane;
    reg                square_last;

    always @(posedge clk) begin
        square      <= square_sum[42:0];
        square_q    <= partial_q;
        square_lane <= partial_lane;
        square_last <= partial_last;
    end

    // Magnitude
    reg  [42:0] square_i;
    wire [43:0] power = {1'b0, square_i} + {1'b0, square};
    reg  [31:0] magnitude;
    reg         magnitude_valid;
    reg [2:0]   magnitude_lane;
    reg         magnitude_last;

    always @(posedge clk) begin
        if (square_valid & ~square_q) begin
            square_i <= square;
        end
        magnitude      <= power[43:12];
        magnitude_lane <= square_lane;
        magnitude_last <= square_last;
    end

    // Stage valid flags
    always @(posedge clk) begin
        if (core_reset) begin
            operand_valid   <= 1'b0;
            partial_valid   <= 1'b0;
            square_valid    <= 1'b0;
            magnitude_valid <= 1'b0;
        end else begin
            operand_valid   <= running;
            partial_valid   <= operand_valid;
            square_valid    <= partial_valid;
            magnitude_valid <= square_valid & square_q;
        end
    end

    // Best so far
    wire [7:0] hypothesis = held_base + {5'd0, magnitude_lane};
    wire       active = hypothesis <= 8'd63;
    reg        best_valid;
    wire       better = ~best_valid | (magnitude > peak_mag)
                      | ((magnitude == peak_mag) & (hypothesis[5:0] < peak_hyp));

    always @(posedge clk) begin
        if (core_reset) begin
            best_valid <= 1'b0;
            peak_hyp   <= 6'd0;
            peak_mag   <= 32'd0;
            done       <= 1'b0;
        end else begin
            done <= magnitude_valid & magnitude_last;
            if (capture & fresh) begin
                best_valid <= 1'b0;
            end else if (magnitude_valid & active & better) begin
                best_valid <= 1'b1;
                peak_hyp   <= hypothesis[5:0];
                peak_mag   <= magnitude;
            end
        end
    end

    // The top bits of the square sum are zero, and the low bits of the power fall to the shift
    wire unused_bits = ^{square_sum[44:43], power[11:0]};

endmodule
