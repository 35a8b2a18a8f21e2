`timescale 1ns / 1ps

// Fault-injection testbench of ircr: faults in the SRAM models, probes on the clock gates and macro pins

// Instance paths. In the flat netlist a wrapper's instance name is an escaped identifier, and the empty
// comment keeps the space that ends it, which the preprocessor would otherwise strip.
`ifdef NETLIST
`define CAPTURE_RAM_0     dut.\u_capture_ram_0.u_macro /**/
`define CAPTURE_RAM_1     dut.\u_capture_ram_1.u_macro /**/
`define CAPTURE_RAM_2     dut.\u_capture_ram_2.u_macro /**/
`define CAPTURE_RAM_3     dut.\u_capture_ram_3.u_macro /**/
`define RESIDUAL_RAM      dut.\u_residual_ram.u_macro /**/
`define ESTIMATE_RAM_0    dut.\u_estimate_ram_0.u_macro /**/
`define ESTIMATE_RAM_1    dut.\u_estimate_ram_1.u_macro /**/
`define ESTIMATE_RAM_2    dut.\u_estimate_ram_2.u_macro /**/
`define ESTIMATE_RAM_3    dut.\u_estimate_ram_3.u_macro /**/
`define PREAMBLE_RAM      dut.\u_preamble_ram.u_macro /**/
`define GATE_CAPTURE      dut.\u_cg_capture.u_cell /**/
`define GATE_LANES        dut.\u_cg_lanes.u_cell /**/
`define GATE_ROTATOR      dut.\u_cg_rotator.u_cell /**/
`define GATE_CAPTURE_RAM  dut.\u_cg_capture_ram.u_cell /**/
`define GATE_RESIDUAL_RAM dut.\u_cg_residual_ram.u_cell /**/
`define GATE_ESTIMATE_RAM dut.\u_cg_estimate_ram.u_cell /**/
`define GATE_PREAMBLE_RAM dut.\u_cg_preamble_ram.u_cell /**/
`define GATE_BIST         dut.\u_cg_bist.u_cell /**/
`else
`define CAPTURE_RAM_0     dut.u_capture_ram_0.u_macro
`define CAPTURE_RAM_1     dut.u_capture_ram_1.u_macro
`define CAPTURE_RAM_2     dut.u_capture_ram_2.u_macro
`define CAPTURE_RAM_3     dut.u_capture_ram_3.u_macro
`define RESIDUAL_RAM      dut.u_residual_ram.u_macro
`define ESTIMATE_RAM_0    dut.u_estimate_ram_0.u_macro
`define ESTIMATE_RAM_1    dut.u_estimate_ram_1.u_macro
`define ESTIMATE_RAM_2    dut.u_estimate_ram_2.u_macro
`define ESTIMATE_RAM_3    dut.u_estimate_ram_3.u_macro
`define PREAMBLE_RAM      dut.u_preamble_ram.u_macro
`define GATE_CAPTURE      dut.u_cg_capture.u_cell
`define GATE_LANES        dut.u_cg_lanes.u_cell
`define GATE_ROTATOR      dut.u_cg_rotator.u_cell
`define GATE_CAPTURE_RAM  dut.u_cg_capture_ram.u_cell
`define GATE_RESIDUAL_RAM dut.u_cg_residual_ram.u_cell
`define GATE_ESTIMATE_RAM dut.u_cg_estimate_ram.u_cell
`define GATE_PREAMBLE_RAM dut.u_cg_preamble_ram.u_cell
`define GATE_BIST         dut.u_cg_bist.u_cell
`endif

// One single-port macro: clock probe, March C- check at its BIST pins and its faults. A stuck cell is written
// back on every falling clk edge, between the macro's accesses. A coupling fault watches the aggressor cell
// there too and, after each change, inverts the victim or, after a rise, sets it. An alias is a force on the
// model's address.
`define SINGLE_PORT_SITE(INDEX, MACRO, ADDRESS_BITS) \
  always @(posedge MACRO.A_CLK) \
    macro_edges[INDEX]++; \
  always @(posedge MACRO.A_BIST_CLK) \
    if (MACRO.A_BIST_EN === 1'b1 && MACRO.A_BIST_MEN === 1'b1) \
      march[INDEX].access(0, MACRO.A_BIST_WEN, MACRO.A_BIST_REN, int'(MACRO.A_BIST_ADDR), 64'(MACRO.A_BIST_DIN), \
                          64'(MACRO.A_BIST_BM)); \
  initial begin \
    wait (fault_armed); \
    if (fault_site == INDEX && fault_kind == FAULT_ALIAS) \
      force MACRO.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX = \
        ((MACRO.A_BIST_EN ? MACRO.A_BIST_ADDR : MACRO.A_ADDR) == ADDRESS_BITS'(fault_address)) \
          ? ADDRESS_BITS'(alias_address) : (MACRO.A_BIST_EN ? MACRO.A_BIST_ADDR : MACRO.A_ADDR); \
  end \
  always @(negedge bus.clk) \
    if (fault_site == INDEX) begin \
      if (fault_kind == FAULT_STUCK) \
        MACRO.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] = fault_value; \
      if (fault_kind == FAULT_COUPLING || fault_kind == FAULT_COUPLING_SET) begin \
        if (aggressor_known \
            && MACRO.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit] != aggressor_before \
            && (fault_kind == FAULT_COUPLING || !aggressor_before)) \
          MACRO.i_SRAM_1P_behavioral_bm_bist.memory[victim_address][victim_bit] = \
            fault_kind == FAULT_COUPLING_SET \
            || !MACRO.i_SRAM_1P_behavioral_bm_bist.memory[victim_address][victim_bit]; \
        aggressor_before = MACRO.i_SRAM_1P_behavioral_bm_bist.memory[fault_address][fault_bit]; \
        aggressor_known = 1; \
      end \
    end

module ircr_fault_tb;
  import ircr_tb_pkg::*;
  import ircr_bench_pkg::*;
  import ircr_fault_pkg::*;

  ircr_tb_if bus ();

  // Clocks: aclk rises with every second clk edge, tck runs on its own
  real period_ns = 8.695;
  bit  aclk_phase = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    bus.clk = 0;
    bus.aclk = 0;
    bus.aclk_rise_ns = -1.0;
    #(period_ns / 2.0);
    forever begin
      aclk_phase = !aclk_phase;
      if (aclk_phase)
        bus.aclk_rise_ns = $realtime;
      bus.clk = 1;
      bus.aclk = aclk_phase;
      #(period_ns / 2.0);
      bus.clk = 0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    bus.tck = 0;
    #13.1;
    forever begin
      bus.tck = 1;
      #25.0;
      bus.tck = 0;
      #25.0;
    end
  end

  initial begin
    bus.rst_n = 0;
    bus.aresetn = 0;
    bus.trst_n = 0;
    bus.scan_en = 0;
    bus.test_mode = 0;
    bus.scan_in = '0;
  end

  // Block inputs, copied from the interface on every change, as in the sign-off testbench
  logic        rst_n;
  logic        aresetn;
  logic        trst_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic [12:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_bready;
  logic [12:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_rready;
  logic        tms;
  logic        tdi;

  initial forever begin
    rst_n = bus.rst_n;
    aresetn = bus.aresetn;
    trst_n = bus.trst_n;
    scan_en = bus.scan_en;
    test_mode = bus.test_mode;
    scan_in = bus.scan_in;
    s_axis_tdata = bus.s_axis_tdata;
    s_axis_tvalid = bus.s_axis_tvalid;
    s_axis_tlast = bus.s_axis_tlast;
    s_axil_awaddr = bus.s_axil_awaddr;
    s_axil_awvalid = bus.s_axil_awvalid;
    s_axil_wdata = bus.s_axil_wdata;
    s_axil_wstrb = bus.s_axil_wstrb;
    s_axil_wvalid = bus.s_axil_wvalid;
    s_axil_bready = bus.s_axil_bready;
    s_axil_araddr = bus.s_axil_araddr;
    s_axil_arvalid = bus.s_axil_arvalid;
    s_axil_rready = bus.s_axil_rready;
    tms = bus.tms;
    tdi = bus.tdi;
    @(bus.rst_n or bus.aresetn or bus.trst_n or bus.scan_en or bus.test_mode or bus.scan_in or bus.s_axis_tdata
      or bus.s_axis_tvalid or bus.s_axis_tlast or bus.s_axil_awaddr or bus.s_axil_awvalid or bus.s_axil_wdata
      or bus.s_axil_wstrb or bus.s_axil_wvalid or bus.s_axil_bready or bus.s_axil_araddr or bus.s_axil_arvalid
      or bus.s_axil_rready or bus.tms or bus.tdi);
  end

  // Block outputs
  wire        s_axis_tready;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;
  wire        irq;
  wire        tdo;
  wire [7:0]  scan_out;

  ircr dut (
    .clk            (bus.clk),
    .rst_n          (rst_n),
    .aclk           (bus.aclk),
    .aresetn        (aresetn),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .tck            (bus.tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Fault plan and sequence checks, ready before the first clock edge
  initial begin
    create_march_checks();
    read_fault_plan();
  end

  // Root gates
  always @(posedge `GATE_CAPTURE.GCLK) gate_edges[GATE_CAPTURE]++;
  always @(posedge `GATE_LANES.GCLK) gate_edges[GATE_LANES]++;
  always @(posedge `GATE_ROTATOR.GCLK) gate_edges[GATE_ROTATOR]++;
  always @(posedge `GATE_CAPTURE_RAM.GCLK) gate_edges[GATE_CAPTURE_RAM]++;
  always @(posedge `GATE_RESIDUAL_RAM.GCLK) gate_edges[GATE_RESIDUAL_RAM]++;
  always @(posedge `GATE_ESTIMATE_RAM.GCLK) gate_edges[GATE_ESTIMATE_RAM]++;
  always @(posedge `GATE_PREAMBLE_RAM.GCLK) gate_edges[GATE_PREAMBLE_RAM]++;
  always @(posedge `GATE_BIST.GCLK) gate_edges[GATE_BIST]++;

  // Single-port macros
  `SINGLE_PORT_SITE(0, `CAPTURE_RAM_0, 9)
  `SINGLE_PORT_SITE(1, `CAPTURE_RAM_1, 9)
  `SINGLE_PORT_SITE(2, `CAPTURE_RAM_2, 9)
  `SINGLE_PORT_SITE(3, `CAPTURE_RAM_3, 9)
  `SINGLE_PORT_SITE(5, `ESTIMATE_RAM_0, 8)
  `SINGLE_PORT_SITE(6, `ESTIMATE_RAM_1, 8)
  `SINGLE_PORT_SITE(7, `ESTIMATE_RAM_2, 8)
  `SINGLE_PORT_SITE(8, `ESTIMATE_RAM_3, 8)
  `SINGLE_PORT_SITE(9, `PREAMBLE_RAM, 6)

  // Residual macro: port A reads in both BIST runs, port B writes in the second
  always @(posedge `RESIDUAL_RAM.A_CLK) macro_edges[RESIDUAL]++;
  always @(posedge `RESIDUAL_RAM.B_CLK) macro_edges[RESIDUAL]++;

  always @(posedge `RESIDUAL_RAM.A_BIST_CLK) begin
    if (`RESIDUAL_RAM.A_BIST_EN === 1'b1 && `RESIDUAL_RAM.A_BIST_MEN === 1'b1)
      march[RESIDUAL].access(0, `RESIDUAL_RAM.A_BIST_WEN, `RESIDUAL_RAM.A_BIST_REN, int'(`RESIDUAL_RAM.A_BIST_ADDR),
                             64'(`RESIDUAL_RAM.A_BIST_DIN), 64'(`RESIDUAL_RAM.A_BIST_BM));
    if (`RESIDUAL_RAM.B_BIST_EN === 1'b1 && `RESIDUAL_RAM.B_BIST_MEN === 1'b1)
      march[RESIDUAL].access(1, `RESIDUAL_RAM.B_BIST_WEN, `RESIDUAL_RAM.B_BIST_REN, int'(`RESIDUAL_RAM.B_BIST_ADDR),
                             64'(`RESIDUAL_RAM.B_BIST_DIN), 64'(`RESIDUAL_RAM.B_BIST_BM));
  end

  initial begin
    wait (fault_armed);
    if (fault_site == RESIDUAL && fault_kind == FAULT_ALIAS && fault_port == 0)
      force `RESIDUAL_RAM.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX =
        ((`RESIDUAL_RAM.A_BIST_EN ? `RESIDUAL_RAM.A_BIST_ADDR : `RESIDUAL_RAM.A_ADDR) == 9'(fault_address))
          ? 9'(alias_address) : (`RESIDUAL_RAM.A_BIST_EN ? `RESIDUAL_RAM.A_BIST_ADDR : `RESIDUAL_RAM.A_ADDR);
    if (fault_site == RESIDUAL && fault_kind == FAULT_ALIAS && fault_port == 1)
      force `RESIDUAL_RAM.i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX =
        ((`RESIDUAL_RAM.B_BIST_EN ? `RESIDUAL_RAM.B_BIST_ADDR : `RESIDUAL_RAM.B_ADDR) == 9'(fault_address))
          ? 9'(alias_address) : (`RESIDUAL_RAM.B_BIST_EN ? `RESIDUAL_RAM.B_BIST_ADDR : `RESIDUAL_RAM.B_ADDR);
  end

  always @(negedge bus.clk)
    if (fault_site == RESIDUAL) begin
      if (fault_kind == FAULT_STUCK)
        `RESIDUAL_RAM.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] = fault_value;
      if (fault_kind == FAULT_COUPLING || fault_kind == FAULT_COUPLING_SET) begin
        if (aggressor_known
            && `RESIDUAL_RAM.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit] != aggressor_before
            && (fault_kind == FAULT_COUPLING || !aggressor_before))
          `RESIDUAL_RAM.i_SRAM_2P_behavioral_bm_bist.mem_arr[victim_address][victim_bit] =
            fault_kind == FAULT_COUPLING_SET
            || !`RESIDUAL_RAM.i_SRAM_2P_behavioral_bm_bist.mem_arr[victim_address][victim_bit];
        aggressor_before = `RESIDUAL_RAM.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_address][fault_bit];
        aggressor_known = 1;
      end
    end

  // Outputs into the bench's view of them
  FaultBench bench = null;
  logic irq_before = 0;

  function automatic void copy_outputs();
    if (bench == null)
      return;
    bench.port.s_axis_tready = s_axis_tready;
    bench.port.s_axil_awready = s_axil_awready;
    bench.port.s_axil_wready = s_axil_wready;
    bench.port.s_axil_bresp = s_axil_bresp;
    bench.port.s_axil_bvalid = s_axil_bvalid;
    bench.port.s_axil_arready = s_axil_arready;
    bench.port.s_axil_rdata = s_axil_rdata;
    bench.port.s_axil_rresp = s_axil_rresp;
    bench.port.s_axil_rvalid = s_axil_rvalid;
    bench.port.irq = irq;
    bench.port.tdo = tdo;
  endfunction

  always @(s_axis_tready or s_axil_awready or s_axil_wready or s_axil_bresp or s_axil_bvalid or s_axil_arready
           or s_axil_rdata or s_axil_rresp or s_axil_rvalid)
    copy_outputs();

  always @(irq) begin
    copy_outputs();
    if (bench != null)
      bench.irq_changed(irq_before);
    irq_before = irq;
  end

  always @(tdo) begin
    copy_outputs();
    if (bench != null)
      bench.tap.tdo_changed();
  end

  // The gating run resolves one case, read over two fillers as in the sign-off testbench
  string       case_dir = "tests/cases";
  logic [31:0] load_first [0:CASE_WORDS-1];
  logic [31:0] load_second [0:CASE_WORDS-1];

  initial begin
    string path;
    bit    present;

    void'($value$plusargs("cases_dir=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    bench = new(bus, period_ns);
    copy_outputs();
    path = {case_dir, "/single.hex"};
    for (int i = 0; i < CASE_WORDS; i++) begin
      load_first[i] = 32'h0000_0000;
      load_second[i] = 32'hFFFF_FFFF;
    end
    $readmemh(path, load_first);
    $readmemh(path, load_second);
    present = load_first[0] === CASE_TAG;
    for (int i = 0; i < CASE_WORDS; i++) begin
      if (load_first[i] !== load_second[i])
        present = 0;
    end
    bench.add_case("single", present, load_first);
    wait (fault_armed);
    bench.run();
  end

endmodule
