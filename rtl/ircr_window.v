// Register-bus windows onto the preamble table and the estimate RAMs
//
// A window access arrives from the register block as a four-phase request,
// whose fields are registered here before they reach the macro muxes. We ask
// for the macro's clock gate, hold the access at the pins until a cycle in
// which the datapath leaves that macro alone, and acknowledge with the read
// word two cycles later. Preamble writes are refused while the engine is busy,
// and every access is refused while BIST is being served.

module ircr_window (
    input  wire         clk,
    input  wire         core_reset,

    input  wire         request,
    input  wire         request_write,
    input  wire [12:2]  request_address,
    input  wire [31:0]  request_wdata,
    input  wire [3:0]   request_wstrb,
    output reg          acknowledge,
    output reg          error,
    output reg  [31:0]  rdata,

    input  wire         engine_busy,
    input  wire         bist_active,
    output wire         preamble_write_pending,
    output wire         preamble_written,
    output wire         idle,
    output wire         preamble_clock_request,
    output wire         estimate_clock_request,

    input  wire         dp_pre_men,
    input  wire [5:0]   dp_pre_addr,
    input  wire [3:0]   dp_est_men,
    input  wire         dp_est_wen,
    input  wire [7:0]   dp_est_addr,
    input  wire [31:0]  dp_est_din,

    input  wire [63:0]  pre_dout,
    input  wire [127:0] est_dout,

    output wire         pre_men,
    output wire         pre_wen,
    output wire         pre_ren,
    output wire [5:0]   pre_addr,
    output wire [63:0]  pre_din,
    output wire [63:0]  pre_bm,
    output wire [3:0]   est_men,
    output wire [3:0]   est_wen,
    output wire [3:0]   est_ren,
    output wire [31:0]  est_addr,
    output wire [31:0]  est_din
);

    localparam [2:0] IDLE      = 3'd0;
    localparam [2:0] OPEN      = 3'd1;
    localparam [2:0] ISSUE     = 3'd2;
    localparam [2:0] FETCH     = 3'd3;
    localparam [2:0] COLLECT   = 3'd4;
    localparam [2:0] HANDSHAKE = 3'd5;

    reg [2:0]  state;
    reg        write;
    reg        estimate;
    reg [1:0]  ram;
    reg        half;
    reg [7:0]  word;
    reg [31:0] wdata;
    reg [7:0]  bm_group;
    reg        pre_access;
    reg [3:0]  est_access;

    wire request_preamble = ~request_address[12];
    wire refuse = bist_active | (request_write & request_preamble & engine_busy);

    wire dp_busy = estimate ? dp_est_men[ram] : dp_pre_men;

    // Sequencer
    always @(posedge clk) begin
        if (core_reset) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
            error       <= 1'b0;
            pre_access  <= 1'b0;
            est_access  <= 4'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (request) begin
                        if (refuse) begin
                            state       <= HANDSHAKE;
                            acknowledge <= 1'b1;
                            error       <= 1'b1;
                        end else begin
                            state <= OPEN;
                        end
                    end
                end

                OPEN: begin
                    state      <= ISSUE;
                    pre_access <= ~estimate;
                    est_access <= {4{estimate}} & (4'd1 << ram);
                end

                ISSUE: begin
                    if (!dp_busy) begin
                        pre_access <= 1'b0;
                        est_access <= 4'd0;
                        if (write) begin
                            state       <= HANDSHAKE;
                            acknowledge <= 1'b1;
                            error       <= 1'b0;
                        end else begin
                            state <= FETCH;
                        end
                    end
                end

                FETCH: begin
                    state <= COLLECT;
                end

                COLLECT: begin
                    state       <= HANDSHAKE;
                    acknowledge <= 1'b1;
                    error       <= 1'b0;
                end

                HANDSHAKE: begin
                    if (!request) begin
                        state       <= IDLE;
                        acknowledge <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Request fields, registered before the macro muxes
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : strobe
            localparam [0:0] UPPER = (g >= 4);

            always @(posedge clk) begin
                if (core_reset) begin
                    bm_group[g] <= 1'b0;
                end else if ((state == IDLE) && request) begin
                    bm_group[g] <= request_wstrb[g % 4] & (request_address[2] == UPPER);
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if ((state == IDLE) && request) begin
            write    <= request_write;
            estimate <= request_address[12];
            ram      <= request_address[11:10];
            half     <= request_address[2];
            word     <= request_address[12] ? request_address[9:2] : {2'b00, request_address[8:3]};
            wdata    <= request_wdata;
        end
    end

    // Read word
    always @(posedge clk) begin
        if (state == COLLECT) begin
            if (estimate) begin
                rdata <= est_dout[32 * ram +: 32];
            end else if (half) begin
                rdata <= pre_dout[63:32];
            end else begin
                rdata <= pre_dout[31:0];
            end
        end
    end

    // A preamble write counts as pending from its request on, so the engine
    // never starts in the cycle in which the window takes the write.
    assign preamble_write_pending = ((state == IDLE) & request & request_write & request_preamble) |
                                    (((state == OPEN) | (state == ISSUE)) & write & ~estimate);
    assign preamble_written       = (state == ISSUE) & ~dp_busy & write;
    assign idle                   = (state == IDLE) | (state == HANDSHAKE);
    assign preamble_clock_request = ((state == OPEN) | (state == ISSUE)) & ~estimate;
    assign estimate_clock_request = ((state == OPEN) | (state == ISSUE)) & estimate;

    // Preamble pins, datapath first
    genvar h;
    generate
        for (h = 0; h < 8; h = h + 1) begin : preamble_mask
            assign pre_bm[8 * h +: 8] = {8{bm_group[h]}};
        end
    endgenerate

    assign pre_men  = dp_pre_men | pre_access;
    assign pre_wen  = dp_pre_men ? 1'b0 : write;
    assign pre_ren  = dp_pre_men ? 1'b1 : ~write;
    assign pre_addr = dp_pre_men ? dp_pre_addr : word[5:0];
    assign pre_din  = {wdata, wdata};

    // Estimate pins, datapath first, read only from the bus
    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : estimate_pins
            assign est_men[m]          = dp_est_men[m] | est_access[m];
            assign est_wen[m]          = dp_est_men[m] & dp_est_wen;
            assign est_ren[m]          = dp_est_men[m] ? ~dp_est_wen : 1'b1;
            assign est_addr[8 * m +: 8] = dp_est_men[m] ? dp_est_addr : word;
        end
    endgenerate

    assign est_din = dp_est_din;

endmodule
