module ram_miter (
    input wire        clk,
    input wire        men,
    input wire        wen,
    input wire        ren,
    input wire [8:0]  addr,
    input wire [31:0] din,
    input wire [31:0] bm,
    input wire        bist_en,
    input wire        bist_men,
    input wire        bist_wen,
    input wire        bist_ren,
    input wire [8:0]  bist_addr,
    input wire [31:0] bist_din,
    input wire [31:0] bist_bm
);

    wire [31:0] golden_dout;
    wire [31:0] gated_dout;

    ircr_ram_512x32_golden golden (
        .clk (clk), .men (men), .wen (wen), .ren (ren), .addr (addr), .din (din), .bm (bm),
        .dout_q (golden_dout), .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen),
        .bist_ren (bist_ren), .bist_addr (bist_addr), .bist_din (bist_din), .bist_bm (bist_bm)
    );

    // The low-power build masks the address with the enable and the data with the write enable
    ircr_ram_512x32 gated (
        .clk (clk), .test_mode (1'b0), .men (men), .wen (wen), .ren (ren),
        .addr (addr & {9{men}}), .din (din & {32{wen}}), .bm (bm),
        .dout_q (gated_dout), .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen),
        .bist_ren (bist_ren), .bist_addr (bist_addr), .bist_din (bist_din), .bist_bm (bist_bm)
    );

    // Both macros see the same access, so they hold the same contents and give the same word
    wire same_access = golden.u_macro.A_MEN == gated.u_macro.A_MEN && golden.u_macro.A_WEN == gated.u_macro.A_WEN
                    && golden.u_macro.A_REN == gated.u_macro.A_REN && golden.u_macro.A_BM == gated.u_macro.A_BM
                    && (!golden.u_macro.A_MEN || golden.u_macro.A_ADDR == gated.u_macro.A_ADDR)
                    && (!(golden.u_macro.A_MEN && golden.u_macro.A_WEN) || golden.u_macro.A_DIN == gated.u_macro.A_DIN)
                    && golden.u_macro.A_BIST_EN == gated.u_macro.A_BIST_EN;

    // Once the gated register has loaded, it holds the macro's word unless a read is still on its way
    reg loaded = 1'b0;
    always @(posedge clk) loaded <= loaded | gated.read_q;

    wire relation = !loaded || (golden_dout == gated_dout && (gated.read_q || gated_dout == gated.u_macro.held));

    always @* begin
        assume (golden.u_macro.held == gated.u_macro.held);
        assert (same_access);
        assert (relation);
    end

endmodule
