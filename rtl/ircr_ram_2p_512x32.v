// Residual RAM, 512 words of 32 bits, read on port A and written on port B

module ircr_ram_2p_512x32 (
    input  wire        clk,
    input  wire        a_men,
    input  wire        a_wen,
    input  wire        a_ren,
    input  wire [8:0]  a_addr,
    input  wire [31:0] a_din,
    input  wire [31:0] a_bm,
    output reg  [31:0] a_dout_q,
    input  wire        b_men,
    input  wire        b_wen,
    input  wire [8:0]  b_addr,
    input  wire [31:0] b_din,
    input  wire [31:0] b_bm,
    input  wire        bist_en,
    input  wire        a_bist_men,
    input  wire        a_bist_wen,
    input  wire        a_bist_ren,
    input  wire [8:0]  a_bist_addr,
    input  wire [31:0] a_bist_din,
    input  wire [31:0] a_bist_bm,
    input  wire        b_bist_men,
    input  wire        b_bist_wen,
    input  wire [8:0]  b_bist_addr,
    input  wire [31:0] b_bist_din,
    input  wire [31:0] b_bist_bm
);

    wire [31:0] a_dout;

    // Port B only writes, so its read enables are tied low and its DOUT is left open
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (a_bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (a_bist_wen),
        .A_BIST_REN  (a_bist_ren),
        .A_BIST_ADDR (a_bist_addr),
        .A_BIST_DIN  (a_bist_din),
        .A_BIST_BM   (a_bist_bm),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (b_wen),
        .B_REN       (1'b0),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        (b_bm),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (b_bist_wen),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (b_bist_addr),
        .B_BIST_DIN  (b_bist_din),
        .B_BIST_BM   (b_bist_bm)
    );

    // No logic in front of this register, because the read takes most of the period
    always @(posedge clk) begin
        a_dout_q <= a_dout;
    end

endmodule
