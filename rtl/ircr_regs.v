// Register file, window requests and interrupt on the register clock
//
// Registers answer in the cycle of the access. A preamble or estimate window
// access is handed to the core as a four-phase request and answered when the
// core acknowledges it. Everything read from the core comes straight from
// core registers, and the core's clears arrive as levels or two-cycle pulses.

module ircr_regs #(
    parameter LANES = 4
) (
    input  wire         aclk,
    input  wire         bus_reset,

    input  wire         access,
    input  wire         access_write,
    input  wire [12:2]  access_address,
    input  wire [31:0]  access_wdata,
    input  wire [3:0]   access_wstrb,
    output wire         reply,
    output wire         reply_error,
    output reg  [31:0]  reply_rdata,

    output reg          window_request,
    input  wire         window_acknowledge,
    input  wire         window_error,
    input  wire [31:0]  window_rdata,

    output reg          run,
    output reg          release_request,
    output reg  [31:0]  threshold,
    output reg  [15:0]  base,
    output reg  [15:0]  step,
    output reg  [2:0]   window,
    output reg  [17:0]  recip,
    output reg          irq,

    input  wire         core_reset_mark,
    input  wire         run_clear,
    input  wire [7:0]   buffer_states,
    input  wire         busy,
    input  wire         valid,
    input  wire         bist_active,
    input  wire         preamble_lost,
    input  wire         resync,
    input  wire [7:0]   dropped,
    input  wire [2:0]   result_count,
    input  wire [1:0]   result_buffer,
    input  wire [19:0]  cycles,
    input  wire [23:0]  delays,
    input  wire [127:0] magnitudes
);

    localparam [31:0] ID_VALUE      = 32'h4952_4352;
    localparam [7:0]  VERSION_VALUE = 8'd1;

    localparam [6:0] ID         = 7'h00;
    localparam [6:0] VERSION    = 7'h01;
    localparam [6:0] CTRL       = 7'h02;
    localparam [6:0] RELEASE    = 7'h03;
    localparam [6:0] STATUS     = 7'h04;
    localparam [6:0] IRQ_STATUS = 7'h05;
    localparam [6:0] THRESHOLD  = 7'h06;
    localparam [6:0] PHASE      = 7'h07;
    localparam [6:0] WINDOW     = 7'h08;
    localparam [6:0] RECIP      = 7'h09;
    localparam [6:0] RESULT     = 7'h0A;
    localparam [6:0] CYCLES     = 7'h0B;

    reg irq_enable;
    reg done;
    reg valid_seen;
    reg window_waiting;

    // Decode
    wire [6:0] index        = access_address[8:2];
    wire       low_page     = (access_address[12:9] == 4'b0000);
    wire       preamble     = (access_address[12:9] == 4'b0001);
    wire       estimate     = access_address[12];
    wire       result_row   = low_page && (index[6:3] == 4'b0010);
    wire [1:0] result_modem = index[2:1];
    wire       no_strobe    = (access_wstrb == 4'd0);

    reg readable;
    reg writable;

    always @(*) begin
        readable = 1'b0;
        writable = 1'b0;
        if (low_page) begin
            case (index)
                ID, VERSION, STATUS, RESULT, CYCLES: begin
                    readable = 1'b1;
                end
                CTRL, RELEASE, IRQ_STATUS, THRESHOLD, PHASE, WINDOW, RECIP: begin
                    readable = 1'b1;
                    writable = 1'b1;
                end
                default: begin
                    readable = result_row;
                end
            endcase
        end
    end

    wire window_target = preamble | estimate;
    wire window_access = access & window_target & ~(access_write & (estimate | no_strobe));
    wire local_access  = access & ~window_access;
    wire local_error   = access_write ? ~writable & ~(preamble & no_strobe) : ~readable;
    wire write_enable  = access & access_write & low_page & writable;

    // Replies
    wire window_reply = window_request & window_acknowledge;

    assign reply       = local_access | window_reply;
    assign reply_error = window_reply ? window_error : local_error;

    always @(*) begin
        reply_rdata = 32'd0;
        if (window_reply) begin
            reply_rdata = window_error ? 32'd0 : window_rdata;
        end else if (low_page) begin
            case (index)
                ID:         reply_rdata = ID_VALUE;
                VERSION:    reply_rdata = {16'd0, VERSION_VALUE, LANES[7:0]};
                CTRL:       reply_rdata = {30'd0, irq_enable, run};
                STATUS:     reply_rdata = {8'd0, dropped, 3'd0, resync, preamble_lost, bist_active, valid, busy,
                                           buffer_states};
                IRQ_STATUS: reply_rdata = {31'd0, done};
                THRESHOLD:  reply_rdata = threshold;
                PHASE:      reply_rdata = {step, base};
                WINDOW:     reply_rdata = {29'd0, window};
                RECIP:      reply_rdata = {14'd0, recip};
                RESULT:     reply_rdata = {26'd0, result_buffer, 1'b0, result_count};
                CYCLES:     reply_rdata = {12'd0, cycles};
                default: begin
                    if (result_row && !index[0]) begin
                        reply_rdata = {26'd0, delays[6 * result_modem +: 6]};
                    end else if (result_row) begin
                        reply_rdata = magnitudes[32 * result_modem +: 32];
                    end
                end
            endcase
        end
    end

    // Four-phase window handshake, in which a new request waits for the old
    // acknowledge to fall
    always @(posedge aclk) begin
        if (bus_reset) begin
            window_request <= 1'b0;
            window_waiting <= 1'b0;
        end else if (window_request) begin
            if (window_acknowledge) begin
                window_request <= 1'b0;
            end
        end else if (window_access || window_waiting) begin
            window_request <= ~window_acknowledge;
            window_waiting <= window_acknowledge;
        end
    end

    // Settings
    wire [3:0] byte_write = access_wstrb & {4{write_enable}};

    always @(posedge aclk) begin
        if (bus_reset) begin
            threshold <= 32'hFFFF_FFFF;
            base      <= 16'd0;
            step      <= 16'd128;
            window    <= 3'd3;
            recip     <= 18'd0;
        end else begin
            if (index == THRESHOLD) begin
                if (byte_write[0]) threshold[7:0]   <= access_wdata[7:0];
                if (byte_write[1]) threshold[15:8]  <= access_wdata[15:8];
                if (byte_write[2]) threshold[23:16] <= access_wdata[23:16];
                if (byte_write[3]) threshold[31:24] <= access_wdata[31:24];
            end

            if (index == PHASE) begin
                if (byte_write[0]) base[7:0]  <= access_wdata[7:0];
                if (byte_write[1]) base[15:8] <= access_wdata[15:8];
                if (byte_write[2]) step[7:0]  <= access_wdata[23:16];
                if (byte_write[3]) step[15:8] <= access_wdata[31:24];
            end

            // Out-of-range window sizes are clamped to 1 and 6
            if ((index == WINDOW) && byte_write[0]) begin
                if (access_wdata[2:0] == 3'd0) begin
                    window <= 3'd1;
                end else if (access_wdata[2:0] == 3'd7) begin
                    window <= 3'd6;
                end else begin
                    window <= access_wdata[2:0];
                end
            end

            if (index == RECIP) begin
                if (byte_write[0]) recip[7:0]   <= access_wdata[7:0];
                if (byte_write[1]) recip[15:8]  <= access_wdata[15:8];
                if (byte_write[2]) recip[17:16] <= access_wdata[17:16];
            end
        end
    end

    // Control, release and interrupt
    wire ctrl_write    = (index == CTRL) && byte_write[0];
    wire release_write = (index == RELEASE) && byte_write[0] && access_wdata[0];
    wire done_clear    = (index == IRQ_STATUS) && byte_write[0] && access_wdata[0];
    wire done_set      = valid && !valid_seen;

    always @(posedge aclk) begin
        valid_seen <= valid;
    end

    always @(posedge aclk) begin
        if (bus_reset) begin
            run             <= 1'b0;
            irq_enable      <= 1'b0;
            release_request <= 1'b0;
            done            <= 1'b0;
            irq             <= 1'b0;
        end else begin
            if (core_reset_mark || run_clear) begin
                run <= 1'b0;
            end else if (ctrl_write) begin
                run <= access_wdata[0];
            end

            if (ctrl_write) begin
                irq_enable <= access_wdata[1];
            end

            // A release acts only on results that this edge saw frozen. A completion at the
            // same edge would otherwise be released before DONE could see VALID.
            release_request <= release_write & valid;

            if (done_set) begin
                done <= 1'b1;
            end else if (done_clear || core_reset_mark) begin
                done <= 1'b0;
            end

            irq <= done & irq_enable;
        end
    end

endmodule
