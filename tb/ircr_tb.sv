`timescale 1ns / 1ps

// Top-level testbench of ircr: clocks, the block, the cases, and the run picked by +test

module ircr_tb;
  import ircr_tb_pkg::*;
  import ircr_bench_pkg::*;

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

  // 13.1 ns keeps the tck edges off the clk grid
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

  // Resets held from the start, test inputs at their functional values
  initial begin
    bus.rst_n = 0;
    bus.aresetn = 0;
    bus.trst_n = 0;
    bus.scan_en = 0;
    bus.test_mode = 0;
    bus.scan_in = '0;
  end

  // Block inputs, copied from the interface whenever the classes change it. Verilator 5.046 evaluates a
  // continuous assignment that reads only members written through a virtual interface once, at time 0, so
  // a flattened or gate-level block tied straight to the interface never sees a new AXI4-Lite request.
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

  // Cases: each file is read over two fillers, so words that the file lacks show as a difference
  string       case_list [0:15];
  string       case_dir = "tests/cases";
  logic [31:0] load_first [0:CASE_WORDS-1];
  logic [31:0] load_second [0:CASE_WORDS-1];

  // Outputs into the bench's view of them
  Bench bench = null;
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

  initial begin
    string path;
    bit    present;

    case_list = '{"single", "fullscale", "close_w2", "close_wide", "close_clean", "four_a", "four_b", "four_c",
                  "none", "threshold_equal", "threshold_below", "tie", "comb", "bpsk", "saturate", "estimate_clip"};
    void'($value$plusargs("cases_dir=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    bench = new(bus, period_ns);
    copy_outputs();
    for (int c = 0; c < 16; c++) begin
      path = {case_dir, "/", case_list[c], ".hex"};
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
      bench.add_case(case_list[c], present, load_first);
    end
    bench.run();
  end

endmodule
