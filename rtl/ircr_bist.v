// Memory BIST controller
//
// The TAP's start level is synchronized into clk and passed to the engine as
// bist_request. Once the engine grants the macros, the controller runs every
// collar but the residual's port B, then port B alone, and holds done and the
// fail flags until the next start, while a falling grant stops the collars at
// once. Done and running go back to tck through synchronizers, and the fail
// flags are taken into tck on the first tck edge that sees done. An old run's
// done and flags are hidden from a new start request on.

module ircr_bist (
    input  wire        clk,
    input  wire        clk_bist,
    input  wire        core_reset,
    input  wire        tck,
    input  wire        trst_n,
    output wire        tap_reset,
    input  wire        tap_start,
    output wire        bist_request,
    input  wire        bist_grant,
    output reg         bist_active,
    output reg  [10:0] collar_start,
    input  wire [10:0] collar_done,
    input  wire [10:0] collar_fail,
    output reg         tap_done,
    output wire        tap_running,
    output reg  [9:0]  tap_fail
);

    // Collars 0 to 3 are the capture RAMs, 4 and 5 the residual's ports A
    // and B, 6 to 9 the estimate RAMs and 10 the preamble table. The fail
    // flags keep that order with the residual's two ports in one bit, so
    // bit 4 is the residual, bits 5 to 8 the estimates and bit 9 the preamble.
    localparam [10:0] MAIN_GROUP  = 11'b111_1101_1111;
    localparam [10:0] PORT_B      = 11'b000_0010_0000;

    localparam [1:0] IDLE     = 2'd0;
    localparam [1:0] MAIN     = 2'd1;
    localparam [1:0] WRITE_B  = 2'd2;
    localparam [1:0] COMPLETE = 2'd3;

    // Start request on the always-on clock
    ircr_sync #(
        .WIDTH (1)
    ) u_start_sync (
        .clk      (clk),
        .data_in  (tap_start),
        .data_out (bist_request)
    );

    // TAP reset on the always-on clock, for the engine's power-up clear of PRE_LOST
    wire trst_n_clk;

    ircr_sync #(
        .WIDTH (1)
    ) u_tap_reset_sync (
        .clk      (clk),
        .data_in  (trst_n),
        .data_out (trst_n_clk)
    );

    assign tap_reset = ~trst_n_clk;

    reg [1:0] state;
    reg       running;
    reg       done;
    reg [9:0] fail;

    wire main_done = &(collar_done | ~MAIN_GROUP);
    wire residual_fail = collar_fail[5] | collar_fail[4];

    // Sequencer
    always @(posedge clk_bist) begin
        if (core_reset) begin
            state        <= IDLE;
            collar_start <= 11'd0;
            running      <= 1'b0;
            done         <= 1'b0;
            fail         <= 10'd0;
            bist_active  <= 1'b0;
        end else begin
            bist_active <= (state != IDLE);

            case (state)
                IDLE: begin
                    if (bist_grant) begin
                        state        <= MAIN;
                        collar_start <= MAIN_GROUP;
                        running      <= 1'b1;
                        done         <= 1'b0;
                        fail         <= 10'd0;
                    end
                end

                MAIN: begin
                    if (!bist_grant) begin
                        state        <= IDLE;
                        collar_start <= 11'd0;
                        running      <= 1'b0;
                    end else if (main_done) begin
                        state        <= WRITE_B;
                        collar_start <= PORT_B;
                    end
                end

                WRITE_B: begin
                    if (!bist_grant) begin
                        state        <= IDLE;
                        collar_start <= 11'd0;
                        running      <= 1'b0;
                    end else if (collar_done[5]) begin
                        state        <= COMPLETE;
                        collar_start <= 11'd0;
                        running      <= 1'b0;
                        done         <= 1'b1;
                        fail         <= {collar_fail[10:6], residual_fail, collar_fail[3:0]};
                    end
                end

                default: begin
                    if (!bist_grant) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Done as the TAP sees it. From the request's rising edge until the grant,
    // when the controller clears done, an old run's done stays hidden, also
    // after a TAP reset during the drain. The hide reaches tck within four clk
    // and three tck cycles, and the TAP needs eleven tck cycles from the
    // request's Update-DR to the next capture of BIST_STAT.
    reg request_seen;
    reg result_stale;
    reg done_visible;

    always @(posedge clk) begin
        if (core_reset) begin
            request_seen <= 1'b0;
            result_stale <= 1'b0;
            done_visible <= 1'b0;
        end else begin
            request_seen <= bist_request;
            if (bist_request && !request_seen) begin
                result_stale <= 1'b1;
            end else if (bist_grant) begin
                result_stale <= 1'b0;
            end
            done_visible <= done & ~result_stale;
        end
    end

    // Status into tck
    wire done_tck;

    ircr_sync #(
        .WIDTH (2)
    ) u_status_sync (
        .clk      (tck),
        .data_in  ({done_visible, running}),
        .data_out ({done_tck, tap_running})
    );

    // The fail flags are loaded on the edge that takes done, and both clear
    // together, so the TAP never reads done with fail flags still moving.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tap_done <= 1'b0;
            tap_fail <= 10'd0;
        end else begin
            tap_done <= done_tck;
            if (!done_tck) begin
                tap_fail <= 10'd0;
            end else if (!tap_done) begin
                tap_fail <= fail;
            end
        end
    end

endmodule
