// Channel estimator. The derotated bins D are summed over each window of W = 2^WINDOW bins with the count of
// bins in use, and at the window's end one scaling pipeline takes the I sum and then the Q sum: the mean by
// RN[n] with rounding, then the division by 2M through RECIP with rounding and saturation. Windows end at most
// every other cycle, and each estimate word is written into every word of its window, one write in two
// cycles, while the next window accumulates.

module ircr_estimator (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        valid,
    input  wire        first,
    input  wire        in_use,
    input  wire [22:0] derotated_i,
    input  wire [22:0] derotated_q,
    input  wire [2:0]  cfg_window,
    input  wire [17:0] cfg_recip,
    output reg         write_request,
    output reg  [7:0]  write_address,
    output reg  [31:0] write_data,
    output reg         done
);

    // Window size
    reg [5:0] window_mask;

    always @(*) begin
        case (cfg_window)
            3'd0, 3'd1: window_mask = 6'd1;
            3'd2:       window_mask = 6'd3;
            3'd3:       window_mask = 6'd7;
            3'd4:       window_mask = 6'd15;
            3'd5:       window_mask = 6'd31;
            default:    window_mask = 6'd63;
        endcase
    end

    // In-use flag, aligned with D
    reg use_delayed;
    reg bin_in_use;

    always @(posedge clk) begin
        use_delayed <= in_use;
        bin_in_use  <= use_delayed;
    end

    // Window sums
    reg  [8:0]         bin_count;
    wire [8:0]         position = first ? 9'd0 : bin_count;
    wire               window_start = (position[5:0] & window_mask) == 6'd0;
    wire               window_end = (position[5:0] & window_mask) == window_mask;
    wire signed [28:0] addend_i = {{6{derotated_i[22]}}, derotated_i};
    wire signed [28:0] addend_q = {{6{derotated_q[22]}}, derotated_q};
    reg  signed [28:0] window_sum_i;
    reg  signed [28:0] window_sum_q;
    reg  [6:0]         window_count;
    reg                window_done;

    always @(posedge clk) begin
        if (valid) begin
            bin_count <= position + 9'd1;
            if (window_start) begin
                window_sum_i <= addend_i;
                window_sum_q <= addend_q;
                window_count <= {6'd0, bin_in_use};
            end else begin
                window_sum_i <= window_sum_i + addend_i;
                window_sum_q <= window_sum_q + addend_q;
                window_count <= window_count + {6'd0, bin_in_use};
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            window_done <= 1'b0;
        end else begin
            window_done <= valid & window_end;
        end
    end

    // Held window: the I sum goes to the multiplier first, the Q sum one cycle later
    wire [16:0]        reciprocal_count;
    reg  signed [28:0] operand;
    reg  signed [28:0] waiting_q;
    reg  [16:0]        held_reciprocal;
    reg                scale_i;
    reg                scale_q;

    ircr_recip_table u_recip_table (
        .count (window_count),
        .value (reciprocal_count)
    );

    always @(posedge clk) begin
        if (window_done) begin
            operand         <= window_sum_i;
            waiting_q       <= window_sum_q;
            held_reciprocal <= reciprocal_count;
        end else if (scale_i) begin
            operand <= waiting_q;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            scale_i <= 1'b0;
            scale_q <= 1'b0;
        end else begin
            scale_i <= window_done;
            scale_q <= scale_i;
        end
    end

    // Mean: products with RN in three slices
    wire signed [6:0]  reciprocal_low = {1'b0, held_reciprocal[5:0]};
    wire signed [6:0]  reciprocal_middle = {1'b0, held_reciprocal[11:6]};
    wire signed [5:0]  reciprocal_high = {1'b0, held_reciprocal[16:12]};
    reg  signed [35:0] mean_low;
    reg  signed [35:0] mean_middle;
    reg  signed [34:0] mean_high;
    reg                mean_products_valid;
    reg                mean_products_q;

    always @(posedge clk) begin
        mean_low    <= operand * reciprocal_low;
        mean_middle <= operand * reciprocal_middle;
        mean_high   <= operand * reciprocal_high;
    end

    // Mean: sum and round
    wire signed [46:0] mean_sum = {mean_high, 12'd0} + {{5{mean_middle[35]}}, mean_middle, 6'd0}
                                + {{11{mean_low[35]}}, mean_low} + 47'sd32768;
    reg  signed [23:0] mean;
    reg                mean_valid;
    reg                mean_q;

    always @(posedge clk) begin
        mean <= mean_sum[39:16];
    end

    // Estimate: products with RECIP in three slices, from a local copy of RECIP
    reg  [17:0]        recip;
    wire signed [6:0]  recip_low = {1'b0, recip[5:0]};
    wire signed [6:0]  recip_middle = {1'b0, recip[11:6]};
    wire signed [6:0]  recip_high = {1'b0, recip[17:12]};
    reg  signed [30:0] estimate_low;
    reg  signed [30:0] estimate_middle;
    reg  signed [30:0] estimate_high;
    reg                estimate_products_valid;
    reg                estimate_products_q;

    always @(posedge clk) begin
        recip <= cfg_recip;
    end

    always @(posedge clk) begin
        estimate_low    <= mean * recip_low;
        estimate_middle <= mean * recip_middle;
        estimate_high   <= mean * recip_high;
    end

    // Estimate: sum, round and saturate
    wire signed [42:0] estimate_sum = {estimate_high, 12'd0} + {{6{estimate_middle[30]}}, estimate_middle, 6'd0}
                                    + {{12{estimate_low[30]}}, estimate_low} + 43'sd131072;
    wire signed [24:0] estimate_wide = estimate_sum[42:18];
    wire               estimate_low_limit = estimate_wide[24] & ~(&estimate_wide[23:15]);
    wire               estimate_high_limit = ~estimate_wide[24] & (|estimate_wide[23:15]);
    wire [15:0]        estimate = estimate_low_limit ? 16'h8000 : (estimate_high_limit ? 16'h7fff : estimate_wide[15:0]);
    reg  [15:0]        estimate_i;

    // Stage flags
    always @(posedge clk) begin
        if (core_reset) begin
            mean_products_valid     <= 1'b0;
            mean_products_q         <= 1'b0;
            mean_valid              <= 1'b0;
            mean_q                  <= 1'b0;
            estimate_products_valid <= 1'b0;
            estimate_products_q     <= 1'b0;
        end else begin
            mean_products_valid     <= scale_i | scale_q;
            mean_products_q         <= scale_q;
            mean_valid              <= mean_products_valid;
            mean_q                  <= mean_products_q;
            estimate_products_valid <= mean_valid;
            estimate_products_q     <= mean_q;
        end
    end

    wire word_ready = estimate_products_valid & estimate_products_q;

    always @(posedge clk) begin
        if (estimate_products_valid & ~estimate_products_q) begin
            estimate_i <= estimate;
        end
    end

    // Writes of the window's words
    reg [5:0] writes_left;

    always @(posedge clk) begin
        if (word_ready) begin
            write_data <= {estimate, estimate_i};
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            write_request <= 1'b0;
            write_address <= 8'd255;
            writes_left   <= 6'd0;
            done          <= 1'b0;
        end else begin
            done <= write_request & (write_address == 8'd255);
            if (valid & first) begin
                write_address <= 8'd255;
            end
            if (word_ready) begin
                write_request <= 1'b1;
                write_address <= write_address + 8'd1;
                writes_left   <= {1'b0, window_mask[5:1]};
            end else if (write_request) begin
                write_request <= 1'b0;
            end else if (writes_left != 6'd0) begin
                write_request <= 1'b1;
                write_address <= write_address + 8'd1;
                writes_left   <= writes_left - 6'd1;
            end
        end
    end

    // The low bits only carry into the rounding
    wire unused_fraction = ^{mean_sum[46:40], mean_sum[15:0], estimate_sum[17:0]};

endmodule
