module peak_miter (
    input wire         clk,
    input wire         core_reset,
    input wire         capture,
    input wire [127:0] lane_sum_i,
    input wire [127:0] lane_sum_q,
    input wire [7:0]   hypothesis_base,
    input wire         fresh
);

    wire [5:0]  golden_hyp;
    wire [31:0] golden_mag;
    wire        golden_done;
    wire [5:0]  gated_hyp;
    wire [31:0] gated_mag;
    wire        gated_done;

    ircr_peak_golden #(.LANES(4)) golden (
        .clk (clk), .core_reset (core_reset), .capture (capture),
        .lane_sum_i (lane_sum_i), .lane_sum_q (lane_sum_q),
        .hypothesis_base (hypothesis_base), .fresh (fresh),
        .peak_hyp (golden_hyp), .peak_mag (golden_mag), .done (golden_done)
    );

    ircr_peak #(.LANES(4)) gated (
        .clk (clk), .test_mode (1'b0), .core_reset (core_reset), .capture (capture),
        .lane_sum_i (lane_sum_i), .lane_sum_q (lane_sum_q),
        .hypothesis_base (hypothesis_base), .fresh (fresh),
        .peak_hyp (gated_hyp), .peak_mag (gated_mag), .done (gated_done)
    );

    // Registers that pair one to one
    wire paired = golden.held_i == gated.held_i && golden.held_q == gated.held_q
               && golden.held_base == gated.held_base
               && golden.running == gated.running && golden.element == gated.element
               && golden.operand_valid == gated.operand_valid && golden.partial_valid == gated.partial_valid
               && golden.square_valid == gated.square_valid && golden.magnitude_valid == gated.magnitude_valid
               && golden.best_valid == gated.best_valid && golden.peak_hyp == gated.peak_hyp
               && golden.peak_mag == gated.peak_mag && golden.done == gated.done;

    // Pipeline stages agree while they hold a valid element
    wire operand_stage = !golden.operand_valid
                      || (golden.operand == gated.operand && golden.operand_q == gated.operand_q
                          && golden.operand_lane == gated.operand_lane && golden.operand_last == gated.operand_last);
    wire partial_stage = !golden.partial_valid
                      || (golden.square_high == gated.square_high && golden.square_cross == gated.square_cross
                          && golden.square_low == gated.square_low && golden.partial_q == gated.partial_q
                          && golden.partial_lane == gated.partial_lane && golden.partial_last == gated.partial_last);
    wire square_stage = !golden.square_valid
                     || (golden.square == gated.square && golden.square_q == gated.square_q
                         && golden.square_lane == gated.square_lane && golden.square_last == gated.square_last);
    wire in_phase_sum = !(golden.square_valid && golden.square_q) || golden.square_i == gated.square_i;
    wire magnitude_stage = !golden.magnitude_valid
                        || (golden.magnitude == gated.magnitude && golden.magnitude_lane == gated.magnitude_lane
                            && golden.magnitude_last == gated.magnitude_last);

    // A quadrature element always follows the in-phase element of its lane by one stage
    wire order = (!(golden.running && golden.element[0]) || (golden.operand_valid && !golden.operand_q))
              && (!(golden.operand_valid && golden.operand_q) || (golden.partial_valid && !golden.partial_q))
              && (!(golden.partial_valid && golden.partial_q) || (golden.square_valid && !golden.square_q));

    wire relation = paired && operand_stage && partial_stage && square_stage && in_phase_sum && magnitude_stage
                 && order;

    // Power-up: the golden starts in a state that the relation allows
    reg first = 1'b1;
    always @(posedge clk) first <= 1'b0;

    always @* begin
        if (first) assume (relation);
        assert (relation);
        assert (golden_hyp == gated_hyp && golden_mag == gated_mag && golden_done == gated_done);
    end

endmodule
