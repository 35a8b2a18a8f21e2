// Resolver datapath: strip, lanes, peak detector, rotator, estimator and regenerator, with the memory requests
// of one pass at a time. A pass runs a front of 512 bins, one a cycle from the cycle after pass_start, and every
// request and strobe is a fixed delay of the front, with the bin's slot at the strip four cycles behind it.
// Each bin carries the tags of its own pass down the delay line, and what later stages need of the pass context
// is copied before the next pass may start, which lets correlation passes follow each other closely.

module ircr_datapath #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         clk_lanes,
    input  wire         clk_rotator,
    input  wire         core_reset,

    input  wire         pass_start,
    input  wire [1:0]   pass_kind,
    input  wire         pass_first,
    input  wire [1:0]   pass_buffer,
    input  wire [4:0]   pass_index,
    input  wire [1:0]   pass_modem,
    input  wire         peak_clear,
    input  wire [15:0]  cfg_base,
    input  wire [15:0]  cfg_step,
    input  wire [2:0]   cfg_window,
    input  wire [17:0]  cfg_recip,
    input  wire [5:0]   est_hyp,

    output reg          issue_done,
    output reg          pass_done,
    output wire [5:0]   peak_hyp,
    output wire [31:0]  peak_mag,

    output reg  [3:0]   cap_men,
    output reg  [8:0]   cap_addr,
    input  wire [127:0] cap_dout,
    output reg          res_a_men,
    output reg  [8:0]   res_a_addr,
    input  wire [31:0]  res_a_dout,
    output reg          res_b_men,
    output reg  [8:0]   res_b_addr,
    output reg  [31:0]  res_b_din,
    output reg          pre_men,
    output reg  [5:0]   pre_addr,
    input  wire [63:0]  pre_dout,
    output reg  [3:0]   est_men,
    output reg          est_wen,
    output reg  [7:0]   est_addr,
    output reg  [31:0]  est_din,
    input  wire [127:0] est_dout
);

    localparam [1:0] CORRELATION = 2'd0;
    localparam [1:0] ESTIMATION = 2'd1;
    localparam [1:0] REGENERATION = 2'd2;

    // A request valid in cycle t has its word in the wrapper's dout_q in cycle t + READ_LATENCY
    localparam READ_LATENCY = 2;

    localparam TAG_LAST = 0;
    localparam TAG_FIRST = 1;
    localparam TAG_COPY = 2;
    localparam TAG_CORRELATION = 3;
    localparam TAG_ESTIMATION = 4;
    localparam TAG_REGENERATION = 5;
    localparam STAGES = 7;

    localparam [7:0] LANES_FACTOR = LANES[7:0];

    // Pass context, taken at pass_start; the front starts one cycle later
    wire [7:0]       start_base = pass_index * LANES_FACTOR;
    wire [LANES-1:0] start_lanes;
    reg  [2:0]       context_kind;
    reg              context_copy;
    reg  [1:0]       context_buffer;
    reg  [1:0]       context_modem;
    reg  [7:0]       context_base;
    reg  [7:0]       context_hypothesis;
    reg              context_fresh;
    reg  [LANES-1:0] context_lanes;
    reg              opening;
    reg              clear_pending;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : start_lane
            localparam [7:0] OFFSET = lane;
            assign start_lanes[lane] = start_base + OFFSET <= 8'd63;
        end
    endgenerate

    always @(posedge clk_lanes) begin
        if (pass_start) begin
            context_kind       <= {pass_kind == REGENERATION, pass_kind == ESTIMATION, pass_kind == CORRELATION};
            context_copy       <= pass_first & (pass_kind == CORRELATION);
            context_buffer     <= pass_buffer;
            context_modem      <= pass_modem;
            context_base       <= start_base;
            context_hypothesis <= (pass_kind == CORRELATION) ? start_base : {2'b00, est_hyp};
            context_fresh      <= clear_pending | peak_clear;
            context_lanes      <= start_lanes;
        end
    end

    always @(posedge clk_lanes) begin
        if (core_reset) begin
            opening <= 1'b0;
        end else begin
            opening <= pass_start;
        end
    end

    // A clear may come while the lanes clock is stopped
    always @(posedge clk) begin
        if (core_reset) begin
            clear_pending <= 1'b0;
        end else if (pass_start & (pass_kind == CORRELATION)) begin
            clear_pending <= 1'b0;
        end else if (peak_clear) begin
            clear_pending <= 1'b1;
        end
    end

    // Phase increment of the pass, ready two cycles after the context
    reg [15:0] hypothesis_product;
    reg [15:0] pass_increment;

    always @(posedge clk_lanes) begin
        hypothesis_product <= cfg_step * {8'd0, context_hypothesis};
        pass_increment     <= cfg_base + hypothesis_product;
    end

    // Front
    reg  [5:0] front_tag;
    reg  [8:0] front_bin;
    wire       front_more = (|front_tag[TAG_REGENERATION:TAG_CORRELATION]) & ~front_tag[TAG_LAST];
    wire [2:0] next_kind = opening ? context_kind
                         : (front_more ? front_tag[TAG_REGENERATION:TAG_CORRELATION] : 3'b000);
    wire       next_copy = opening ? context_copy : (front_more & front_tag[TAG_COPY]);
    wire [8:0] next_bin = opening ? 9'd0 : front_bin + 9'd1;
    wire       next_last = (next_bin == 9'd511) & (|next_kind);

    always @(posedge clk_lanes) begin
        if (core_reset) begin
            front_tag <= 6'd0;
            front_bin <= 9'd0;
        end else begin
            front_tag <= {next_kind, next_copy, opening, next_last};
            if (opening | front_more) begin
                front_bin <= next_bin;
            end
        end
    end

    // Tag delay line, stage 4 being the slot of the bin
    reg     [5:0] tag_stage [1:STAGES];
    integer       stage;

    always @(posedge clk_lanes) begin
        if (core_reset) begin
            for (stage = 1; stage <= STAGES; stage = stage + 1) begin
                tag_stage[stage] <= 6'd0;
            end
        end else begin
            tag_stage[1] <= front_tag;
            for (stage = 2; stage <= STAGES; stage = stage + 1) begin
                tag_stage[stage] <= tag_stage[stage - 1];
            end
        end
    end

    // Preamble reads, one word for eight bins
    always @(posedge clk_lanes) begin
        if (core_reset) begin
            pre_men  <= 1'b0;
            pre_addr <= 6'd0;
        end else begin
            pre_men <= (|next_kind) & (next_bin[2:0] == 3'd0);
            if ((|next_kind) & (next_bin[2:0] == 3'd0)) begin
                pre_addr <= next_bin[8:3];
            end
        end
    end

    // Capture reads in the first pass
    wire capture_read = front_tag[TAG_COPY];

    always @(posedge clk_lanes) begin
        if (core_reset) begin
            cap_men  <= 4'd0;
            cap_addr <= 9'd0;
        end else begin
            cap_men <= capture_read ? (4'b0001 << context_buffer) : 4'b0000;
            if (capture_read) begin
                cap_addr <= front_bin;
            end
        end
    end

    // Residual reads
    wire forward_read = (tag_stage[1][TAG_CORRELATION] & ~tag_stage[1][TAG_COPY]) | tag_stage[1][TAG_ESTIMATION];
    wire backward_read = tag_stage[3][TAG_REGENERATION];
    wire read_first = forward_read ? tag_stage[1][TAG_FIRST] : tag_stage[3][TAG_FIRST];

    always @(posedge clk_lanes) begin
        if (core_reset) begin
            res_a_men  <= 1'b0;
            res_a_addr <= 9'd0;
        end else begin
            res_a_men <= forward_read | backward_read;
            if (forward_read | backward_read) begin
                res_a_addr <= read_first ? 9'd0 : res_a_addr + 9'd1;
            end
        end
    end

    // Estimate RAM requests
    wire       estimate_read = next_kind[2] & ~next_bin[0];
    wire       write_request;
    wire [7:0] write_address;
    wire [31:0] write_data;

    always @(posedge clk_rotator) begin
        if (core_reset) begin
            est_men  <= 4'd0;
            est_wen  <= 1'b0;
            est_addr <= 8'd0;
            est_din  <= 32'd0;
        end else if (write_request) begin
            est_men  <= 4'b0001 << context_modem;
            est_wen  <= 1'b1;
            est_addr <= write_address;
            est_din  <= write_data;
        end else if (estimate_read) begin
            est_men  <= 4'b0001 << context_modem;
            est_wen  <= 1'b0;
            est_addr <= next_bin[8:1];
        end else begin
            est_men <= 4'd0;
            est_wen <= 1'b0;
        end
    end

    // Read data strobes
    reg [4*READ_LATENCY-1:0] capture_delay;
    reg [READ_LATENCY:0]     preamble_delay;
    reg [4*READ_LATENCY-1:0] estimate_delay;

    always @(posedge clk_lanes) begin
        if (core_reset) begin
            capture_delay  <= {4*READ_LATENCY{1'b0}};
            preamble_delay <= {(READ_LATENCY+1){1'b0}};
        end else begin
            capture_delay  <= {capture_delay[4*READ_LATENCY-5:0], cap_men};
            preamble_delay <= {preamble_delay[READ_LATENCY-1:0], pre_men};
        end
    end

    always @(posedge clk_rotator) begin
        if (core_reset) begin
            estimate_delay <= {4*READ_LATENCY{1'b0}};
        end else begin
            estimate_delay <= {estimate_delay[4*READ_LATENCY-5:0], est_men & {4{~est_wen}}};
        end
    end

    wire [3:0] capture_load = capture_delay[4*READ_LATENCY-1 -: 4];
    wire       preamble_load = preamble_delay[READ_LATENCY-1];
    wire       word_load = preamble_delay[READ_LATENCY];
    wire [3:0] estimate_load = estimate_delay[4*READ_LATENCY-1 -: 4];

    // Lanes of the pass
    reg [LANES-1:0] lanes_active;

    always @(posedge clk_lanes) begin
        if (core_reset) begin
            lanes_active <= {LANES{1'b0}};
        end else if (tag_stage[2][TAG_CORRELATION] & tag_stage[2][TAG_FIRST]) begin
            lanes_active <= context_lanes;
        end
    end

    wire [LANES-1:0] lane_step = {LANES{tag_stage[3][TAG_CORRELATION]}} & lanes_active;
    wire [LANES-1:0] lane_load = {LANES{tag_stage[4][TAG_CORRELATION]}} & lanes_active;
    wire             lane_first = tag_stage[3][TAG_FIRST];

    // Issue and closing of a pass
    wire capture_issue_last = front_tag[TAG_COPY] & front_tag[TAG_LAST];
    wire forward_issue_last = forward_read & tag_stage[1][TAG_LAST];
    wire backward_issue_last = backward_read & tag_stage[3][TAG_LAST];
    wire correlation_issue_last = capture_issue_last | (forward_issue_last & tag_stage[1][TAG_CORRELATION]);
    reg  [7:0] closing_base;
    reg        closing_fresh;

    always @(posedge clk_lanes) begin
        if (correlation_issue_last) begin
            closing_base  <= context_base;
            closing_fresh <= context_fresh;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            issue_done <= 1'b0;
        end else begin
            issue_done <= capture_issue_last | forward_issue_last | backward_issue_last;
        end
    end

    // Strip
    wire [LANES*21-1:0] lane_stripped_i;
    wire [LANES*21-1:0] lane_stripped_q;
    wire [20:0]         rotator_stripped_i;
    wire [20:0]         rotator_stripped_q;
    wire                rotator_in_use;
    wire [31:0]         capture_data;
    wire [7:0]          preamble_bin;

    ircr_strip #(
        .LANES (LANES)
    ) u_strip (
        .clk                (clk_lanes),
        .cap_dout           (cap_dout),
        .res_a_dout         (res_a_dout),
        .pre_dout           (pre_dout),
        .capture_load       (capture_load),
        .preamble_load      (preamble_load),
        .word_load          (word_load),
        .from_capture       (tag_stage[4][TAG_COPY]),
        .lane_load          (lane_load),
        .rotator_load       (tag_stage[4][TAG_ESTIMATION]),
        .lane_stripped_i    (lane_stripped_i),
        .lane_stripped_q    (lane_stripped_q),
        .rotator_stripped_i (rotator_stripped_i),
        .rotator_stripped_q (rotator_stripped_q),
        .rotator_in_use     (rotator_in_use),
        .capture_data       (capture_data),
        .preamble_bin       (preamble_bin)
    );

    // Lanes
    wire [LANES*32-1:0] lane_sum_i;
    wire [LANES*32-1:0] lane_sum_q;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            ircr_lane #(
                .LANE (lane)
            ) u_lane (
                .clk            (clk_lanes),
                .core_reset     (core_reset),
                .step           (lane_step[lane]),
                .first          (lane_first),
                .pass_increment (pass_increment),
                .cfg_step       (cfg_step),
                .stripped_i     (lane_stripped_i[21*lane +: 21]),
                .stripped_q     (lane_stripped_q[21*lane +: 21]),
                .sum_i          (lane_sum_i[32*lane +: 32]),
                .sum_q          (lane_sum_q[32*lane +: 32])
            );
        end
    endgenerate

    // Peak
    wire peak_done;

    ircr_peak #(
        .LANES (LANES)
    ) u_peak (
        .clk             (clk_lanes),
        .core_reset      (core_reset),
        .capture         (tag_stage[7][TAG_CORRELATION] & tag_stage[7][TAG_LAST]),
        .lane_sum_i      (lane_sum_i),
        .lane_sum_q      (lane_sum_q),
        .hypothesis_base (closing_base),
        .fresh           (closing_fresh),
        .peak_hyp        (peak_hyp),
        .peak_mag        (peak_mag),
        .done            (peak_done)
    );

    // Rotator
    wire [15:0] estimate_i;
    wire [15:0] estimate_q;
    wire [33:0] rotated_i;
    wire [33:0] rotated_q;
    wire        rotator_estimation = tag_stage[3][TAG_ESTIMATION];
    wire        rotator_regeneration = tag_stage[1][TAG_REGENERATION];

    ircr_rotator u_rotator (
        .clk            (clk_rotator),
        .step           (rotator_estimation | rotator_regeneration),
        .first          ((rotator_estimation & tag_stage[3][TAG_FIRST])
                         | (rotator_regeneration & tag_stage[1][TAG_FIRST])),
        .backward       (rotator_regeneration),
        .pass_increment (pass_increment),
        .stripped_i     (rotator_stripped_i),
        .stripped_q     (rotator_stripped_q),
        .estimate_i     (estimate_i),
        .estimate_q     (estimate_q),
        .rotated_i      (rotated_i),
        .rotated_q      (rotated_q)
    );

    // Estimator
    wire estimate_done;

    ircr_estimator u_estimator (
        .clk           (clk_rotator),
        .core_reset    (core_reset),
        .valid         (tag_stage[7][TAG_ESTIMATION]),
        .first         (tag_stage[7][TAG_FIRST]),
        .in_use        (rotator_in_use),
        .derotated_i   (rotated_i[33:11]),
        .derotated_q   (rotated_q[33:11]),
        .cfg_window    (cfg_window),
        .cfg_recip     (cfg_recip),
        .write_request (write_request),
        .write_address (write_address),
        .write_data    (write_data),
        .done          (estimate_done)
    );

    // Regenerator
    wire [31:0] difference;

    ircr_regen u_regen (
        .clk             (clk_rotator),
        .est_dout        (est_dout),
        .estimate_load   (estimate_load),
        .estimate_i      (estimate_i),
        .estimate_q      (estimate_q),
        .rotated_i       (rotated_i[27:0]),
        .rotated_q       (rotated_q[27:0]),
        .preamble_bin    (preamble_bin),
        .subtrahend_load (tag_stage[5][TAG_REGENERATION]),
        .res_a_dout      (res_a_dout),
        .difference      (difference)
    );

    // Residual writes: the copy in the first pass, the subtraction in regeneration
    wire copy_write = tag_stage[4][TAG_COPY];
    wire subtract_write = tag_stage[6][TAG_REGENERATION];
    wire write_first = copy_write ? tag_stage[4][TAG_FIRST] : tag_stage[6][TAG_FIRST];
    reg  residual_subtracting;

    always @(posedge clk_lanes) begin
        if (core_reset) begin
            res_b_men            <= 1'b0;
            res_b_addr           <= 9'd0;
            res_b_din            <= 32'd0;
            residual_subtracting <= 1'b0;
        end else begin
            res_b_men            <= copy_write | subtract_write;
            residual_subtracting <= subtract_write;
            if (copy_write | subtract_write) begin
                res_b_addr <= write_first ? 9'd0 : res_b_addr + 9'd1;
                res_b_din  <= copy_write ? capture_data : difference;
            end
        end
    end

    // Pass done
    always @(posedge clk) begin
        if (core_reset) begin
            pass_done <= 1'b0;
        end else begin
            pass_done <= peak_done | estimate_done | (tag_stage[7][TAG_REGENERATION] & tag_stage[7][TAG_LAST]);
        end
    end

    // Residual checks. The macro has no collision logic, so a read of the bin being written returns nothing
    // defined, and the pass after a regeneration must find every bin already written back.
    // The checks start with the first reset. Before it the registers hold a random power-up state, and a
    // one-bit flag would look armed half the time, so a 32-bit key stands for it.
    localparam [31:0] CHECK_KEY = 32'h5A3C_96E1;

    reg        subtract_issue_done;
    reg [9:0]  subtracted_bins;
    reg [9:0]  checked_bins;
    reg        check_armed;
    reg [31:0] check_key;

    wire checking = (check_key == CHECK_KEY);

    always @(posedge clk) begin
        if (core_reset) begin
            check_key <= CHECK_KEY;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            subtract_issue_done <= 1'b0;
            subtracted_bins     <= 10'd0;
            checked_bins        <= 10'd0;
            check_armed         <= 1'b0;
        end else begin
            subtract_issue_done <= backward_issue_last;

            if (checking & res_a_men & res_b_men) begin
                assert (res_a_addr != res_b_addr)
                    else $error("residual port A reads bin %0d in the cycle port B writes it", res_a_addr);
            end

            if (checking & res_b_men & residual_subtracting) begin
                assert ({1'b0, res_b_addr} == subtracted_bins)
                    else $error("residual bin %0d subtracted out of order or before the last subtraction was read back",
                                res_b_addr);
                subtracted_bins <= subtracted_bins + 10'd1;
            end

            if (checking & pass_start & check_armed) begin
                assert (checked_bins == 10'd0)
                    else $error("a pass started after reading back only %0d subtracted bins", checked_bins);
            end

            if (subtract_issue_done) begin
                check_armed  <= 1'b1;
                checked_bins <= 10'd0;
            end else if (check_armed & res_a_men) begin
                assert (!checking | (({1'b0, res_a_addr} == checked_bins) & ({1'b0, res_a_addr} < subtracted_bins)))
                    else $error("residual bin %0d read back before its write-back or out of order", res_a_addr);
                checked_bins <= checked_bins + 10'd1;
                if (checked_bins == 10'd511) begin
                    check_armed     <= 1'b0;
                    subtracted_bins <= 10'd0;
                end
            end
        end
    end

endmodule
