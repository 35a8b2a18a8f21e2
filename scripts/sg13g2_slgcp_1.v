// Clock gate with scan enable, for simulating netlists with cells read from Liberty
// The Liberty view describes this cell only as a clock-gating cell, so no model comes from it.

module sg13g2_slgcp_1 (
    input  wire GATE,
    input  wire SCE,
    input  wire CLK,
    output wire GCLK
);

    reg enable;

    always @*
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
