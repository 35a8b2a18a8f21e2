// Known-answer case for the stuck-at pattern generator (tests/test_atpg.py)
module atpg_small (clk, scan_en, test_mode, rst_n, a, b, c, scan_in, scan_out, y, z);
 input clk;
 input scan_en;
 input test_mode;
 input rst_n;
 input a;
 input b;
 input c;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output y;
 output z;

 wire zero;
 wire gclk;
 wire q0;
 wire q1;
 wire q1n;
 wire q2;
 wire q3;
 wire d0;
 wire d1;
 wire d2;
 wire nb;
 wire n2;
 wire an;
 wire n3;
 wire [63:0] dout;
 wire din;

 sg13g2_tielo tie_low (.L_LO(zero));
 sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(zero),
    .SCE(test_mode),
    .CLK(clk),
    .GCLK(gclk));

 // chain: scan_in -> f0 -> f1 -> inverter -> f2 -> f3 -> buffer -> scan_out
 sg13g2_sdfrbpq_1 \f_reg[0]  (.Q(q0),
    .CLK(gclk),
    .D(d0),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \f_reg[1]  (.Q(q1),
    .CLK(clk),
    .D(d1),
    .RESET_B(rst_n),
    .SCD(q0),
    .SCE(scan_en));
 sg13g2_inv_1 chain_inv (.A(q1),
    .Y(q1n));
 sg13g2_sdfrbpq_1 \f_reg[2]  (.Q(q2),
    .CLK(clk),
    .D(d2),
    .RESET_B(rst_n),
    .SCD(q1n),
    .SCE(scan_en));
 // f_reg[3] loads q0, which equals its scan data once the flush pattern fills the chain, so a stuck
 // SCE only shows when a pattern shifts
 sg13g2_sdfrbpq_1 \f_reg[3]  (.Q(q3),
    .CLK(clk),
    .D(q0),
    .RESET_B(rst_n),
    .SCD(q2),
    .SCE(scan_en));
 sg13g2_buf_1 out_buf (.A(q3),
    .X(scan_out[0]));

 // logic: d0 reads the macro, z carries a redundant and-gate
 sg13g2_xor2_1 d0_xor (.A(c),
    .B(dout[0]),
    .X(d0));
 sg13g2_nand2_1 d1_nand (.A(a),
    .B(q0),
    .Y(d1));
 sg13g2_nor2_1 d2_nor (.A(q1),
    .B(b),
    .Y(d2));
 sg13g2_inv_1 b_inv (.A(b),
    .Y(nb));
 sg13g2_and2_1 never_and (.A(b),
    .B(nb),
    .X(n2));
 sg13g2_or2_1 z_or (.A(n2),
    .B(c),
    .X(z));
 sg13g2_and2_1 y_and (.A(q2),
    .B(a),
    .X(y));

 // macro as an X source, with one address bit and one data bit from logic
 sg13g2_inv_1 addr_inv (.A(a),
    .Y(an));
 sg13g2_buf_1 din_buf (.A(c),
    .X(din));
 RM_IHPSG13_1P_64x64_c2_bm_bist u_ram (.A_DOUT(dout),
    .A_ADDR({5'b00000, an}),
    .A_DIN({63'b0, din}),
    .A_CLK(clk));

 // non-scan flop with an unused output
 sg13g2_nor2_1 n3_nor (.A(a),
    .B(q3),
    .Y(n3));
 sg13g2_dfrbpq_1 hold_reg (.Q(),
    .CLK(clk),
    .D(n3),
    .RESET_B(rst_n));

 sg13g2_nand2_1 spare_0_nand2_1 (.A(zero),
    .B(zero),
    .Y());
endmodule
