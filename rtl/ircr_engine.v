// Pass sequencer, result hand-off, root clock-gate enables and BIST hand-over
//
// The engine takes the oldest full capture buffer, latches the settings and
// runs iterations of correlation passes, a threshold compare, an estimation
// pass and a regeneration pass until four modems are found or no peak clears
// the threshold. A correlation pass that is not the last of its iteration, and
// a regeneration pass, let the next pass start as soon as they have issued
// their last read, and any other pass is waited out. For BIST the engine drains
// everything, switches the macros with their clocks stopped and grants the
// controller, then undoes it all when the TAP drops the request.

module ircr_engine #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         core_reset,

    input  wire         run,
    input  wire         release_request,
    input  wire [31:0]  threshold,
    input  wire [15:0]  base,
    input  wire [15:0]  step,
    input  wire [2:0]   window,
    input  wire [17:0]  recip,

    output reg          busy,
    output reg          valid,
    output reg          bist_active,
    output reg          preamble_lost,
    output reg          core_reset_mark,
    output reg          run_clear,
    output reg  [2:0]   result_count,
    output reg  [1:0]   result_buffer,
    output reg  [19:0]  cycles,
    output reg  [23:0]  delays,
    output reg  [127:0] magnitudes,

    input  wire         capture_full_ready,
    input  wire [1:0]   capture_full_index,
    input  wire         capture_idle,
    input  wire         capture_clock_request,
    input  wire         capture_ram_clock_request,
    output reg          capture_hold,
    output wire         capture_free_all,
    output wire         capture_take,
    output wire         capture_release,

    input  wire         preamble_write_pending,
    input  wire         preamble_write_held,
    input  wire         preamble_written,
    input  wire         window_idle,
    input  wire         window_preamble_clock_request,
    input  wire         window_estimate_clock_request,

    output reg          pass_start,
    output reg  [1:0]   pass_kind,
    output reg          pass_first,
    output reg  [1:0]   pass_buffer,
    output reg  [4:0]   pass_index,
    output reg  [1:0]   pass_modem,
    output reg          peak_clear,
    output reg  [15:0]  cfg_base,
    output reg  [15:0]  cfg_step,
    output reg  [2:0]   cfg_window,
    output reg  [17:0]  cfg_recip,
    output reg  [5:0]   est_hyp,
    input  wire         issue_done,
    input  wire         pass_done,
    input  wire [5:0]   peak_hyp,
    input  wire [31:0]  peak_mag,

    output reg          enable_capture,
    output reg          enable_lanes,
    output reg          enable_rotator,
    output reg          enable_capture_ram,
    output reg          enable_residual_ram,
    output reg          enable_estimate_ram,
    output reg          enable_preamble_ram,
    output reg          enable_bist,

    input  wire         bist_request,
    input  wire         bist_running,
    input  wire         tap_reset,
    output reg          bist_select,
    output reg          bist_grant
);

    localparam integer PASSES    = (64 + LANES - 1) / LANES;
    localparam [4:0]   LAST_PASS = PASSES[4:0] - 5'd1;

    localparam [1:0] CORRELATION  = 2'd0;
    localparam [1:0] ESTIMATION   = 2'd1;
    localparam [1:0] REGENERATION = 2'd2;

    localparam [4:0] IDLE          = 5'd0;
    localparam [4:0] OPEN          = 5'd1;
    localparam [4:0] FIRST         = 5'd2;
    localparam [4:0] CORRELATE     = 5'd3;
    localparam [4:0] RETIRE        = 5'd4;
    localparam [4:0] COMPARE       = 5'd5;
    localparam [4:0] ESTIMATE_OPEN = 5'd6;
    localparam [4:0] ESTIMATE_GO   = 5'd7;
    localparam [4:0] ESTIMATE      = 5'd8;
    localparam [4:0] REGENERATE    = 5'd9;
    localparam [4:0] BIST_DRAIN    = 5'd10;
    localparam [4:0] BIST_CLOSE    = 5'd11;
    localparam [4:0] BIST_SWITCH   = 5'd12;
    localparam [4:0] BIST_OPEN     = 5'd13;
    localparam [4:0] BIST_RUN      = 5'd14;
    localparam [4:0] BIST_STOP     = 5'd15;
    localparam [4:0] BIST_CLOSE_2  = 5'd16;
    localparam [4:0] BIST_SWITCH_2 = 5'd17;
    localparam [4:0] BIST_END      = 5'd18;

    reg [4:0]  state;
    reg [1:0]  modem;
    reg [1:0]  in_flight;
    reg [31:0] cfg_threshold;
    reg        release_seen;
    reg        resolve_hold;
    reg        first_pass_hold;
    reg        rotator_hold;
    reg        regeneration_retiring;
    reg        bist_open;
    reg [1:0]  stop_count;

    wire bist_state = (state >= BIST_DRAIN);

    wire start = (state == IDLE) && run && !valid && !bist_request && !run_clear &&
                 !preamble_write_pending && !preamble_write_held && capture_full_ready;

    wire found = (peak_mag > cfg_threshold);

    wire finish = ((state == COMPARE) && !found) ||
                  ((state == ESTIMATE) && (in_flight == 2'd0) && !pass_start && (modem == 2'd3));

    wire release_edge = release_request && !release_seen;

    assign capture_take     = start;
    assign capture_release  = finish;
    assign capture_free_all = (state == BIST_END);

    // Passes in flight
    always @(posedge clk) begin
        if (core_reset) begin
            in_flight <= 2'd0;
        end else begin
            in_flight <= in_flight + {1'b0, pass_start} - {1'b0, pass_done};
        end
    end

    // Sequencer
    always @(posedge clk) begin
        if (core_reset) begin
            state                 <= IDLE;
            modem                 <= 2'd0;
            busy                  <= 1'b0;
            resolve_hold          <= 1'b0;
            first_pass_hold       <= 1'b0;
            rotator_hold          <= 1'b0;
            regeneration_retiring <= 1'b0;
            pass_start            <= 1'b0;
            pass_kind             <= CORRELATION;
            pass_first            <= 1'b0;
            pass_buffer           <= 2'd0;
            pass_index            <= 5'd0;
            pass_modem            <= 2'd0;
            peak_clear            <= 1'b0;
            est_hyp               <= 6'd0;
            bist_active           <= 1'b0;
            capture_hold          <= 1'b0;
            bist_open             <= 1'b0;
            bist_select           <= 1'b0;
            bist_grant            <= 1'b0;
            stop_count            <= 2'd0;
        end else begin
            pass_start <= 1'b0;
            peak_clear <= 1'b0;

            // The first pass and a regeneration pass are the oldest in
            // flight until they retire, so the next pass_done is theirs.
            if (pass_done) begin
                first_pass_hold       <= 1'b0;
                regeneration_retiring <= 1'b0;
                if (regeneration_retiring) begin
                    rotator_hold <= 1'b0;
                end
            end

            if (bist_request && !bist_state) begin
                // BIST takes over from any functional state
                state        <= BIST_DRAIN;
                busy         <= 1'b0;
                bist_active  <= 1'b1;
                capture_hold <= 1'b1;
            end else begin
                case (state)
                    IDLE: begin
                        if (start) begin
                            state           <= OPEN;
                            busy            <= 1'b1;
                            resolve_hold    <= 1'b1;
                            first_pass_hold <= 1'b1;
                            modem           <= 2'd0;
                            pass_buffer     <= capture_full_index;
                        end
                    end

                    OPEN: begin
                        state      <= FIRST;
                        peak_clear <= 1'b1;
                    end

                    FIRST: begin
                        state      <= CORRELATE;
                        pass_start <= 1'b1;
                        pass_kind  <= CORRELATION;
                        pass_first <= 1'b1;
                        pass_index <= 5'd0;
                    end

                    CORRELATE: begin
                        if (issue_done) begin
                            if (pass_index == LAST_PASS) begin
                                state <= RETIRE;
                            end else begin
                                pass_start <= 1'b1;
                                pass_first <= 1'b0;
                                pass_index <= pass_index + 1'b1;
                            end
                        end
                    end

                    RETIRE: begin
                        if (in_flight == 2'd0) begin
                            state <= COMPARE;
                        end
                    end

                    COMPARE: begin
                        if (found) begin
                            state        <= ESTIMATE_OPEN;
                            est_hyp      <= peak_hyp;
                            rotator_hold <= 1'b1;
                        end else begin
                            state        <= IDLE;
                            busy         <= 1'b0;
                            resolve_hold <= 1'b0;
                        end
                    end

                    ESTIMATE_OPEN: begin
                        state <= ESTIMATE_GO;
                    end

                    ESTIMATE_GO: begin
                        state      <= ESTIMATE;
                        pass_start <= 1'b1;
                        pass_kind  <= ESTIMATION;
                        pass_first <= 1'b0;
                        pass_modem <= modem;
                    end

                    // in_flight counts the estimation pass from the cycle
                    // after its pass_start
                    ESTIMATE: begin
                        if ((in_flight == 2'd0) && !pass_start) begin
                            if (modem == 2'd3) begin
                                state        <= IDLE;
                                busy         <= 1'b0;
                                resolve_hold <= 1'b0;
                                rotator_hold <= 1'b0;
                            end else begin
                                state                 <= REGENERATE;
                                pass_start            <= 1'b1;
                                pass_kind             <= REGENERATION;
                                peak_clear            <= 1'b1;
                                regeneration_retiring <= 1'b1;
                            end
                        end
                    end

                    REGENERATE: begin
                        if (issue_done) begin
                            state      <= CORRELATE;
                            modem      <= modem + 1'b1;
                            pass_start <= 1'b1;
                            pass_kind  <= CORRELATION;
                            pass_index <= 5'd0;
                        end
                    end

                    BIST_DRAIN: begin
                        if ((in_flight == 2'd0) && capture_idle && window_idle) begin
                            state           <= BIST_CLOSE;
                            resolve_hold    <= 1'b0;
                            first_pass_hold <= 1'b0;
                            rotator_hold    <= 1'b0;
                        end
                    end

                    // The select switches each macro's clock as well, so it
                    // changes only while every macro gate is closed.
                    BIST_CLOSE: begin
                        state <= BIST_SWITCH;
                    end

                    BIST_SWITCH: begin
                        state       <= BIST_OPEN;
                        bist_select <= 1'b1;
                        bist_open   <= 1'b1;
                    end

                    BIST_OPEN: begin
                        state      <= BIST_RUN;
                        bist_grant <= 1'b1;
                    end

                    BIST_RUN: begin
                        if (!bist_request) begin
                            state      <= BIST_STOP;
                            bist_grant <= 1'b0;
                            stop_count <= 2'd3;
                        end
                    end

                    // The controller and collars need a few edges to take
                    // their pins low after the grant falls.
                    BIST_STOP: begin
                        if (stop_count != 2'd0) begin
                            stop_count <= stop_count - 1'b1;
                        end else if (!bist_running) begin
                            state     <= BIST_CLOSE_2;
                            bist_open <= 1'b0;
                        end
                    end

                    BIST_CLOSE_2: begin
                        state <= BIST_SWITCH_2;
                    end

                    BIST_SWITCH_2: begin
                        state       <= BIST_END;
                        bist_select <= 1'b0;
                    end

                    BIST_END: begin
                        state        <= IDLE;
                        bist_active  <= 1'b0;
                        capture_hold <= 1'b0;
                    end

                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // Settings latched at the start
    always @(posedge clk) begin
        if (core_reset) begin
            cfg_threshold <= 32'hFFFF_FFFF;
            cfg_base      <= 16'd0;
            cfg_step      <= 16'd128;
            cfg_window    <= 3'd1;
            cfg_recip     <= 18'd0;
        end else if (start) begin
            cfg_threshold <= threshold;
            cfg_base      <= base;
            cfg_step      <= step;
            cfg_window    <= window;
            cfg_recip     <= recip;
        end
    end

    // Results
    always @(posedge clk) begin
        if (core_reset) begin
            result_count  <= 3'd0;
            result_buffer <= 2'd0;
            cycles        <= 20'd0;
            delays        <= 24'd0;
            magnitudes    <= 128'd0;
        end else begin
            if (start) begin
                result_count  <= 3'd0;
                result_buffer <= capture_full_index;
                cycles        <= 20'd0;
            end else if (busy) begin
                cycles <= cycles + 1'b1;
            end

            if ((state == COMPARE) && found) begin
                result_count                <= {1'b0, modem} + 1'b1;
                // One arm a modem: the mutant harness's reading of an indexed part-select
                // loses writes past the first modem in Verilator
                case (modem)
                    2'd0: begin
                        delays[5:0]      <= peak_hyp;
                        magnitudes[31:0] <= peak_mag;
                    end
                    2'd1: begin
                        delays[11:6]      <= peak_hyp;
                        magnitudes[63:32] <= peak_mag;
                    end
                    2'd2: begin
                        delays[17:12]     <= peak_hyp;
                        magnitudes[95:64] <= peak_mag;
                    end
                    default: begin
                        delays[23:18]      <= peak_hyp;
                        magnitudes[127:96] <= peak_mag;
                    end
                endcase
            end
        end
    end

    // Hand-off to software
    always @(posedge clk) begin
        if (core_reset) begin
            valid         <= 1'b0;
            release_seen  <= 1'b0;
            run_clear     <= 1'b0;
        end else begin
            release_seen <= release_request;

            if (finish) begin
                valid <= 1'b1;
            end else if (release_edge || (state == BIST_END)) begin
                valid <= 1'b0;
            end

            // Two cycles long, so the register clock sees it exactly once
            run_clear <= (state == BIST_SWITCH_2) || (state == BIST_END);
        end
    end

    // The table keeps what BIST wrote over a core reset, so PRE_LOST does too.
    // Only a core reset inside a TAP reset clears it, which the chip gives at
    // power-up, when the table holds nothing that software wrote. It is set at
    // the grant, before any collar touches a macro, because a core reset during
    // BIST goes straight to IDLE and never reaches BIST_END.
    always @(posedge clk) begin
        if (core_reset && tap_reset) begin
            preamble_lost <= 1'b0;
        end else if ((state == BIST_OPEN) || (state == BIST_END)) begin
            preamble_lost <= 1'b1;
        end else if (preamble_written) begin
            preamble_lost <= 1'b0;
        end
    end

    always @(posedge clk) begin
        core_reset_mark <= core_reset;
    end

    // Root clock-gate enables, opened one cycle ahead and held open in reset
    always @(posedge clk) begin
        if (core_reset) begin
            enable_capture      <= 1'b1;
            enable_lanes        <= 1'b1;
            enable_rotator      <= 1'b1;
            enable_capture_ram  <= 1'b1;
            enable_residual_ram <= 1'b1;
            enable_estimate_ram <= 1'b1;
            enable_preamble_ram <= 1'b1;
            enable_bist         <= 1'b1;
        end else begin
            enable_capture      <= capture_clock_request;
            enable_lanes        <= resolve_hold;
            enable_rotator      <= rotator_hold;
            enable_capture_ram  <= capture_ram_clock_request | first_pass_hold | bist_open;
            enable_residual_ram <= resolve_hold | bist_open;
            enable_estimate_ram <= rotator_hold | window_estimate_clock_request | bist_open;
            enable_preamble_ram <= resolve_hold | window_preamble_clock_request | bist_open;
            enable_bist         <= bist_open;
        end
    end

endmodule
