// AXI4-Lite slave, one transaction at a time; address bits [1:0] are dropped at the top

module ircr_axil (
    input  wire         aclk,
    input  wire         bus_reset,

    input  wire [12:2]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output reg  [1:0]   s_axil_bresp,
    output reg          s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [12:2]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output reg  [31:0]  s_axil_rdata,
    output reg  [1:0]   s_axil_rresp,
    output reg          s_axil_rvalid,
    input  wire         s_axil_rready,

    output reg          access,
    output reg          access_write,
    output reg  [12:2]  access_address,
    output reg  [31:0]  access_wdata,
    output reg  [3:0]   access_wstrb,
    input  wire         reply,
    input  wire         reply_error,
    input  wire [31:0]  reply_rdata,

    output reg          preamble_write_held
);

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] TAKE_W   = 3'd1;
    localparam [2:0] TAKE_R   = 3'd2;
    localparam [2:0] WAIT     = 3'd3;
    localparam [2:0] RESPOND  = 3'd4;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    reg [2:0] state;
    reg       awready_q;
    reg       wready_q;
    reg       arready_q;

    // The ready registers are masked by the reset itself, so no transfer
    // completes in the first cycle of a bus reset.
    assign s_axil_awready = awready_q & ~bus_reset;
    assign s_axil_wready  = wready_q & ~bus_reset;
    assign s_axil_arready = arready_q & ~bus_reset;

    always @(posedge aclk) begin
        if (bus_reset) begin
            state          <= IDLE;
            awready_q      <= 1'b0;
            wready_q       <= 1'b0;
            arready_q      <= 1'b0;
            access         <= 1'b0;
            access_write   <= 1'b0;
            s_axil_bvalid  <= 1'b0;
            s_axil_bresp   <= OKAY;
            s_axil_rvalid  <= 1'b0;
            s_axil_rresp   <= OKAY;
        end else begin
            access <= 1'b0;

            case (state)
                // A write goes before a read that is pending with it
                IDLE: begin
                    if (s_axil_awvalid && s_axil_wvalid) begin
                        state     <= TAKE_W;
                        awready_q <= 1'b1;
                        wready_q  <= 1'b1;
                    end else if (s_axil_arvalid) begin
                        state     <= TAKE_R;
                        arready_q <= 1'b1;
                    end
                end

                // The handshake edge. A master in reset withdraws its offer
                // while the readies are high, and nothing is taken then.
                TAKE_W: begin
                    awready_q <= 1'b0;
                    wready_q  <= 1'b0;
                    if (s_axil_awvalid && s_axil_wvalid) begin
                        state        <= WAIT;
                        access       <= 1'b1;
                        access_write <= 1'b1;
                    end else begin
                        state <= IDLE;
                    end
                end

                TAKE_R: begin
                    arready_q <= 1'b0;
                    if (s_axil_arvalid) begin
                        state        <= WAIT;
                        access       <= 1'b1;
                        access_write <= 1'b0;
                    end else begin
                        state <= IDLE;
                    end
                end

                WAIT: begin
                    if (reply) begin
                        state <= RESPOND;
                        if (access_write) begin
                            s_axil_bvalid <= 1'b1;
                            s_axil_bresp  <= reply_error ? SLVERR : OKAY;
                        end else begin
                            s_axil_rvalid <= 1'b1;
                            s_axil_rresp  <= reply_error ? SLVERR : OKAY;
                        end
                    end
                end

                RESPOND: begin
                    if (s_axil_bvalid && s_axil_bready) begin
                        state         <= IDLE;
                        s_axil_bvalid <= 1'b0;
                    end
                    if (s_axil_rvalid && s_axil_rready) begin
                        state         <= IDLE;
                        s_axil_rvalid <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // A preamble write holds off the engine from the cycle in which its ready
    // rises, one aclk cycle ahead of the handshake, until its response. The
    // engine then never takes a buffer after the handshake of a write that it
    // would refuse.
    wire preamble_address = (s_axil_awaddr[12:9] == 4'b0001);

    always @(posedge aclk) begin
        if (bus_reset) begin
            preamble_write_held <= 1'b0;
        end else if ((state == IDLE) && s_axil_awvalid && s_axil_wvalid) begin
            preamble_write_held <= preamble_address;
        end else if ((state == TAKE_W) && !(s_axil_awvalid && s_axil_wvalid)) begin
            preamble_write_held <= 1'b0;
        end else if ((state == WAIT) && reply) begin
            preamble_write_held <= 1'b0;
        end
    end

    // Transfer fields, taken in the cycle of the handshake
    always @(posedge aclk) begin
        if (state == TAKE_W) begin
            access_address <= s_axil_awaddr;
            access_wdata   <= s_axil_wdata;
            access_wstrb   <= s_axil_wstrb;
        end else if (state == TAKE_R) begin
            access_address <= s_axil_araddr;
        end
    end

    always @(posedge aclk) begin
        if (bus_reset) begin
            s_axil_rdata <= 32'd0;
        end else if ((state == WAIT) && reply && !access_write) begin
            s_axil_rdata <= reply_rdata;
        end
    end

endmodule
