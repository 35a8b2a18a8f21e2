`timescale 1ns / 1ps

// Fault plan, clock probes, March C- sequence check and the runs of the fault testbench

package ircr_fault_pkg;
  import ircr_tb_pkg::*;
  import ircr_bfm_pkg::*;
  import ircr_bench_pkg::*;

  // Macros in the order of the BIST fail flags, root gates in the order of the probes
  localparam int MACROS = 10;
  localparam int GATES  = 8;
  localparam int RESIDUAL = 4;

  localparam int GATE_CAPTURE      = 0;
  localparam int GATE_LANES        = 1;
  localparam int GATE_ROTATOR      = 2;
  localparam int GATE_CAPTURE_RAM  = 3;
  localparam int GATE_RESIDUAL_RAM = 4;
  localparam int GATE_ESTIMATE_RAM = 5;
  localparam int GATE_PREAMBLE_RAM = 6;
  localparam int GATE_BIST         = 7;

  localparam logic [9:0] CAPTURE_MACROS  = 10'h00F;
  localparam logic [9:0] RESIDUAL_MACRO  = 10'h010;
  localparam logic [9:0] ESTIMATE_MACROS = 10'h1E0;
  localparam logic [9:0] PREAMBLE_MACRO  = 10'h200;
  localparam logic [9:0] ALL_MACROS      = 10'h3FF;
  localparam logic [7:0] ALL_GATES       = 8'hFF;

  localparam int FAULT_NONE     = 0;
  localparam int FAULT_STUCK    = 1;
  localparam int FAULT_ALIAS    = 2;
  localparam int FAULT_COUPLING = 3;
  localparam int FAULT_COUPLING_SET = 4;

  function automatic string macro_name(int index);
    string name;
    if (index < 4)
      name = $sformatf("capture_ram_%0d", index);
    else if (index == RESIDUAL)
      name = "residual_ram";
    else if (index < 9)
      name = $sformatf("estimate_ram_%0d", index - 5);
    else
      name = "preamble_ram";
    return name;
  endfunction

  function automatic int macro_index(string name);
    for (int i = 0; i < MACROS; i++) begin
      if (macro_name(i) == name)
        return i;
    end
    return -1;
  endfunction

  function automatic int macro_depth(int index);
    int depth;
    if (index <= RESIDUAL)
      depth = 512;
    else if (index < 9)
      depth = 256;
    else
      depth = 64;
    return depth;
  endfunction

  function automatic int macro_width(int index);
    int width;
    width = index == 9 ? 64 : 32;
    return width;
  endfunction

  function automatic string gate_name(int index);
    case (index)
      GATE_CAPTURE: return "capture";
      GATE_LANES: return "lanes";
      GATE_ROTATOR: return "rotator";
      GATE_CAPTURE_RAM: return "capture RAMs";
      GATE_RESIDUAL_RAM: return "residual RAM";
      GATE_ESTIMATE_RAM: return "estimate RAMs";
      GATE_PREAMBLE_RAM: return "preamble RAM";
      default: return "BIST";
    endcase
  endfunction

  function automatic string flag_names(logic [9:0] flags);
    string text;
    text = "";
    for (int i = 0; i < MACROS; i++) begin
      if (flags[i])
        text = {text, text == "" ? "" : " ", macro_name(i)};
    end
    return text == "" ? "none" : text;
  endfunction

  // Fault plan, read from the plusargs once at time 0. The top applies it to the SRAM models.
  int         fault_kind = FAULT_NONE;
  int         fault_site = -1;
  int         fault_port = 0;
  int         fault_address = 0;
  int         fault_bit = 0;
  bit         fault_value = 0;
  int         alias_address = 0;
  int         victim_address = 0;
  int         victim_bit = 0;
  bit         fault_armed = 0;
  logic [9:0] expected_flags = '0;
  string      fault_text = "no fault";
  string      plan_problem = "";

  // coupling: the aggressor cell as last seen
  bit aggressor_before = 0;
  bit aggressor_known = 0;

  // Edges counted at each root gate's output and at each macro's clock pins
  int gate_edges [GATES];
  int macro_edges [MACROS];

  function automatic void read_fault_plan();
    string kind;
    string macro;
    string port;
    string victim;
    string expected;
    int    alias_bit;
    int    value;
    int    depth;
    int    width;
    int    address_bits;

    kind = "none";
    macro = "";
    port = "a";
    victim = "bit";
    alias_bit = 0;
    value = 0;
    void'($value$plusargs("fault=%s", kind));
    void'($value$plusargs("macro=%s", macro));
    void'($value$plusargs("address=%d", fault_address));
    void'($value$plusargs("bit=%d", fault_bit));
    void'($value$plusargs("value=%d", value));
    void'($value$plusargs("alias_bit=%d", alias_bit));
    void'($value$plusargs("victim=%s", victim));
    void'($value$plusargs("port=%s", port));
    fault_value = value != 0;

    case (kind)
      "none": fault_kind = FAULT_NONE;
      "stuck": fault_kind = FAULT_STUCK;
      "alias": fault_kind = FAULT_ALIAS;
      "coupling": fault_kind = FAULT_COUPLING;
      "coupling_set": fault_kind = FAULT_COUPLING_SET;
      default: plan_problem = $sformatf("unknown fault kind '%s'", kind);
    endcase

    if (fault_kind != FAULT_NONE) begin
      fault_site = macro_index(macro);
      if (fault_site < 0) begin
        plan_problem = $sformatf("unknown macro '%s'", macro);
      end else begin
        depth = macro_depth(fault_site);
        width = macro_width(fault_site);
        address_bits = $clog2(depth);
        fault_port = port == "b" ? 1 : 0;
        alias_address = fault_address ^ (1 << alias_bit);
        victim_address = fault_address;
        if (victim == "word")
          victim_address = fault_address + 1;
        if (victim == "previous")
          victim_address = fault_address - 1;
        victim_bit = victim == "bit" ? fault_bit + 1 : fault_bit;
        if (fault_address < 0 || fault_address >= depth || fault_bit < 0 || fault_bit >= width)
          plan_problem = $sformatf("%s has no bit %0d at address %0d", macro, fault_bit, fault_address);
        else if (port != "a" && !(port == "b" && fault_site == RESIDUAL && fault_kind == FAULT_ALIAS))
          plan_problem = $sformatf("port %s only exists for an alias on the residual RAM", port);
        else if (fault_kind == FAULT_ALIAS && (alias_bit < 0 || alias_bit >= address_bits))
          plan_problem = $sformatf("alias bit %0d is outside the %0d address bits of %s", alias_bit, address_bits,
                                   macro);
        else if (victim != "bit" && victim != "word" && victim != "previous")
          plan_problem = $sformatf("victim '%s' is not bit, word or previous", victim);
        else if ((fault_kind == FAULT_COUPLING || fault_kind == FAULT_COUPLING_SET)
                 && (victim_address < 0 || victim_address >= depth || victim_bit >= width))
          plan_problem = $sformatf("%s has no %s neighbour of bit %0d at address %0d", macro, victim, fault_bit,
                                   fault_address);
      end
    end

    case (fault_kind)
      FAULT_STUCK:
        fault_text = $sformatf("%s bit %0d at address %0d stuck at %0d", macro, fault_bit, fault_address, value != 0);
      FAULT_ALIAS:
        fault_text = $sformatf("%s port %s: address %0d goes to address %0d", macro, port, fault_address,
                               alias_address);
      FAULT_COUPLING:
        fault_text = $sformatf("%s: a change of bit %0d at address %0d inverts bit %0d at address %0d", macro,
                               fault_bit, fault_address, victim_bit, victim_address);
      FAULT_COUPLING_SET:
        fault_text = $sformatf("%s: a rise of bit %0d at address %0d sets bit %0d at address %0d", macro,
                               fault_bit, fault_address, victim_bit, victim_address);
      default: ;
    endcase

    // the macro that BIST must flag, unless +expect names another one or none
    if (fault_kind != FAULT_NONE && fault_site >= 0)
      expected_flags = 10'(1) << fault_site;
    if ($value$plusargs("expect=%s", expected)) begin
      if (expected == "none")
        expected_flags = '0;
      else if (macro_index(expected) >= 0)
        expected_flags = 10'(1) << macro_index(expected);
      else
        plan_problem = $sformatf("+expect names no macro: '%s'", expected);
    end
    fault_armed = 1;
  endfunction

  // The sequence of accesses at one macro's BIST pins, held to March C- (up w0; up r0 w1; up r1 w0; down r0 w1;
  // down r1 w0; up r0) with solid backgrounds and a full bit mask. The residual macro runs it twice: on port A,
  // then with writes on port B and reads on port A, because port B has no read path.
  class MarchCheck;
    string name;
    int    depth;
    int    width;
    int    runs;
    int    seen = 0;
    bit    broken = 0;

    function new(string name, int depth, int width, int runs);
      this.name = name;
      this.depth = depth;
      this.width = width;
      this.runs = runs;
    endfunction

    function void restart();
      seen = 0;
      broken = 0;
    endfunction

    function int total();
      return runs * 10 * depth;
    endfunction

    function void expected(input int position, output int run, output bit write, output int address,
                           output bit value);
      int step;
      int pair;
      int element;
      run = position / (10 * depth);
      step = position % (10 * depth);
      if (step < depth) begin
        write = 1;
        address = step;
        value = 0;
      end else if (step < 9 * depth) begin
        pair = step - depth;
        element = 2 + pair / (2 * depth);
        write = pair % 2 == 1;
        address = (pair % (2 * depth)) / 2;
        if (element >= 4)
          address = depth - 1 - address;
        value = write ? element % 2 == 0 : element % 2 == 1;
      end else begin
        write = 0;
        address = step - 9 * depth;
        value = 0;
      end
    endfunction

    function string access_text(int port, bit write, int address, string value);
      return $sformatf("%s%s at %0d on port %s", write ? "w" : "r", value, address, port == 0 ? "A" : "B");
    endfunction

    function void access(int port, bit write, bit read, int address, logic [63:0] data, logic [63:0] mask);
      int         run;
      bit         expect_write;
      int         expect_address;
      bit         value;
      int         expect_port;
      logic [63:0] ones;
      logic [63:0] expect_data;

      if (broken)
        return;
      if (!write && !read) begin
        Report::error("march", $sformatf("%s: port %s enabled with neither read nor write", name,
                                         port == 0 ? "A" : "B"));
        broken = 1;
        return;
      end
      if (seen >= total()) begin
        Report::error("march", $sformatf("%s: access after the end of March C-", name));
        broken = 1;
        return;
      end

      expected(seen, run, expect_write, expect_address, value);
      expect_port = (runs == 2 && run == 1 && expect_write) ? 1 : 0;
      ones = width == 64 ? '1 : (64'(1) << width) - 1;
      expect_data = value ? ones : '0;
      if (port != expect_port || write != expect_write || address != expect_address
          || (write && ((data & ones) !== expect_data || (mask & ones) !== ones))) begin
        Report::error("march", $sformatf("%s: access %0d of %0d is %s (data 0x%0h, mask 0x%0h), expected %s", name,
                                         seen, total(), access_text(port, write, address, ""), data & ones,
                                         mask & ones, access_text(expect_port, expect_write, expect_address,
                                                                  value ? "1" : "0")));
        broken = 1;
      end
      seen++;
    endfunction

    function void finish(string what);
      if (!broken && seen != total())
        Report::error("march", $sformatf("%s: %s ended after %0d of the %0d accesses of March C-", what, name, seen,
                                         total()));
    endfunction
  endclass

  MarchCheck march [MACROS];

  function automatic void create_march_checks();
    string name;
    int    depth;
    int    width;
    for (int i = 0; i < MACROS; i++) begin
      name = macro_name(i);
      depth = macro_depth(i);
      width = macro_width(i);
      march[i] = new(name, depth, width, i == RESIDUAL ? 2 : 1);
    end
  endfunction

  class FaultBench extends Bench;
    int gate_marks [2][GATES];
    int macro_marks [2][MACROS];

    function new(virtual ircr_tb_if vif, real period_ns);
      super.new(vif, period_ns);
      test_name = "bist";
    endfunction

    // Clock windows
    function void mark(int slot);
      for (int g = 0; g < GATES; g++)
        gate_marks[slot][g] = gate_edges[g];
      for (int m = 0; m < MACROS; m++)
        macro_marks[slot][m] = macro_edges[m];
    endfunction

    function int gate_moves(int slot, int g);
      return gate_edges[g] - gate_marks[slot][g];
    endfunction

    function int macro_moves(int slot, int m);
      return macro_edges[m] - macro_marks[slot][m];
    endfunction

    // Since the mark, every gate and macro in moving must have had an edge and every one in still none
    function void expect_clocks(int slot, string what, logic [7:0] moving_gates, logic [9:0] moving_macros,
                                logic [7:0] still_gates, logic [9:0] still_macros);
      for (int g = 0; g < GATES; g++) begin
        if (moving_gates[g] && gate_moves(slot, g) == 0)
          error($sformatf("%s: the %s gate never opened", what, gate_name(g)));
        if (still_gates[g] && gate_moves(slot, g) != 0)
          error($sformatf("%s: the %s gate gave %0d edges, expected none", what, gate_name(g), gate_moves(slot, g)));
      end
      for (int m = 0; m < MACROS; m++) begin
        if (moving_macros[m] && macro_moves(slot, m) == 0)
          error($sformatf("%s: the clock pins of %s never moved", what, macro_name(m)));
        if (still_macros[m] && macro_moves(slot, m) != 0)
          error($sformatf("%s: the clock pins of %s gave %0d edges, expected none", what, macro_name(m),
                          macro_moves(slot, m)));
      end
      $display({"INFO clock edges, %s: gates %0d %0d %0d %0d %0d %0d %0d %0d,",
                " macros %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d"}, what,
               gate_moves(slot, 0), gate_moves(slot, 1), gate_moves(slot, 2), gate_moves(slot, 3),
               gate_moves(slot, 4), gate_moves(slot, 5), gate_moves(slot, 6), gate_moves(slot, 7),
               macro_moves(slot, 0), macro_moves(slot, 1), macro_moves(slot, 2), macro_moves(slot, 3),
               macro_moves(slot, 4), macro_moves(slot, 5), macro_moves(slot, 6), macro_moves(slot, 7),
               macro_moves(slot, 8), macro_moves(slot, 9));
    endfunction

    task idle_window(input string what, input int cycles);
      mark(0);
      wait_clk(cycles);
      expect_clocks(0, what, 8'h00, 10'h000, ALL_GATES, ALL_MACROS);
    endtask

    // BIST from the TAP with every fail flag checked, and the March C- sequence at every macro
    task run_bist_checked(input string what, input logic [9:0] flags_expected, input bit watch_clocks);
      logic [11:0] value;
      real         request_ns;
      real         limit_ns;
      bit          early_flags;

      for (int i = 0; i < MACROS; i++)
        march[i].restart();
      bist_request(1);
      request_ns = tap.last_update_ns;
      block_stream_after(request_ns);

      // the engine drains first
      load_instruction(IR_BIST_STAT, what);
      bist_status(value);
      limit_ns = request_ns + 20000.0 * period_ns;
      while (value[0] !== 1'b1 && $realtime < limit_ns) begin
        tap.idle(4);
        bist_status(value);
      end
      if (value[0] !== 1'b1) begin
        error($sformatf("%s: BIST not running 20,000 cycles after the request (BIST_STAT 0x%03h)", what, value));
        stop_run();
      end
      $display("INFO %s: running %0d clk cycles after the request", what,
               int'(($realtime - request_ns) / period_ns));
      if (watch_clocks)
        mark(1);

      // flags belong to a finished run, so they read 0 from the start until done
      early_flags = 0;
      limit_ns = $realtime + 40000.0 * period_ns;
      while (value[1] !== 1'b1 && $realtime < limit_ns) begin
        if (value[11:2] !== 10'h0 && !early_flags) begin
          error($sformatf("%s: BIST_STAT 0x%03h shows fail flags before done", what, value));
          early_flags = 1;
        end
        tap.idle(40);
        bist_status(value);
      end
      if (value[1] !== 1'b1) begin
        error($sformatf("%s: BIST not done (BIST_STAT 0x%03h)", what, value));
        stop_run();
      end
      $display("INFO %s: done %0d clk cycles after the request, BIST_STAT 0x%03h, failing: %s", what,
               int'(($realtime - request_ns) / period_ns), value, flag_names(value[11:2]));
      if (value !== {flags_expected, 2'b10})
        error($sformatf("%s: BIST_STAT 0x%03h, expected 0x%03h (done, failing: %s)", what, value,
                        {flags_expected, 2'b10}, flag_names(flags_expected)));
      if (watch_clocks)
        expect_clocks(1, {what, " running"}, 8'(1 << GATE_BIST) | 8'(1 << GATE_CAPTURE_RAM)
                      | 8'(1 << GATE_RESIDUAL_RAM) | 8'(1 << GATE_ESTIMATE_RAM) | 8'(1 << GATE_PREAMBLE_RAM),
                      ALL_MACROS, 8'(1 << GATE_CAPTURE) | 8'(1 << GATE_LANES) | 8'(1 << GATE_ROTATOR), 10'h000);
      for (int i = 0; i < MACROS; i++)
        march[i].finish(what);

      bist_request(0);
      stream.blocked = 0;
      wait_status(32'h400, 32'h0, 2000, {what, ": handed back"});
      preamble_known = 0;
      for (int m = 0; m < 4; m++)
        estimate_known[m] = 0;
    endtask

    // ---------------------------------------------------------------------------------------------
    // bist: one BIST run from an idle block with the fault of the plusargs in place

    task test_bist();
      $display("INFO fault: %s; BIST must flag: %s", fault_text, flag_names(expected_flags));
      wait_clk(64);
      run_bist_checked("BIST", expected_flags, 0);
      expect_after_bist(0, "after BIST");
    endtask

    // ---------------------------------------------------------------------------------------------
    // gating: root gates and macro clock pins, still while idle and moving while their unit works

    task test_gating();
      int  single;
      int  passes;
      int  rises;
      int  cycles_value;

      load_case("single", single);
      passes = (64 + lanes - 1) / lanes;

      wait_clk(32);
      idle_window("idle after reset", 400);

      // a window access opens its own macro's gate only
      mark(0);
      write_register(ADDR_CTRL, CTRL_IRQ_EN);
      configure(single);
      wait_clk(8);
      expect_clocks(0, "preamble table load", 8'(1 << GATE_PREAMBLE_RAM), PREAMBLE_MACRO,
                    ~8'(1 << GATE_PREAMBLE_RAM), ~PREAMBLE_MACRO);
      idle_window("idle after the table load", 400);

      // a zone with the engine stopped
      mark(0);
      stream_zone(single, 0, 0);
      stream.wait_drained();
      wait_clk(8);
      expect_clocks(0, "zone streaming", 8'(1 << GATE_CAPTURE) | 8'(1 << GATE_CAPTURE_RAM), CAPTURE_MACROS,
                    ~(8'(1 << GATE_CAPTURE) | 8'(1 << GATE_CAPTURE_RAM)), ~CAPTURE_MACROS);
      idle_window("idle after the zone", 400);

      // one opportunity: the first correlation pass reads the capture buffer, estimation waits for the
      // last correlation pass of the first iteration
      rises = irq_rises;
      mark(1);
      start_engine();
      wait_until_ns(start_ns + 64.0 * period_ns);
      mark(0);
      wait_until_ns(start_ns + 400.0 * period_ns);
      expect_clocks(0, "first correlation pass", 8'(1 << GATE_LANES) | 8'(1 << GATE_CAPTURE_RAM)
                    | 8'(1 << GATE_RESIDUAL_RAM) | 8'(1 << GATE_PREAMBLE_RAM),
                    CAPTURE_MACROS | RESIDUAL_MACRO | PREAMBLE_MACRO,
                    8'(1 << GATE_CAPTURE) | 8'(1 << GATE_ROTATOR) | 8'(1 << GATE_ESTIMATE_RAM) | 8'(1 << GATE_BIST),
                    ESTIMATE_MACROS);
      wait_until_ns(start_ns + 1500.0 * period_ns);
      mark(0);
      wait_until_ns(start_ns + real'(passes * 512 - 100) * period_ns);
      expect_clocks(0, "later correlation passes", 8'(1 << GATE_LANES) | 8'(1 << GATE_RESIDUAL_RAM)
                    | 8'(1 << GATE_PREAMBLE_RAM), RESIDUAL_MACRO | PREAMBLE_MACRO,
                    8'(1 << GATE_CAPTURE) | 8'(1 << GATE_CAPTURE_RAM) | 8'(1 << GATE_ROTATOR)
                    | 8'(1 << GATE_ESTIMATE_RAM) | 8'(1 << GATE_BIST), CAPTURE_MACROS | ESTIMATE_MACROS);
      wait_irq(rises, 500.0, "gating opportunity");
      expect_clocks(1, "whole opportunity", 8'(1 << GATE_LANES) | 8'(1 << GATE_ROTATOR) | 8'(1 << GATE_CAPTURE_RAM)
                    | 8'(1 << GATE_RESIDUAL_RAM) | 8'(1 << GATE_ESTIMATE_RAM) | 8'(1 << GATE_PREAMBLE_RAM),
                    ALL_MACROS, 8'(1 << GATE_CAPTURE) | 8'(1 << GATE_BIST), 10'h000);
      check_opportunity(single, 1, 1, 1, cycles_value);
      finish_opportunity();
      wait_clk(32);
      idle_window("idle after the opportunity", 400);

      // BIST
      wait_clk(64);
      run_bist_checked("BIST", expected_flags, 1);
      expect_after_bist(1, "after BIST");
      wait_clk(32);
      idle_window("idle after BIST", 400);

      // test_mode makes every gate transparent
      @(negedge vif.clk);
      vif.test_mode = 1;
      mark(0);
      wait_clk(100);
      for (int g = 0; g < GATES; g++) begin
        if (gate_moves(0, g) < 99)
          error($sformatf("test_mode: the %s gate gave %0d edges in 100 clk cycles", gate_name(g), gate_moves(0, g)));
      end
      expect_clocks(0, "test_mode high", ALL_GATES, ALL_MACROS, 8'h00, 10'h000);
      @(negedge vif.clk);
      vif.test_mode = 0;
      wait_clk(8);
      idle_window("idle after test_mode", 400);
      expect_after_bist(1, "after test_mode");
      expect_register(ADDR_ID, ID_VALUE, "ID after test_mode");
    endtask

    // ---------------------------------------------------------------------------------------------

    task run();
      real limit_us;

      void'($value$plusargs("test=%s", test_name));
      case (test_name)
        "bist": limit_us = 600.0;
        "gating": limit_us = 2000.0;
        default: begin
          error($sformatf("unknown test '%s'", test_name));
          stop_run();
        end
      endcase
      void'($value$plusargs("watchdog_us=%f", limit_us));
      start_monitors(limit_us);
      if (plan_problem != "") begin
        error({"fault plusargs: ", plan_problem});
        stop_run();
      end

      power_on_reset();
      $display("INFO test %s, clk period %0.3f ns", test_name, period_ns);
      read_identity();

      case (test_name)
        "bist": test_bist();
        "gating": test_gating();
        default: ;
      endcase

      wait_clk(20);
      finish_run();
    endtask
  endclass

endpackage
