`timescale 1ns / 1ps

// The testbench's checks and runs, against the reference model's cases

package ircr_bench_pkg;
  import ircr_tb_pkg::*;
  import ircr_bfm_pkg::*;

  localparam int MAX_CASES = 16;

  class Bench;
    virtual ircr_tb_if vif;
    PortView           port;
    AxilMaster         axil;
    AxisSource         stream;
    TapDriver          tap;

    real   period_ns;
    string test_name = "cases";

    // cases, as the testbench top read them
    string       case_names [0:MAX_CASES-1];
    bit          case_present [0:MAX_CASES-1];
    logic [31:0] case_store [0:MAX_CASES*CASE_WORDS-1];
    int          case_total = 0;

    // what the bench knows of the block
    int          lanes = 4;
    logic [31:0] preamble_shadow [0:127];
    bit          preamble_known = 0;
    logic [31:0] estimate_shadow [0:3][0:255];
    bit          estimate_known [0:3];
    real         start_ns = 0.0;
    int          core_resets = 0;
    int          tap_resets = 0;
    int          unwritten_step = 1;

    // interrupt monitor
    bit  irq_checking = 0;
    int  irq_rises = 0;
    int  irq_falls = 0;
    real irq_rise_ns = 0.0;
    real irq_fall_ns = 0.0;

    // background traffic
    bit background_stop = 0;
    int background_running = 0;

    // lists for the runs; Verilator freed local unpacked arrays of a suspended task wrongly
    int          slots [0:15];
    string       names [0:15];
    logic [12:0] addresses [0:15];

    function new(virtual ircr_tb_if vif, real period_ns);
      this.vif = vif;
      this.period_ns = period_ns;
      port = new();
      axil = new(vif, port);
      stream = new(vif, port);
      tap = new(vif, port);
      for (int m = 0; m < 4; m++)
        estimate_known[m] = 0;
    endfunction

    function void error(string message);
      Report::error("bench", message);
    endfunction

    function void finish_run();
      if (Report::errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", Report::errors);
      $finish;
    endfunction

    // Ends the run from inside a task; Verilator finishes the time step after $finish, so the task
    // must not go on
    task stop_run();
      finish_run();
      forever
        @(negedge vif.clk);
    endtask

    // Cases arrive from the top, which reads the files; a missing one only fails the run that needs it
    function void add_case(string name, bit present, logic [31:0] words [0:CASE_WORDS-1]);
      int slot;
      slot = case_total;
      if (slot >= MAX_CASES)
        return;
      case_total++;
      case_names[slot] = name;
      case_present[slot] = present;
      for (int i = 0; i < CASE_WORDS; i++)
        case_store[slot * CASE_WORDS + i] = words[i];
    endfunction

    function logic [31:0] cw(int slot, int index);
      return case_store[slot * CASE_WORDS + index];
    endfunction

    task load_case(input string name, output int slot);
      int count;
      slot = -1;
      for (int i = 0; i < case_total; i++) begin
        if (case_names[i] == name)
          slot = i;
      end
      if (slot < 0 || !case_present[slot]) begin
        error($sformatf("case %s is missing, short or has no format tag", name));
        stop_run();
      end
      count = int'(cw(slot, CW_COUNT));
      if (count > 4 || cw(slot, CW_WRITTEN) !== (32'(1) << count) - 1) begin
        error($sformatf("case %s: count %0d and written-RAM mask 0x%0h disagree", name, count,
                        cw(slot, CW_WRITTEN)));
        stop_run();
      end
    endtask

    // Monitors
    // Called by the top on every change of irq, with the value before it
    function void irq_changed(logic previous);
      if (irq_checking) begin
        if ($realtime != vif.aclk_rise_ns)
          error("irq changed away from a rising aclk edge");
        if (previous !== 1'b1 && port.irq === 1'b1) begin
          irq_rises++;
          irq_rise_ns = $realtime;
        end
        if (previous === 1'b1 && port.irq !== 1'b1) begin
          irq_falls++;
          irq_fall_ns = $realtime;
        end
      end
    endfunction

    task watch_unknown_irq();
      forever begin
        @(posedge vif.aclk);
        if (irq_checking && $isunknown(port.irq))
          error("irq is unknown");
      end
    endtask

    task watch_errors();
      forever begin
        @(negedge vif.clk);
        if (Report::errors >= 40) begin
          $display("ERROR %0.3f ns: too many errors, run stopped", $realtime);
          stop_run();
        end
      end
    endtask

    task watchdog(input real limit_us);
      #(limit_us * 1000.0);
      error($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
      stop_run();
    endtask

    task start_monitors(input real limit_us);
      fork
        axil.monitor();
        stream.driver();
        stream.monitor();
        tap.watch_falls();
        tap.watch_resets();
        watch_unknown_irq();
        watch_errors();
        watchdog(limit_us);
      join_none
    endtask

    function void expect_irq_rises(int expected, string what);
      if (irq_rises != expected)
        error($sformatf("%s: %0d rising irq edges, expected %0d", what, irq_rises, expected));
    endfunction

    // Waits
    task wait_clk(input int cycles);
      repeat (cycles) @(negedge vif.clk);
    endtask

    task wait_aclk(input int cycles);
      repeat (cycles) axil.mid();
    endtask

    task wait_until_ns(input real time_ns);
      while ($realtime < time_ns)
        @(negedge vif.clk);
    endtask

    // Register access
    function string response_name(logic [1:0] response);
      if (response === RESP_OKAY)
        return "OKAY";
      if (response === RESP_SLVERR)
        return "SLVERR";
      return $sformatf("%b", response);
    endfunction

    task write_register(input logic [12:0] address, input logic [31:0] data,
                                  input logic [3:0] strobes = 4'hF, input logic [1:0] expected = RESP_OKAY);
      logic [1:0] response;
      bit         completed;
      axil.write(address, data, strobes, response, completed);
      if (!completed)
        error($sformatf("write 0x%04h did not complete", address));
      else if (response !== expected)
        error($sformatf("write 0x%04h answered %s, expected %s", address, response_name(response),
                        response_name(expected)));
    endtask

    task read_register(input logic [12:0] address, output logic [31:0] data,
                                 input logic [1:0] expected = RESP_OKAY);
      logic [1:0] response;
      bit         completed;
      axil.read(address, data, response, completed);
      if (!completed)
        error($sformatf("read 0x%04h did not complete", address));
      else if (response !== expected)
        error($sformatf("read 0x%04h answered %s, expected %s", address, response_name(response),
                        response_name(expected)));
      else if (response === RESP_SLVERR && data !== 32'h0)
        error($sformatf("read 0x%04h answered SLVERR with data 0x%08h, expected 0", address, data));
    endtask

    task expect_register(input logic [12:0] address, input logic [31:0] expected, input string what,
                                   input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] value;
      read_register(address, value);
      if ((value & mask) !== (expected & mask))
        error($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value,
                        expected, mask));
    endtask

    task read_status(output logic [31:0] status);
      read_register(ADDR_STATUS, status);
      if (status[15:13] !== 3'b0 || status[31:24] !== 8'h0)
        error($sformatf("STATUS 0x%08h has unnamed bits set", status));
    endtask

    // Checks STATUS: BUF, BUSY, VALID, BIST, PRE_LOST and RESYNC, and DROPPED against the capture model
    task expect_status(input logic [7:0] buffers, input bit busy, input bit valid, input bit bist,
                                 input bit pre_lost, input string what);
      logic [31:0] status;
      logic [31:0] expected;
      read_status(status);
      expected = {8'h0, 8'(stream.dropped), 3'b0, stream.resync, pre_lost, bist, valid, busy, buffers};
      if (status !== expected)
        error($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, status, expected));
    endtask

    // Exactly full_count buffers full and the rest free, wherever the ring stands
    task expect_status_full(input int full_count, input bit busy, input bit valid, input bit bist,
                                      input bit pre_lost, input string what);
      logic [31:0] status;
      logic [31:0] expected;
      int          full;
      int          free;
      read_status(status);
      full = 0;
      free = 0;
      for (int b = 0; b < 4; b++) begin
        if (status_buffer(status, b) == BUF_FULL)
          full++;
        if (status_buffer(status, b) == BUF_FREE)
          free++;
      end
      expected = {8'h0, 8'(stream.dropped), 3'b0, stream.resync, pre_lost, bist, valid, busy, 8'h0};
      if ((status & 32'hFFFF_FF00) !== expected || full != full_count || free != 4 - full_count)
        error($sformatf("%s: STATUS 0x%08h, expected %0d full buffers and flags 0x%08h", what, status, full_count,
                        expected));
    endtask

    task wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout_cycles,
                               input string what);
      logic [31:0] status;
      real         limit_ns;
      limit_ns = $realtime + timeout_cycles * period_ns;
      read_status(status);
      while ((status & mask) !== value && $realtime < limit_ns) begin
        wait_clk(32);
        read_status(status);
      end
      if ((status & mask) !== value)
        error($sformatf("%s: STATUS 0x%08h never matched 0x%08h under 0x%08h", what, status, value, mask));
    endtask

    // Configuration
    task write_settings(input int slot);
      write_register(ADDR_THRESHOLD, cw(slot, CW_THRESHOLD));
      write_register(ADDR_PHASE, cw(slot, CW_PHASE));
      write_register(ADDR_WINDOW, cw(slot, CW_WINDOW));
      write_register(ADDR_RECIP, cw(slot, CW_RECIP));
    endtask

    task write_preamble(input int slot);
      for (int n = 0; n < 128; n++) begin
        write_register(preamble_address(n), cw(slot, CW_PREAMBLE + n));
        preamble_shadow[n] = cw(slot, CW_PREAMBLE + n);
      end
      preamble_known = 1;
    endtask

    function bit preamble_loaded(int slot);
      if (!preamble_known)
        return 0;
      for (int n = 0; n < 128; n++) begin
        if (preamble_shadow[n] !== cw(slot, CW_PREAMBLE + n))
          return 0;
      end
      return 1;
    endfunction

    task configure(input int slot);
      write_settings(slot);
      if (!preamble_loaded(slot))
        write_preamble(slot);
    endtask

    task check_preamble(input string what);
      logic [31:0] value;
      int          mismatches;
      mismatches = 0;
      for (int n = 0; n < 128; n++) begin
        read_register(preamble_address(n), value);
        if (preamble_known && value !== preamble_shadow[n]) begin
          mismatches++;
          if (mismatches <= 3)
            error($sformatf("%s: preamble word %0d reads 0x%08h, expected 0x%08h", what, n, value,
                            preamble_shadow[n]));
        end
      end
      if (mismatches > 3)
        error($sformatf("%s: %0d preamble words differ", what, mismatches));
    endtask

    // Streams
    task stream_zone(input int slot, input int gap_percent = 0, input int max_gap = 0);
      int gap;
      for (int k = 0; k < 512; k++) begin
        gap = 0;
        if (gap_percent > 0 && int'($urandom_range(99, 0)) < gap_percent)
          gap = int'($urandom_range(max_gap, 1));
        stream.push(cw(slot, CW_BINS + k), k == 511, gap);
      end
    endtask

    task stream_part(input int slot, input int first, input int last, input bit with_tlast);
      for (int k = first; k <= last; k++)
        stream.push(cw(slot, CW_BINS + k), with_tlast && k == last, 0);
    endtask

    // Opportunities
    task start_engine();
      write_register(ADDR_CTRL, CTRL_RUN | CTRL_IRQ_EN);
      start_ns = axil.last_write_accept_ns;
    endtask

    task release_results(input bit starts_next = 1);
      write_register(ADDR_RELEASE, 32'h1);
      if (starts_next)
        start_ns = axil.last_write_accept_ns;
    endtask

    task wait_irq(input int rises_before, input real timeout_us, input string what);
      real limit_ns;
      limit_ns = $realtime + timeout_us * 1000.0;
      while (irq_rises == rises_before && $realtime < limit_ns)
        @(negedge vif.clk);
      if (irq_rises == rises_before)
        error($sformatf("%s: no interrupt within %0.0f us", what, timeout_us));
    endtask

    task clear_done();
      write_register(ADDR_IRQ_STATUS, 32'h1);
      wait_aclk(2);
      if (port.irq !== 1'b0)
        error("irq still high after DONE was cleared");
      expect_register(ADDR_IRQ_STATUS, 32'h0, "DONE after clearing");
    endtask

    // DONE cleared, RUN 0 and results released, so the next zone waits for start_engine
    task finish_opportunity();
      clear_done();
      write_register(ADDR_CTRL, CTRL_IRQ_EN);
      release_results(0);
    endtask

    function int passes_for(int count);
      int per_iteration;
      int iterations;
      per_iteration = (64 + lanes - 1) / lanes;
      iterations = count < 4 ? count + 1 : 4;
      return iterations * per_iteration + count + (count < 4 ? count : 3);
    endfunction

    // CYCLES against the pass count and, where the bench saw the start, against its own count
    function void check_cycles(string name, int count, int value, real bench_cycles);
      int passes;
      passes = passes_for(count);
      if (value < passes * 512 || value > passes * 612)
        error($sformatf("%s: CYCLES %0d outside %0d to %0d for %0d passes", name, value, passes * 512,
                        passes * 612, passes));
      if (count == 4 && value > 40000)
        error($sformatf("%s: CYCLES %0d over the 40,000-cycle bound for four modems", name, value));
      if (bench_cycles >= 0.0 && (real'(value) > bench_cycles || bench_cycles - real'(value) > 40.0))
        error($sformatf("%s: CYCLES %0d against %0.1f cycles from the start to irq", name, value, bench_cycles));
    endfunction

    task check_estimates(input int slot, input string what);
      logic [31:0] written;
      logic [31:0] value;
      logic [31:0] expected;
      int          mismatches;
      written = cw(slot, CW_WRITTEN);
      for (int m = 0; m < 4; m++) begin
        mismatches = 0;
        if (written[m]) begin
          for (int i = 0; i < 256; i++) begin
            expected = cw(slot, CW_ESTIMATES + 256 * m + i);
            read_register(estimate_address(m, i), value);
            if (value !== expected) begin
              mismatches++;
              if (mismatches <= 3)
                error($sformatf("%s: estimate RAM %0d word %0d reads 0x%08h, expected 0x%08h", what, m, i,
                                value, expected));
            end
            estimate_shadow[m][i] = expected;
          end
          estimate_known[m] = 1;
        end else if (estimate_known[m]) begin
          for (int i = m; i < 256; i += unwritten_step) begin
            read_register(estimate_address(m, i), value);
            if (value !== estimate_shadow[m][i]) begin
              mismatches++;
              if (mismatches <= 3)
                error($sformatf("%s: estimate RAM %0d (not written) word %0d reads 0x%08h, kept 0x%08h", what,
                                m, i, value, estimate_shadow[m][i]));
            end
          end
        end
        if (mismatches > 3)
          error($sformatf("%s: estimate RAM %0d has %0d wrong words", what, m, mismatches));
      end
    endtask

    task check_kept_estimates(input int step, input string what);
      logic [31:0] value;
      for (int m = 0; m < 4; m++) begin
        if (estimate_known[m]) begin
          for (int i = m; i < 256; i += step) begin
            read_register(estimate_address(m, i), value);
            if (value !== estimate_shadow[m][i])
              error($sformatf("%s: estimate RAM %0d word %0d reads 0x%08h, expected 0x%08h", what, m, i, value,
                              estimate_shadow[m][i]));
          end
        end
      end
    endtask

    // Results of the opportunity that just raised irq
    task check_opportunity(input int slot, input bit with_estimates, input bit start_seen,
                                     input bit expect_freed, output int cycles_value);
      logic [31:0] status;
      logic [31:0] result;
      logic [31:0] value;
      int          count;
      int          buffer;
      int          expected_buffer;
      real         bench_cycles;
      string       name;

      name = case_names[slot];
      bench_cycles = start_seen ? (irq_rise_ns - start_ns) / period_ns : -1.0;
      cycles_value = 0;

      read_status(status);
      if (!status_valid(status) || status_busy(status))
        error($sformatf("%s: STATUS 0x%08h after the interrupt, expected VALID and not BUSY", name, status));

      read_register(ADDR_RESULT, result);
      count = int'(result[2:0]);
      buffer = int'(result[5:4]);
      if ((result & ~32'h37) != 0)
        error($sformatf("%s: RESULT 0x%08h has unnamed bits set", name, result));
      if (count != int'(cw(slot, CW_COUNT)))
        error($sformatf("%s: modem count %0d, expected %0d", name, count, cw(slot, CW_COUNT)));

      if (stream.completed_buffers.size() == 0) begin
        error($sformatf("%s: a result with no completed zone", name));
      end else begin
        expected_buffer = stream.completed_buffers.pop_front();
        if (expected_buffer < 0)
          stream.learn_ring(buffer);
        else if (expected_buffer != buffer)
          error($sformatf("%s: resolved capture buffer %0d, expected %0d", name, buffer, expected_buffer));
      end
      if (expect_freed && status_buffer(status, buffer) != BUF_FREE)
        error($sformatf("%s: capture buffer %0d not free after its resolution (STATUS 0x%08h)", name, buffer,
                        status));

      for (int m = 0; m < 4; m++) begin
        if (m < count) begin
          expect_register(ADDR_DELAY0 + 13'(8 * m), cw(slot, CW_DELAY + m), $sformatf("%s DELAY[%0d]", name, m));
          expect_register(ADDR_MAG0 + 13'(8 * m), cw(slot, CW_MAG + m), $sformatf("%s MAG[%0d]", name, m));
        end
      end

      read_register(ADDR_CYCLES, value);
      cycles_value = int'(value[19:0]);
      if (value[31:20] != 0)
        error($sformatf("%s: CYCLES 0x%08h has unnamed bits set", name, value));
      check_cycles(name, count, cycles_value, bench_cycles);

      // without a read-back, the RAMs it wrote are taken to hold the model's words from here on
      if (with_estimates) begin
        check_estimates(slot, name);
      end else begin
        for (int m = 0; m < count && m < 4; m++) begin
          for (int i = 0; i < 256; i++)
            estimate_shadow[m][i] = cw(slot, CW_ESTIMATES + 256 * m + i);
          estimate_known[m] = 1;
        end
      end

      if (start_seen)
        $display("INFO %s: %0d modems, CYCLES %0d, %0.0f cycles from start to irq", name, count, cycles_value,
                 bench_cycles);
      else
        $display("INFO %s: %0d modems, CYCLES %0d", name, count, cycles_value);
    endtask

    // One whole opportunity from an idle engine
    task resolve(input int slot, input int gap_percent, input bit with_estimates);
      int rises;
      int cycles_value;
      configure(slot);
      stream_zone(slot, gap_percent, 3);
      stream.wait_drained();
      rises = irq_rises;
      start_engine();
      wait_irq(rises, 500.0, case_names[slot]);
      check_opportunity(slot, with_estimates, 1, 1, cycles_value);
      finish_opportunity();
    endtask

    // Resets
    task core_reset(input int cycles);
      vif.rst_n = 0;
      core_resets++;
      repeat (cycles) @(negedge vif.clk);
      vif.rst_n = 1;
      stream.restart_model(1);
    endtask

    task bus_reset(input int cycles);
      vif.aresetn = 0;
      repeat (2 * cycles) @(negedge vif.clk);
      vif.aresetn = 1;
    endtask

    // One tck period. A scan in progress is given up, and BIST in progress ends, so capture may open.
    task tap_reset();
      tap_resets++;
      stream.blocked = 0;
      vif.trst_n = 0;
      tap.abort = 1;
      #50.0;
      vif.trst_n = 1;
    endtask

    task tap_after_reset();
      bit unused;
      while (tap.busy)
        @(negedge vif.tck);
      tap.abort = 0;
      tap.step(0, 0, unused);
    endtask

    task enable_checks();
      axil.checking = 1;
      stream.checking = 1;
      tap.checking = 1;
      irq_checking = 1;
    endtask

    task power_on_reset();
      vif.rst_n = 0;
      vif.aresetn = 0;
      vif.trst_n = 0;
      repeat (12) @(negedge vif.clk);
      vif.rst_n = 1;
      vif.aresetn = 1;
      vif.trst_n = 1;
      repeat (12) @(negedge vif.clk);
      stream.restart_model(1);
      enable_checks();
      tap_after_reset();
    endtask

    task read_identity();
      logic [31:0] value;
      expect_register(ADDR_ID, ID_VALUE, "ID");
      read_register(ADDR_VERSION, value);
      lanes = int'(value[7:0]);
      if (value[15:8] !== 8'd1 || value[31:16] !== 16'h0 || (lanes != 4 && lanes != 5))
        error($sformatf("VERSION 0x%08h, expected version 1 and LANES 4 or 5", value));
      if (lanes < 1 || lanes > 64)
        lanes = 4;
      $display("INFO LANES %0d", lanes);
    endtask

    task expect_register_defaults(input string what);
      expect_register(ADDR_CTRL, 32'h0, {what, ": CTRL"});
      expect_register(ADDR_THRESHOLD, THRESHOLD_RESET, {what, ": THRESHOLD"});
      expect_register(ADDR_PHASE, PHASE_RESET, {what, ": PHASE"});
      expect_register(ADDR_WINDOW, WINDOW_RESET, {what, ": WINDOW"});
      expect_register(ADDR_RECIP, 32'h0, {what, ": RECIP"});
    endtask

    task expect_settings(input int slot, input string what);
      expect_register(ADDR_THRESHOLD, cw(slot, CW_THRESHOLD), {what, ": THRESHOLD"});
      expect_register(ADDR_PHASE, cw(slot, CW_PHASE), {what, ": PHASE"});
      expect_register(ADDR_WINDOW, cw(slot, CW_WINDOW), {what, ": WINDOW"});
      expect_register(ADDR_RECIP, cw(slot, CW_RECIP), {what, ": RECIP"});
    endtask

    // Background traffic on the register bus and the TAP
    task background_reads();
      logic [31:0] value;
      logic [1:0]  response;
      bit          completed;
      int          resets_before;
      int          n;
      background_running++;
      n = 0;
      while (!background_stop) begin
        resets_before = core_resets;
        case (n % 3)
          0: begin
            axil.read(ADDR_ID, value, response, completed);
            if (completed && (response !== RESP_OKAY || value !== ID_VALUE))
              error($sformatf("background: ID reads 0x%08h (%s)", value, response_name(response)));
          end
          1: begin
            axil.read(ADDR_STATUS, value, response, completed);
            if (completed && response !== RESP_OKAY)
              error("background: STATUS read refused");
          end
          default: begin
            axil.read(preamble_address(n % 128), value, response, completed);
            if (completed && preamble_known) begin
              if (response === RESP_OKAY && value !== preamble_shadow[n % 128])
                error($sformatf("background: preamble word %0d reads 0x%08h, expected 0x%08h", n % 128, value,
                                preamble_shadow[n % 128]));
              if (response !== RESP_OKAY && (resets_before == core_resets || value !== 32'h0))
                error($sformatf("background: preamble read answered %s with 0x%08h", response_name(response),
                                value));
            end
          end
        endcase
        n++;
        wait_aclk(int'($urandom_range(4, 0)));
      end
      background_running--;
    endtask

    task background_scans();
      logic [63:0] captured;
      int          resets_before;
      background_running++;
      while (!background_stop) begin
        resets_before = tap_resets;
        tap.scan_dr(32, 64'h0, captured);
        if (resets_before == tap_resets && captured[31:0] !== IDCODE_VALUE)
          error($sformatf("background: IDCODE scan gave 0x%08h", captured[31:0]));
        if (background_stop)
          break;
        tap.idle(int'($urandom_range(3, 0)));
      end
      background_running--;
    endtask

    task start_background();
      background_stop = 0;
      fork
        background_reads();
        background_scans();
      join_none
      wait_clk(1);
    endtask

    task stop_background();
      background_stop = 1;
      while (background_running != 0)
        @(negedge vif.clk);
    endtask

    // TAP helpers
    task expect_idcode(input string what);
      logic [63:0] captured;
      tap.scan_dr(32, 64'h0, captured);
      if (captured[31:0] !== IDCODE_VALUE)
        error($sformatf("%s: IDCODE 0x%08h, expected 0x%08h", what, captured[31:0], IDCODE_VALUE));
    endtask

    task load_instruction(input logic [3:0] instruction, input string what);
      logic [3:0] captured;
      tap.scan_ir(instruction, captured);
      if (captured !== 4'b0001)
        error($sformatf("%s: IR captured %b, expected 0001", what, captured));
    endtask

    task bist_request(input bit start);
      logic [63:0] captured;
      load_instruction(IR_BIST_CTRL, "BIST_CTRL");
      tap.scan_dr(1, {63'h0, start}, captured);
    endtask

    task bist_status(output logic [11:0] value);
      logic [63:0] captured;
      tap.scan_dr(12, 64'h0, captured);
      value = captured[11:0];
    endtask

    // Polls BIST_STAT (already the instruction) until done; the number of clk cycles it took is returned
    task wait_bist_done(input real request_ns, output logic [11:0] value, output int cycles);
      real limit_ns;
      limit_ns = $realtime + 400000.0;
      bist_status(value);
      while (value[1] !== 1'b1 && $realtime < limit_ns) begin
        tap.idle(40);
        bist_status(value);
      end
      cycles = int'(($realtime - request_ns) / period_ns);
      if (value[1] !== 1'b1)
        error($sformatf("BIST not done after %0d cycles (BIST_STAT 0x%03h)", cycles, value));
    endtask

    // While BIST owns the macros no beat may pass; 8 cycles cover the request's synchronizer. By then
    // the partial zone is dropped, so the capture model starts over there.
    task block_stream_after(input real request_ns);
      fork
        begin
          wait_until_ns(request_ns + 8.0 * period_ns);
          stream.blocked = 1;
          stream.restart_model(0);
        end
      join_none
    endtask

    // Runs BIST from the TAP and hands the block back; a zone offered during BIST must wait for its end.
    // With check_buffers set, STATUS.BUF must read buffers while BIST runs, since only the end of BIST
    // frees the queued zones.
    task run_bist(input string what, input int zone_slot, output logic [11:0] final_status,
                  input bit check_buffers = 0, input logic [7:0] buffers = 8'h00);
      logic [11:0] value;
      logic [31:0] status;
      int          cycles;
      real         request_ns;

      bist_request(1);
      request_ns = tap.last_update_ns;
      block_stream_after(request_ns);
      wait_clk(16);
      read_status(status);
      if (!status_bist(status))
        error($sformatf("%s: STATUS.BIST low after the request (STATUS 0x%08h)", what, status));
      if (check_buffers && status[7:0] !== buffers)
        error($sformatf("%s: STATUS.BUF 0x%02h after the request, expected 0x%02h until the end of BIST", what,
                        status[7:0], buffers));
      if (zone_slot >= 0)
        stream_zone(zone_slot, 0, 0);
      // the engine drains first, and until BIST runs the last run's flags stay
      load_instruction(IR_BIST_STAT, what);
      bist_status(value);
      while (value[0] !== 1'b1 && $realtime < request_ns + 20000.0 * period_ns) begin
        tap.idle(4);
        bist_status(value);
      end
      cycles = int'(($realtime - request_ns) / period_ns);
      if (value[0] !== 1'b1)
        error($sformatf("%s: BIST not running %0d cycles after the request (BIST_STAT 0x%03h)", what, cycles, value));
      else if (value[1] !== 1'b0)
        error($sformatf("%s: BIST_STAT 0x%03h while running, expected done clear", what, value));
      $display("INFO %s: BIST running by %0d clk cycles after the request", what, cycles);
      if (check_buffers) begin
        read_status(status);
        if (status[7:0] !== buffers)
          error($sformatf("%s: STATUS.BUF 0x%02h while BIST runs, expected 0x%02h until the end of BIST", what,
                          status[7:0], buffers));
      end
      wait_bist_done(request_ns, value, cycles);
      $display("INFO %s: BIST done %0d clk cycles after the request, BIST_STAT 0x%03h", what, cycles, value);
      if (value !== 12'b0000_0000_0010)
        error($sformatf("%s: BIST_STAT 0x%03h at the end, expected done with no fail flags", what, value));
      final_status = value;

      bist_request(0);
      stream.blocked = 0;
      wait_status(32'h400, 32'h0, 2000, {what, ": BIST handed back"});
      preamble_known = 0;
      for (int m = 0; m < 4; m++)
        estimate_known[m] = 0;
    endtask

    // The state that the end of BIST leaves: every buffer free, no results, RUN 0, PRE_LOST 1
    task expect_after_bist(input bit irq_enable, input string what);
      expect_status(8'h00, 0, 0, 0, 1, what);
      expect_register(ADDR_CTRL, irq_enable ? CTRL_IRQ_EN : 32'h0, {what, ": CTRL"});
    endtask

    // ---------------------------------------------------------------------------------------------
    // workload: four-modem opportunities back to back, the next zone streaming while the lanes run

    task test_workload();
      int          cycles_value;
      int          most_cycles;
      int          rises;
      real         peak_from_ns;
      real         peak_to_ns;
      real         idle_from_ns;
      real         idle_to_ns;
      longint      accepted_before;
      longint      transactions_before;
      logic [31:0] status;

      load_case("four_a", slots[0]);
      load_case("four_b", slots[1]);
      load_case("four_c", slots[2]);
      for (int i = 0; i < 3; i++) begin
        if (cw(slots[i], CW_COUNT) != 4)
          error($sformatf("case %s is not a four-modem opportunity", case_names[slots[i]]));
      end

      most_cycles = 0;
      peak_from_ns = 0.0;
      peak_to_ns = 0.0;
      write_register(ADDR_CTRL, CTRL_IRQ_EN);
      configure(slots[0]);
      stream_zone(slots[0], 20, 3);
      stream.wait_drained();
      expect_status_full(1, 0, 0, 0, 0, "workload: first zone captured");
      start_engine();

      for (int i = 0; i < 3; i++) begin
        rises = irq_rises;
        if (i == 0) begin
          wait_clk(600);
          read_status(status);
          if (!status_busy(status))
            error($sformatf("workload: engine not busy 600 cycles after the start (STATUS 0x%08h)", status));
          stream.stalls = 0;
          stream_zone(slots[1], 0, 0);
          stream.wait_drained();
          peak_from_ns = stream.zone_first_ns;
          peak_to_ns = stream.zone_last_ns;
          if (stream.stalls != 0)
            error($sformatf("workload: %0d stalls while a free buffer filled", stream.stalls));
          if ((peak_to_ns - start_ns) / period_ns > real'(((64 + lanes - 1) / lanes) * 512))
            error("workload: the peak window ran past the first correlation passes");
        end else if (i == 1) begin
          stream_zone(slots[2], 20, 3);
        end
        wait_irq(rises, 600.0, case_names[slots[i]]);
        check_opportunity(slots[i], 1, 1, 1, cycles_value);
        if (cycles_value > most_cycles)
          most_cycles = cycles_value;
        clear_done();
        if (i < 2) begin
          stream.wait_drained();
          configure(slots[i + 1]);
          release_results();
        end
      end
      release_results(0);

      // idle: every buffer free, nothing streaming, no register traffic
      wait_clk(32);
      expect_status(8'h00, 0, 0, 0, 0, "workload: idle");
      wait_clk(64);
      idle_from_ns = $realtime;
      accepted_before = stream.accepted;
      transactions_before = axil.transactions;
      rises = irq_rises;
      wait_clk(int'(2600.0 / period_ns));
      idle_to_ns = $realtime;
      if (stream.accepted != accepted_before || axil.transactions != transactions_before || irq_rises != rises)
        error("workload: traffic inside the idle window");
      expect_status(8'h00, 0, 0, 0, 0, "workload: still idle");

      if (peak_to_ns - peak_from_ns < 2000.0 || idle_to_ns - idle_from_ns < 2000.0)
        error("workload: a power window is shorter than 2 us");
      $display("FIGURE resolve_cycles %0d", most_cycles);
      $display("FIGURE peak_from_ns %0d", int'($ceil(peak_from_ns)));
      $display("FIGURE peak_to_ns %0d", int'($floor(peak_to_ns)));
      $display("FIGURE idle_from_ns %0d", int'($ceil(idle_from_ns)));
      $display("FIGURE idle_to_ns %0d", int'($floor(idle_to_ns)));
    endtask

    // ---------------------------------------------------------------------------------------------
    // cases: every single-opportunity case, each zone streaming in while the one before resolves

    task test_cases();
      int    rises;
      int    cycles_value;

      names[0] = "single";
      names[1] = "fullscale";
      names[2] = "close_w2";
      names[3] = "close_wide";
      names[4] = "close_clean";
      names[5] = "none";
      names[6] = "threshold_equal";
      names[7] = "threshold_below";
      names[8] = "tie";
      names[9] = "comb";
      names[10] = "bpsk";
      names[11] = "saturate";
      names[12] = "estimate_clip";
      for (int i = 0; i < 13; i++)
        load_case(names[i], slots[i]);

      write_register(ADDR_CTRL, CTRL_IRQ_EN);
      configure(slots[0]);
      stream_zone(slots[0], 25, 4);
      stream.wait_drained();
      start_engine();
      for (int i = 0; i < 13; i++) begin
        rises = irq_rises;
        if (i < 12)
          stream_zone(slots[i + 1], 25, 4);
        wait_irq(rises, 500.0, names[i]);
        check_opportunity(slots[i], 1, 1, 1, cycles_value);
        clear_done();
        if (i < 12) begin
          stream.wait_drained();
          configure(slots[i + 1]);
          release_results();
        end
      end
      release_results(0);
      wait_clk(16);
      expect_status(8'h00, 0, 0, 0, 0, "cases: idle at the end");
    endtask

    // ---------------------------------------------------------------------------------------------
    // resets: each reset alone in mid-traffic, and with accesses in its first cycle

    // An opportunity resolving, the next zone part way in, register and TAP traffic running
    task start_traffic(input int resolving, input int streaming, input int cycles_into);
      configure(resolving);
      stream_zone(resolving, 10, 2);
      stream.wait_drained();
      start_engine();
      start_background();
      wait_clk(cycles_into - 300);
      stream_zone(streaming, 30, 6);
      wait_clk(300);
      if (stream.bin_index < 16 || stream.bin_index > 496)
        error($sformatf("traffic: the zone is not part way in (bin %0d)", stream.bin_index));
    endtask

    // A register or window write and a read of the same address, offered together in the first
    // aclk cycle after a reset ends; the write goes first
    task first_cycle_bus(input logic [12:0] address, input logic [31:0] data, input string what);
      logic [31:0] value;
      logic [1:0]  write_response;
      logic [1:0]  read_response;
      bit          write_done;
      bit          read_done;
      int          saved_delay;

      saved_delay = axil.max_delay;
      axil.max_delay = 0;
      fork
        axil.write(address, data, 4'hF, write_response, write_done);
        axil.read(address, value, read_response, read_done);
      join
      axil.max_delay = saved_delay;
      if (!write_done || write_response !== RESP_OKAY)
        error($sformatf("%s: first-cycle write of 0x%04h failed (%s)", what, address, response_name(write_response)));
      if (!read_done || read_response !== RESP_OKAY || value !== data)
        error($sformatf("%s: first-cycle read of 0x%04h gave 0x%08h (%s), expected the written 0x%08h", what,
                        address, value, response_name(read_response), data));
    endtask

    task test_resets();
      int          single;
      int          other;
      int          rises;
      int          falls;
      int          cycles_value;
      logic [31:0] value;
      logic [31:0] saved;

      load_case("single", single);
      load_case("bpsk", other);
      write_register(ADDR_CTRL, CTRL_IRQ_EN);

      // core reset alone
      $display("INFO core reset alone in mid-traffic");
      start_traffic(other, single, 3000);
      rises = irq_rises;
      @(negedge vif.clk);
      core_reset(4);
      stop_background();
      stream.wait_drained();
      wait_clk(4);
      expect_irq_rises(rises, "core reset");
      if (port.irq !== 1'b0)
        error("irq high after a core reset");
      expect_register(ADDR_CTRL, CTRL_IRQ_EN, "core reset: RUN cleared, IRQ_EN kept");
      expect_register(ADDR_IRQ_STATUS, 32'h0, "core reset: DONE cleared");
      expect_settings(other, "core reset: settings kept");
      if (stream.dropped != 1)
        error($sformatf("core reset: the fragment after it counted %0d drops in the model", stream.dropped));
      expect_status(8'h00, 0, 0, 0, 0, "core reset: capture and engine cleared, the fragment dropped");
      check_preamble("core reset: preamble kept");
      resolve(other, 20, 1);

      // core reset with DONE pending, a zone and accesses in its first cycle
      $display("INFO core reset, accesses in its first cycle");
      configure(single);
      stream_zone(single, 0, 0);
      stream.wait_drained();
      rises = irq_rises;
      start_engine();
      wait_irq(rises, 500.0, "single before the core reset");
      check_opportunity(single, 1, 1, 1, cycles_value);
      rises = irq_rises;
      falls = irq_falls;
      @(negedge vif.clk);
      vif.rst_n = 0;
      core_resets++;
      repeat (3) @(negedge vif.clk);
      stream_zone(single, 0, 0);
      @(negedge vif.clk);
      vif.rst_n = 1;
      stream.restart_model(1);
      saved = preamble_shadow[5];
      fork
        first_cycle_bus(preamble_address(5), ~saved, "core reset");
        expect_idcode("core reset: first-cycle scan");
      join
      write_register(preamble_address(5), saved);
      if (port.irq !== 1'b0 || irq_falls != falls + 1)
        error("core reset after DONE: irq did not fall once");
      expect_irq_rises(rises, "core reset after DONE");
      expect_register(ADDR_IRQ_STATUS, 32'h0, "core reset after DONE: DONE");
      stream.wait_drained();
      expect_status_full(1, 0, 0, 0, 0, "core reset: results invalid, the new zone captured");
      check_kept_estimates(8, "core reset: estimate RAMs kept");
      rises = irq_rises;
      start_engine();
      wait_irq(rises, 500.0, "zone from the first cycle after a core reset");
      check_opportunity(single, 1, 1, 1, cycles_value);
      finish_opportunity();

      // bus reset alone
      $display("INFO bus reset alone in mid-traffic");
      start_traffic(other, single, 3000);
      rises = irq_rises;
      @(negedge vif.clk);
      bus_reset(4);
      stop_background();
      expect_register_defaults("bus reset");
      expect_register(ADDR_IRQ_STATUS, 32'h0, "bus reset: DONE");
      read_status(value);
      if (!status_busy(value) || status_valid(value))
        error($sformatf("bus reset: the opportunity in progress stopped (STATUS 0x%08h)", value));
      wait_status(32'h200, 32'h200, 60000, "bus reset: results of the opportunity in progress");
      expect_irq_rises(rises, "bus reset: IRQ_EN is 0");
      expect_register(ADDR_IRQ_STATUS, 32'h1, "bus reset: DONE after the opportunity finished");
      check_opportunity(other, 1, 0, 1, cycles_value);
      stream.wait_drained();
      write_register(ADDR_IRQ_STATUS, 32'h1);
      release_results(0);
      wait_clk(300);
      expect_status_full(1, 0, 0, 0, 0, "bus reset: no opportunity started with RUN 0");
      configure(single);
      rises = irq_rises;
      start_engine();
      wait_irq(rises, 500.0, "single after the bus reset");
      check_opportunity(single, 1, 1, 1, cycles_value);
      finish_opportunity();

      // bus reset, then a zone and accesses in its first cycle
      $display("INFO bus reset, accesses in its first cycle");
      @(negedge vif.clk);
      bus_reset(4);
      fork
        stream_zone(single, 0, 0);
        first_cycle_bus(ADDR_THRESHOLD, 32'h1234_5678, "bus reset");
        expect_idcode("bus reset: first-cycle scan");
      join
      expect_register(ADDR_CTRL, 32'h0, "bus reset: CTRL");
      write_register(ADDR_CTRL, CTRL_IRQ_EN);
      configure(single);
      stream.wait_drained();
      rises = irq_rises;
      start_engine();
      wait_irq(rises, 500.0, "zone from the first cycle after a bus reset");
      check_opportunity(single, 1, 1, 1, cycles_value);
      finish_opportunity();

      // core reset with test_mode high, where rst_n bypasses its synchronizer
      $display("INFO core reset with test_mode high");
      @(negedge vif.clk);
      vif.test_mode = 1;
      wait_clk(4);
      if (port.s_axis_tready !== 1'b1)
        error("test mode: s_axis_tready low in an idle block before the reset");
      vif.rst_n = 0;
      core_resets++;
      @(negedge vif.clk);
      if (port.s_axis_tready !== 1'b0)
        error("test mode: s_axis_tready still high one clk edge into the core reset");
      repeat (3) @(negedge vif.clk);
      vif.test_mode = 0;
      repeat (4) @(negedge vif.clk);
      vif.rst_n = 1;
      stream.restart_model(1);
      wait_clk(4);
      expect_status(8'h00, 0, 0, 0, 0, "core reset in test mode: capture and engine cleared");
      expect_register(ADDR_CTRL, CTRL_IRQ_EN, "core reset in test mode: RUN cleared");
      resolve(single, 0, 1);
    endtask

    task test_resets_tap();
      int          single;
      int          other;
      int          rises;
      int          cycles_value;
      logic [31:0] value;

      load_case("single", single);
      load_case("bpsk", other);
      write_register(ADDR_CTRL, CTRL_IRQ_EN);

      // TAP reset alone, in the middle of a scan
      $display("INFO TAP reset alone in mid-traffic");
      load_instruction(IR_IDCODE, "TAP reset");
      start_traffic(single, single, 3000);
      rises = irq_rises;
      while (!tap.busy)
        @(negedge vif.clk);
      #(250.0);
      background_stop = 1;
      tap_reset();
      tap_after_reset();
      expect_idcode("TAP reset: first scan after it");
      stop_background();
      load_instruction(IR_BYPASS, "TAP reset");
      load_instruction(IR_IDCODE, "TAP reset");
      expect_settings(single, "TAP reset: settings");
      read_status(value);
      if (!status_busy(value))
        error($sformatf("TAP reset: the opportunity stopped (STATUS 0x%08h)", value));
      wait_irq(rises, 500.0, "opportunity across a TAP reset");
      check_opportunity(single, 1, 1, 1, cycles_value);
      clear_done();
      stream.wait_drained();
      rises = irq_rises;
      release_results();
      wait_irq(rises, 500.0, "zone streamed across a TAP reset");
      check_opportunity(single, 1, 1, 1, cycles_value);
      finish_opportunity();

      // TAP reset, then a zone and accesses in its first cycle
      $display("INFO TAP reset, accesses in its first cycle");
      @(negedge vif.clk);
      tap_reset();
      fork
        stream_zone(single, 0, 0);
        first_cycle_bus(ADDR_RECIP, cw(single, CW_RECIP), "TAP reset");
        begin
          tap_after_reset();
          expect_idcode("TAP reset: first-cycle scan");
        end
      join
      stream.wait_drained();
      rises = irq_rises;
      start_engine();
      wait_irq(rises, 500.0, "zone from the first cycle after a TAP reset");
      check_opportunity(single, 1, 1, 1, cycles_value);
      finish_opportunity();

      // all three together at their minimum lengths
      $display("INFO all resets together in mid-traffic");
      start_traffic(other, single, 3000);
      rises = irq_rises;
      while (!tap.busy)
        @(negedge vif.clk);
      @(negedge vif.clk);
      background_stop = 1;
      fork
        core_reset(4);
        bus_reset(4);
        tap_reset();
      join
      fork
        first_cycle_bus(ADDR_THRESHOLD, cw(single, CW_THRESHOLD), "all resets");
        begin
          tap_after_reset();
          expect_idcode("all resets: first-cycle scan");
        end
      join
      stop_background();
      stream.wait_drained();
      wait_clk(4);
      expect_irq_rises(rises, "all resets");
      expect_register(ADDR_CTRL, 32'h0, "all resets: CTRL");
      expect_register(ADDR_IRQ_STATUS, 32'h0, "all resets: DONE");
      expect_register(ADDR_PHASE, PHASE_RESET, "all resets: PHASE");
      expect_register(ADDR_WINDOW, WINDOW_RESET, "all resets: WINDOW");
      expect_register(ADDR_RECIP, 32'h0, "all resets: RECIP");
      expect_status(8'h00, 0, 0, 0, 0, "all resets: capture and engine cleared, the fragment dropped");
      if (stream.dropped != 1)
        error($sformatf("all resets: the fragment counted %0d drops in the model", stream.dropped));
      write_register(ADDR_CTRL, CTRL_IRQ_EN);
      resolve(single, 20, 1);
    endtask

    // ---------------------------------------------------------------------------------------------
    // reset_sweep: a reset asserted in each cycle of a window access and of the DONE and irq edges

    task test_reset_sweep();
      int          single;
      int          quiet;
      int          rises;
      int          cycles_value;
      int          positions;
      logic [31:0] value;
      logic [31:0] old_word;
      logic [31:0] new_word;
      logic [1:0]  response;
      bit          completed;
      real         irq_after_ns;
      real         target_ns;

      load_case("single", single);
      load_case("none", quiet);
      positions = 8;
      void'($value$plusargs("positions=%d", positions));

      write_register(ADDR_CTRL, CTRL_IRQ_EN);
      resolve(single, 0, 1);
      axil.max_delay = 0;

      // core reset across a window read: the read completes whole or is refused
      for (int k = 0; k < 12; k++) begin
        fork
          axil.read(estimate_address(0, 16 + k), value, response, completed);
          begin
            axil.mid();
            repeat (k) @(negedge vif.clk);
            core_reset(4);
          end
        join
        if (!completed)
          error($sformatf("core reset %0d cycles into a window read: no response", k));
        else if (response === RESP_OKAY && value !== estimate_shadow[0][16 + k])
          error($sformatf("core reset %0d cycles into a window read: 0x%08h, expected 0x%08h", k, value,
                          estimate_shadow[0][16 + k]));
        else if (response !== RESP_OKAY && (response !== RESP_SLVERR || value !== 32'h0))
          error($sformatf("core reset %0d cycles into a window read: %s with 0x%08h", k, response_name(response),
                          value));
        expect_register(estimate_address(0, 16 + k), estimate_shadow[0][16 + k], "window read after a core reset");
      end

      // core reset across a preamble write: the word is written whole or not at all
      for (int k = 0; k < 12; k++) begin
        old_word = preamble_shadow[k];
        new_word = ~old_word;
        fork
          axil.write(preamble_address(k), new_word, 4'hF, response, completed);
          begin
            axil.mid();
            repeat (k) @(negedge vif.clk);
            core_reset(4);
          end
        join
        read_register(preamble_address(k), value);
        if (!completed)
          error($sformatf("core reset %0d cycles into a preamble write: no response", k));
        else if (response === RESP_OKAY && value !== new_word)
          error($sformatf("core reset %0d cycles into a preamble write: OKAY but the word reads 0x%08h", k, value));
        else if (response !== RESP_OKAY && value !== old_word)
          error($sformatf("core reset %0d cycles into a preamble write: %s but the word reads 0x%08h", k,
                          response_name(response), value));
        write_register(preamble_address(k), old_word);
      end

      // bus reset across a window read and a preamble write; the core side completes whole
      for (int k = 0; k < 12; k++) begin
        fork
          axil.read(estimate_address(0, 40 + k), value, response, completed);
          begin
            axil.mid();
            repeat (k) @(negedge vif.clk);
            bus_reset(4);
          end
        join
        if (completed && response === RESP_OKAY && value !== estimate_shadow[0][40 + k])
          error($sformatf("bus reset %0d cycles into a window read: 0x%08h", k, value));
        expect_register(estimate_address(0, 40 + k), estimate_shadow[0][40 + k], "window read after a bus reset");
        old_word = preamble_shadow[k];
        new_word = ~old_word;
        fork
          axil.write(preamble_address(k), new_word, 4'hF, response, completed);
          begin
            axil.mid();
            repeat (k) @(negedge vif.clk);
            bus_reset(4);
          end
        join
        read_register(preamble_address(k), value);
        if (value !== old_word && value !== new_word)
          error($sformatf("bus reset %0d cycles into a preamble write: the word reads 0x%08h, neither 0x%08h nor 0x%08h",
                          k, value, old_word, new_word));
        if (completed && response === RESP_OKAY && value !== new_word)
          error($sformatf("bus reset %0d cycles into a preamble write: OKAY but the word reads 0x%08h", k, value));
        write_register(preamble_address(k), old_word);
      end
      expect_irq_rises(irq_rises, "window sweep");

      // the time from RUN to irq for an opportunity with no modem
      write_register(ADDR_CTRL, CTRL_IRQ_EN);
      configure(quiet);
      stream_zone(quiet, 0, 0);
      stream.wait_drained();
      rises = irq_rises;
      start_engine();
      wait_irq(rises, 300.0, "calibration");
      irq_after_ns = irq_rise_ns - start_ns;
      check_opportunity(quiet, 0, 1, 1, cycles_value);
      finish_opportunity();

      // core reset in each cycle around the irq edge: at most one rise, at its own time, and no later one
      for (int d = positions; d >= -1; d--) begin
        stream_zone(quiet, 0, 0);
        stream.wait_drained();
        rises = irq_rises;
        start_engine();
        target_ns = start_ns + irq_after_ns - d * period_ns;
        wait_until_ns(target_ns);
        core_reset(4);
        wait_clk(200);
        if (irq_rises > rises + 1)
          error($sformatf("core reset %0d cycles before irq: %0d irq edges", d, irq_rises - rises));
        if (irq_rises == rises + 1 && (irq_rise_ns < start_ns + irq_after_ns - 0.01
                                       || irq_rise_ns > start_ns + irq_after_ns + 0.01))
          error($sformatf("core reset %0d cycles before irq: irq rose %0.3f ns after RUN, expected %0.3f", d,
                          irq_rise_ns - start_ns, irq_after_ns));
        if (port.irq !== 1'b0)
          error($sformatf("core reset %0d cycles before irq: irq still high", d));
        expect_register(ADDR_IRQ_STATUS, 32'h0, "DONE after a core reset");
        expect_status(8'h00, 0, 0, 0, 0, "core reset near irq");
        rises = irq_rises;
        wait_clk(300);
        expect_irq_rises(rises, "after a core reset near irq");
      end

      // bus reset in each cycle around the irq edge: the opportunity still finishes
      for (int d = positions; d >= -1; d--) begin
        write_register(ADDR_CTRL, CTRL_IRQ_EN);
        write_settings(quiet);
        stream_zone(quiet, 0, 0);
        stream.wait_drained();
        rises = irq_rises;
        start_engine();
        target_ns = start_ns + irq_after_ns - d * period_ns;
        wait_until_ns(target_ns);
        bus_reset(4);
        wait_clk(100);
        if (irq_rises > rises + 1)
          error($sformatf("bus reset %0d cycles before irq: %0d irq edges", d, irq_rises - rises));
        if (port.irq !== 1'b0)
          error($sformatf("bus reset %0d cycles before irq: irq high with IRQ_EN 0", d));
        wait_status(32'h300, 32'h200, 2000, "bus reset near irq: results");
        rises = irq_rises;
        check_opportunity(quiet, 0, 0, 1, cycles_value);
        write_register(ADDR_IRQ_STATUS, 32'h1);
        release_results(0);
        wait_clk(100);
        expect_irq_rises(rises, "after a bus reset near irq");
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // collisions: the requests that meet, and the register map

    task check_register_map();
      logic [31:0] value;
      logic [31:0] original;

      // identity, reset values, ignored address bits
      expect_register(ADDR_ID, ID_VALUE, "ID");
      expect_register(ADDR_ID | 13'h3, ID_VALUE, "ID at byte address 3");
      expect_register_defaults("after reset");
      expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
      expect_register(ADDR_RELEASE, 32'h0, "RELEASE reads 0");
      expect_status(8'h00, 0, 0, 0, 0, "STATUS after reset");

      // unmapped addresses
      addresses[0] = 13'h030;
      addresses[1] = 13'h034;
      addresses[2] = 13'h038;
      addresses[3] = 13'h03C;
      addresses[4] = 13'h060;
      addresses[5] = 13'h0FC;
      addresses[6] = 13'h100;
      addresses[7] = 13'h1FC;
      addresses[8] = 13'h400;
      addresses[9] = 13'h818;
      addresses[10] = 13'hFFC;
      write_register(ADDR_THRESHOLD, 32'h0BAD_F00D);
      for (int i = 0; i < 11; i++) begin
        read_register(addresses[i], value, RESP_SLVERR);
        write_register(addresses[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      end
      expect_register(ADDR_THRESHOLD, 32'h0BAD_F00D, "THRESHOLD after unmapped writes");
      expect_register(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
      expect_register(ADDR_WINDOW, WINDOW_RESET, "WINDOW after unmapped writes");
      expect_register(ADDR_RECIP, 32'h0, "RECIP after unmapped writes");
      expect_register(ADDR_PHASE, PHASE_RESET, "PHASE after unmapped writes");

      // read-only registers and windows
      addresses[0] = ADDR_ID;
      addresses[1] = ADDR_VERSION;
      addresses[2] = ADDR_STATUS;
      addresses[3] = ADDR_RESULT;
      addresses[4] = ADDR_CYCLES;
      addresses[5] = 13'h040;
      addresses[6] = 13'h044;
      addresses[7] = 13'h048;
      addresses[8] = 13'h054;
      addresses[9] = 13'h058;
      addresses[10] = 13'h05C;
      addresses[11] = 13'h1000;
      addresses[12] = 13'h17FC;
      addresses[13] = 13'h1FFC;
      for (int i = 0; i < 14; i++) begin
        read_register(addresses[i], original);
        write_register(addresses[i], ~original, 4'hF, RESP_SLVERR);
        expect_register(addresses[i], original, $sformatf("0x%04h after a refused write", addresses[i]));
      end

      // byte strobes
      write_register(ADDR_THRESHOLD, 32'h1122_3344);
      write_register(ADDR_THRESHOLD, 32'hAABB_CCDD, 4'b0001);
      expect_register(ADDR_THRESHOLD, 32'h1122_33DD, "THRESHOLD after strobe 0001");
      write_register(ADDR_THRESHOLD, 32'hEEFF_0011, 4'b0110);
      expect_register(ADDR_THRESHOLD, 32'h11FF_00DD, "THRESHOLD after strobe 0110");
      write_register(ADDR_THRESHOLD, 32'h0000_0000, 4'b0000);
      expect_register(ADDR_THRESHOLD, 32'h11FF_00DD, "THRESHOLD after a write with no strobe");
      write_register(ADDR_THRESHOLD, 32'h5500_0000, 4'b1000);
      expect_register(ADDR_THRESHOLD, 32'h55FF_00DD, "THRESHOLD after strobe 1000");
      write_register(ADDR_PHASE, 32'h1234_5678);
      write_register(ADDR_PHASE, 32'hFFFF_FFFF, 4'b1100);
      expect_register(ADDR_PHASE, 32'hFFFF_5678, "PHASE after strobe 1100");

      // unnamed bits and the WINDOW clamp
      write_register(ADDR_RECIP, 32'hFFFF_FFFF);
      expect_register(ADDR_RECIP, 32'h0003_FFFF, "RECIP keeps 18 bits");
      write_register(ADDR_RECIP, 32'h0000_0000, 4'b0100);
      expect_register(ADDR_RECIP, 32'h0000_FFFF, "RECIP after strobe 0100");
      write_register(ADDR_WINDOW, 32'h0);
      expect_register(ADDR_WINDOW, 32'h1, "WINDOW written 0");
      write_register(ADDR_WINDOW, 32'h7);
      expect_register(ADDR_WINDOW, 32'h6, "WINDOW written 7");
      write_register(ADDR_WINDOW, 32'hFFFF_FFF3);
      expect_register(ADDR_WINDOW, 32'h3, "WINDOW written 3 with unnamed bits");
      write_register(ADDR_WINDOW, 32'h0, 4'b1110);
      expect_register(ADDR_WINDOW, 32'h3, "WINDOW after a write without byte 0");
      write_register(ADDR_CTRL, 32'hFFFF_FFFC);
      expect_register(ADDR_CTRL, 32'h0, "CTRL unnamed bits");
      write_register(ADDR_RELEASE, 32'hFFFF_FFFE);
      write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFE);
      expect_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS unnamed bits");
      expect_status(8'h00, 0, 0, 0, 0, "STATUS after RELEASE with nothing frozen");

      // preamble byte strobes
      write_register(preamble_address(0), 32'h1122_3344);
      write_register(preamble_address(0), 32'hAABB_CCDD, 4'b0101);
      expect_register(preamble_address(0), 32'h11BB_33DD, "preamble word after strobe 0101");
      write_register(preamble_address(0), 32'h0, 4'b0000);
      expect_register(preamble_address(0), 32'h11BB_33DD, "preamble word after a write with no strobe");
      write_register(preamble_address(127), 32'hCAFE_F00D);
      expect_register(preamble_address(127), 32'hCAFE_F00D, "last preamble word");
      preamble_known = 0;

      // back to the reset values
      write_register(ADDR_THRESHOLD, THRESHOLD_RESET);
      write_register(ADDR_PHASE, PHASE_RESET);
      write_register(ADDR_WINDOW, WINDOW_RESET);
      write_register(ADDR_RECIP, 32'h0);
    endtask

    // Write and read offered in the same cycle: the write goes first
    task same_cycle_write_read(input logic [12:0] address, input logic [31:0] data, input string what);
      logic [31:0] value;
      logic [1:0]  write_response;
      logic [1:0]  read_response;
      bit          write_done;
      bit          read_done;
      int          saved_delay;
      saved_delay = axil.max_delay;
      axil.max_delay = 0;
      fork
        axil.write(address, data, 4'hF, write_response, write_done);
        axil.read(address, value, read_response, read_done);
      join
      axil.max_delay = saved_delay;
      if (!write_done || !read_done || write_response !== RESP_OKAY || read_response !== RESP_OKAY)
        error($sformatf("%s: same-cycle write and read did not both complete", what));
      else if (value !== data)
        error($sformatf("%s: read in the write's cycle gave 0x%08h, expected the written 0x%08h", what, value, data));
    endtask

    task test_collisions();
      int          first;
      int          second;
      int          third;
      int          rises;
      int          cycles_value;
      int          reads;
      int          word;
      int          next_buffer;
      int          resolving;
      int          full;
      int          filling;
      logic [31:0] value;
      logic [31:0] status;
      logic [31:0] old_word;
      longint      accepted_before;

      load_case("bpsk", first);
      load_case("single", second);
      load_case("close_wide", third);
      if (cw(second, CW_THRESHOLD) == cw(third, CW_THRESHOLD) && cw(second, CW_WINDOW) == cw(third, CW_WINDOW)
          && cw(second, CW_PHASE) == cw(third, CW_PHASE) && cw(second, CW_RECIP) == cw(third, CW_RECIP))
        error("collisions: the two cases share every setting, so a setting written early would not show");

      check_register_map();
      same_cycle_write_read(ADDR_THRESHOLD, 32'h7654_3210, "THRESHOLD");
      same_cycle_write_read(preamble_address(9), 32'h0F1E_2D3C, "preamble word");
      preamble_known = 0;

      // an opportunity so that estimate RAMs 0 and 1 hold known words
      write_register(ADDR_CTRL, CTRL_IRQ_EN);
      resolve(first, 20, 1);

      // second resolves with requests meeting it, third waits behind it
      stream_zone(second, 10, 2);
      stream_zone(third, 10, 2);
      stream.wait_drained();
      configure(second);
      rises = irq_rises;
      start_engine();
      wait_status(32'h100, 32'h100, 200, "collisions: engine busy");

      $display("INFO requests during a resolution");
      release_results(0);
      read_status(status);
      if (!status_busy(status) || status_valid(status))
        error($sformatf("collisions: RELEASE with VALID 0 changed STATUS to 0x%08h", status));
      write_settings(third);
      old_word = preamble_shadow[3];
      write_register(preamble_address(3), ~old_word, 4'hF, RESP_SLVERR);
      expect_register(preamble_address(3), old_word, "preamble word after a write refused while BUSY");
      check_preamble("preamble read while the engine runs");
      same_cycle_write_read(ADDR_RECIP, cw(third, CW_RECIP), "RECIP while BUSY");

      // estimate RAM 0 gets second's words while we read it, RAM 1 keeps first's
      reads = 0;
      while (irq_rises == rises && reads < 4000) begin
        word = reads % 256;
        read_register(estimate_address(0, word), value);
        if (value !== estimate_shadow[0][word] && value !== cw(second, CW_ESTIMATES + word))
          error($sformatf("collisions: estimate RAM 0 word %0d read 0x%08h during its write, neither 0x%08h nor 0x%08h",
                          word, value, estimate_shadow[0][word], cw(second, CW_ESTIMATES + word)));
        if (reads % 16 == 0) begin
          read_register(estimate_address(1, word), value);
          if (value !== estimate_shadow[1][word])
            error($sformatf("collisions: estimate RAM 1 word %0d read 0x%08h while RAM 0 was written", word, value));
        end
        reads++;
      end
      $display("INFO %0d estimate reads during the resolution", reads);
      wait_irq(rises, 500.0, "collisions: second");
      check_opportunity(second, 1, 1, 1, cycles_value);

      // RELEASE with VALID 0 did not release these results early
      wait_clk(300);
      read_status(status);
      next_buffer = stream.completed_buffers.size() > 0 ? stream.completed_buffers[0] : -1;
      if (status_busy(status) || !status_valid(status)
          || (next_buffer >= 0 && status_buffer(status, next_buffer) != BUF_FULL))
        error($sformatf("collisions: the next buffer was taken while results were frozen (STATUS 0x%08h)", status));

      // irq follows IRQ_EN one aclk cycle after the register changes
      $display("INFO interrupt enable and DONE");
      write_register(ADDR_CTRL, CTRL_RUN);
      wait_aclk(1);
      if (port.irq !== 1'b0)
        error("irq still high one aclk cycle after IRQ_EN was cleared");
      rises = irq_rises;
      write_register(ADDR_CTRL, CTRL_RUN | CTRL_IRQ_EN);
      wait_aclk(1);
      if (port.irq !== 1'b1)
        error("irq low one aclk cycle after IRQ_EN was set with DONE");
      expect_irq_rises(rises + 1, "IRQ_EN set with DONE pending");
      write_register(ADDR_IRQ_STATUS, 32'h1, 4'b0000);
      expect_register(ADDR_IRQ_STATUS, 32'h1, "DONE after a write with no strobe");
      write_register(ADDR_IRQ_STATUS, 32'h0);
      expect_register(ADDR_IRQ_STATUS, 32'h1, "DONE after writing 0");
      clear_done();

      // third takes the settings written during second
      write_preamble(third);
      rises = irq_rises;
      release_results();
      wait_irq(rises, 500.0, "collisions: third");
      check_opportunity(third, 1, 1, 1, cycles_value);
      clear_done();

      // RELEASE while a buffer fills
      $display("INFO RELEASE while a buffer fills");
      stream_zone(second, 0, 0);
      while (stream.bin_index < 200)
        @(negedge vif.clk);
      stream.hold = 1;
      wait_clk(8);
      write_settings(second);
      write_preamble(second);
      read_status(status);
      filling = 0;
      for (int b = 0; b < 4; b++) begin
        if (status_buffer(status, b) == BUF_FILLING)
          filling++;
      end
      if (status_valid(status) !== 1'b1 || status_busy(status) !== 1'b0 || filling != 1)
        error($sformatf("collisions: STATUS 0x%08h with results frozen and one zone filling", status));
      release_results(0);
      wait_clk(100);
      read_status(status);
      if (status_valid(status) || status_busy(status))
        error($sformatf("collisions: engine started on a filling buffer (STATUS 0x%08h)", status));
      rises = irq_rises;
      stream.hold = 0;
      stream.wait_drained();
      start_ns = stream.zone_last_ns;
      wait_irq(rises, 500.0, "collisions: zone released while filling");
      check_opportunity(second, 1, 1, 1, cycles_value);
      finish_opportunity();

      // all four buffers full
      $display("INFO all four buffers full");
      configure(third);
      for (int i = 0; i < 4; i++)
        stream_zone(third, 5, 2);
      stream.wait_drained();
      wait_clk(4);
      expect_status(8'hAA, 0, 0, 0, 0, "collisions: four zones captured");
      accepted_before = stream.accepted;
      stream_zone(second, 0, 0);
      wait_clk(1000);
      if (stream.accepted != accepted_before)
        error("collisions: a beat accepted with all four buffers full");
      rises = irq_rises;
      start_engine();
      wait_clk(64);
      read_status(status);
      resolving = 0;
      full = 0;
      for (int b = 0; b < 4; b++) begin
        if (status_buffer(status, b) == BUF_RESOLVING)
          resolving++;
        if (status_buffer(status, b) == BUF_FULL)
          full++;
      end
      if (resolving != 1 || full != 3 || !status_busy(status))
        error($sformatf("collisions: STATUS 0x%08h, expected one buffer resolving and three full", status));
      if (stream.accepted != accepted_before)
        error("collisions: a beat accepted before a buffer was freed");
      wait_irq(rises, 500.0, "collisions: first of four full buffers");
      if (stream.accepted != accepted_before
          && stream.zone_first_ns < start_ns + real'(passes_for(int'(cw(third, CW_COUNT))) * 512) * period_ns)
        error("collisions: the fifth zone started before the resolution ended");
      check_opportunity(third, 0, 1, 0, cycles_value);
      clear_done();

      // the rest is flushed by core resets
      stream.flush();
      @(negedge vif.clk);
      core_reset(4);
      stream.wait_drained();
      @(negedge vif.clk);
      core_reset(4);
      write_register(ADDR_CTRL, CTRL_IRQ_EN);

      test_window_traffic();
      test_done_collision();
      test_preamble_collision();
    endtask

    // Window reads of every macro that the engine uses, with register writes between, through a
    // four-modem resolution
    task test_window_traffic();
      int          four;
      int          rises;
      int          cycles_value;
      int          reads;
      int          ram;
      int          word;
      logic [31:0] value;
      logic [31:0] next_word;

      $display("INFO window reads through a four-modem resolution");
      load_case("four_a", four);
      configure(four);
      stream_zone(four, 0, 0);
      stream.wait_drained();
      rises = irq_rises;
      start_engine();
      axil.max_delay = 4;
      reads = 0;
      while (irq_rises == rises && reads < 6000) begin
        ram = int'($urandom_range(4, 0));
        word = int'($urandom_range(255, 0));
        if (ram == 4) begin
          read_register(preamble_address(word % 128), value);
          if (value !== preamble_shadow[word % 128])
            error($sformatf("window traffic: preamble word %0d read 0x%08h, expected 0x%08h", word % 128, value,
                            preamble_shadow[word % 128]));
        end else begin
          read_register(estimate_address(ram, word), value);
          next_word = cw(four, CW_ESTIMATES + 256 * ram + word);
          if (value !== next_word && estimate_known[ram] && value !== estimate_shadow[ram][word])
            error($sformatf("window traffic: estimate RAM %0d word %0d read 0x%08h, neither old nor new 0x%08h", ram,
                            word, value, next_word));
        end
        if (reads % 7 == 0)
          same_cycle_write_read(ADDR_THRESHOLD, cw(four, CW_THRESHOLD) ^ 32'(reads), "THRESHOLD during window traffic");
        reads++;
      end
      axil.max_delay = 2;
      $display("INFO %0d window reads during the resolution", reads);
      wait_irq(rises, 500.0, "window traffic");
      check_opportunity(four, 1, 1, 1, cycles_value);
      finish_opportunity();
    endtask

    // DONE set by the engine in the cycle that software clears it: set wins
    task test_done_collision();
      int  quiet;
      int  rises;
      int  cycles_value;
      real irq_after_ns;
      real clear_after_ns;
      real aclk_ns;
      real issue_ns;
      bit  expected_done;

      $display("INFO DONE set and cleared together");
      load_case("none", quiet);
      aclk_ns = 2.0 * period_ns;
      axil.max_delay = 0;
      configure(quiet);

      // calibration: RUN to irq, and a W1C write's issue to irq falling
      stream_zone(quiet, 0, 0);
      stream.wait_drained();
      rises = irq_rises;
      start_engine();
      wait_irq(rises, 300.0, "DONE calibration");
      irq_after_ns = irq_rise_ns - start_ns;
      check_opportunity(quiet, 0, 1, 1, cycles_value);
      axil.mid();
      issue_ns = $realtime;
      write_register(ADDR_IRQ_STATUS, 32'h1);
      wait_aclk(2);
      clear_after_ns = irq_fall_ns - issue_ns;
      write_register(ADDR_CTRL, CTRL_IRQ_EN);
      release_results(0);

      for (int j = -2; j <= 2; j++) begin
        stream_zone(quiet, 0, 0);
        stream.wait_drained();
        rises = irq_rises;
        start_engine();
        issue_ns = start_ns + irq_after_ns - clear_after_ns + j * aclk_ns;
        while ($realtime < issue_ns - 1.0)
          axil.mid();
        write_register(ADDR_IRQ_STATUS, 32'h1);
        wait_clk(100);
        expect_irq_rises(rises + 1, $sformatf("DONE cleared %0d aclk cycles from its set", j));
        expected_done = j <= 0;
        expect_register(ADDR_IRQ_STATUS, {31'h0, expected_done},
                        $sformatf("DONE cleared %0d aclk cycles from its set", j));
        if (port.irq !== expected_done)
          error($sformatf("DONE cleared %0d aclk cycles from its set: irq %b", j, port.irq));
        check_opportunity(quiet, 0, 1, 1, cycles_value);
        write_register(ADDR_IRQ_STATUS, 32'h1);
        write_register(ADDR_CTRL, CTRL_IRQ_EN);
        release_results(0);
      end
      axil.max_delay = 2;
    endtask

    // A preamble write in flight when a zone completes: the engine waits for it
    task test_preamble_collision();
      int          single;
      int          rises;
      int          cycles_value;
      int          okay_count;
      int          refused_count;
      int          steps;
      logic [31:0] good_word;
      logic [1:0]  response;
      bit          completed;
      logic [31:0] result;
      real         issue_ns;
      real         offset_ns;
      real         accept_after_ns;
      real         done_after_ns;

      $display("INFO preamble write against the engine start");
      load_case("single", single);
      axil.max_delay = 0;
      configure(single);
      write_register(ADDR_CTRL, CTRL_RUN | CTRL_IRQ_EN);
      good_word = cw(single, CW_PREAMBLE + 20);

      // a preamble write with the engine idle, for its timing
      axil.mid();
      issue_ns = $realtime;
      axil.write(preamble_address(20), good_word, 4'hF, response, completed);
      accept_after_ns = axil.last_write_accept_ns - issue_ns;
      done_after_ns = $realtime - issue_ns;
      steps = int'((done_after_ns - accept_after_ns) / period_ns) + 6;

      okay_count = 0;
      refused_count = 0;
      for (int step = 0; step < steps; step++) begin
        offset_ns = accept_after_ns - 3.0 * period_ns + step * period_ns;
        write_register(preamble_address(20), 32'h0);
        stream_part(single, 0, 510, 0);
        stream.wait_drained();
        stream.hold = 1;
        stream_part(single, 511, 511, 1);
        rises = irq_rises;
        axil.mid();
        issue_ns = $realtime;
        fork
          axil.write(preamble_address(20), good_word, 4'hF, response, completed);
          begin
            wait_until_ns(issue_ns + offset_ns - period_ns);
            stream.hold = 0;
          end
        join
        wait_irq(rises, 500.0, "preamble write against the engine start");
        $display("INFO preamble write accepted %0.1f ns and the zone completed %0.1f ns after the issue: %s",
                 axil.last_write_accept_ns - issue_ns, stream.zone_last_ns - issue_ns, response_name(response));

        // once the write is accepted it is in flight, and the engine may not start ahead of it
        if (stream.zone_last_ns >= axil.last_write_accept_ns - 0.01 && !(completed && response === RESP_OKAY))
          error($sformatf("preamble write accepted %0.1f ns before the zone completed was refused (%s)",
                          stream.zone_last_ns - axil.last_write_accept_ns, response_name(response)));
        if (completed && response === RESP_OKAY) begin
          okay_count++;
          check_opportunity(single, 0, 0, 1, cycles_value);
        end else begin
          refused_count++;
          for (int m = 0; m < 4; m++)
            estimate_known[m] = 0;
          expect_register(preamble_address(20), 32'h0, "preamble word after a refused write");
          read_register(ADDR_RESULT, result);
          void'(stream.completed_buffers.pop_front());
        end
        clear_done();
        release_results(0);
        preamble_shadow[20] = good_word;
        if (!(completed && response === RESP_OKAY))
          write_register(preamble_address(20), good_word);
      end
      $display("INFO preamble write against the engine start: %0d carried out, %0d refused", okay_count,
               refused_count);
      if (okay_count == 0)
        error("preamble write against the engine start: no position carried the write out");
      write_register(ADDR_CTRL, CTRL_IRQ_EN);
      axil.max_delay = 2;
    endtask

    // ---------------------------------------------------------------------------------------------
    // stream: tlast early and late, fragments, and zones that start right after idle or a reset

    task test_stream();
      int single;
      int rises;
      int cycles_value;

      load_case("single", single);
      write_register(ADDR_CTRL, CTRL_IRQ_EN);
      configure(single);

      // a zone in the first cycle after a long idle passes at one beat a cycle
      $display("INFO zone after a long idle");
      wait_clk(2000);
      stream.stalls = 0;
      stream_zone(single, 0, 0);
      stream.wait_drained();
      if (stream.stalls != 0)
        error($sformatf("stream: %0d stalls on a zone that started after a long idle", stream.stalls));
      rises = irq_rises;
      start_engine();
      wait_irq(rises, 500.0, "zone after a long idle");
      check_opportunity(single, 1, 1, 1, cycles_value);
      finish_opportunity();

      // tlast early, then a zone that must be aligned
      $display("INFO tlast early");
      stream_part(single, 0, 99, 1);
      stream.wait_drained();
      wait_clk(4);
      if (stream.dropped != 1)
        error("stream: the model did not count the early zone");
      expect_status(8'h00, 0, 0, 0, 0, "tlast early");
      stream_zone(single, 20, 3);
      stream.wait_drained();
      rises = irq_rises;
      start_engine();
      wait_irq(rises, 500.0, "zone after an early tlast");
      check_opportunity(single, 1, 1, 1, cycles_value);
      finish_opportunity();

      // tlast late: capture discards up to the next tlast
      $display("INFO tlast late");
      stream_part(single, 0, 511, 0);
      stream.wait_drained();
      wait_clk(4);
      if (!stream.resync)
        error("stream: the model is not discarding after a late tlast");
      expect_status(8'h00, 0, 0, 0, 0, "tlast late, discarding");
      stream_part(single, 0, 36, 1);
      stream.wait_drained();
      wait_clk(4);
      expect_status(8'h00, 0, 0, 0, 0, "tlast late, discarding over");
      stream_zone(single, 20, 3);
      stream.wait_drained();
      rises = irq_rises;
      start_engine();
      wait_irq(rises, 500.0, "zone after a late tlast");
      check_opportunity(single, 1, 1, 1, cycles_value);
      finish_opportunity();

      // DROPPED saturates at 255 and a core reset clears it
      $display("INFO DROPPED saturation");
      for (int i = 0; i < 260; i++)
        stream.push(cw(single, CW_BINS + i), 1, 0);
      stream.wait_drained();
      wait_clk(4);
      if (stream.dropped != 255)
        error("stream: the model did not saturate DROPPED");
      expect_status(8'h00, 0, 0, 0, 0, "DROPPED saturated");
      @(negedge vif.clk);
      core_reset(4);
      wait_clk(4);
      expect_status(8'h00, 0, 0, 0, 0, "DROPPED after a core reset");

      // a fragment after a core reset in mid-zone
      $display("INFO fragment after a core reset");
      write_register(ADDR_CTRL, CTRL_IRQ_EN);
      stream_zone(single, 10, 2);
      while (stream.bin_index < 200)
        @(negedge vif.clk);
      @(negedge vif.clk);
      core_reset(4);
      stream.wait_drained();
      wait_clk(4);
      if (stream.dropped != 1)
        error("stream: the fragment was not dropped in the model");
      expect_status(8'h00, 0, 0, 0, 0, "fragment after a core reset");
      stream_zone(single, 20, 3);
      stream.wait_drained();
      rises = irq_rises;
      start_engine();
      wait_irq(rises, 500.0, "zone after a fragment");
      check_opportunity(single, 1, 1, 1, cycles_value);
      finish_opportunity();

      // zones in the first cycle after each reset
      $display("INFO zone in the first cycle after a core reset");
      @(negedge vif.clk);
      vif.rst_n = 0;
      core_resets++;
      repeat (3) @(negedge vif.clk);
      stream_zone(single, 0, 0);
      @(negedge vif.clk);
      vif.rst_n = 1;
      stream.restart_model(1);
      stream.wait_drained();
      rises = irq_rises;
      start_engine();
      wait_irq(rises, 500.0, "zone in the first cycle after a core reset");
      check_opportunity(single, 1, 1, 1, cycles_value);
      finish_opportunity();

      $display("INFO zone in the first cycle after a bus reset");
      @(negedge vif.clk);
      bus_reset(4);
      stream_zone(single, 0, 0);
      write_register(ADDR_CTRL, CTRL_IRQ_EN);
      write_settings(single);
      stream.wait_drained();
      rises = irq_rises;
      start_engine();
      wait_irq(rises, 500.0, "zone in the first cycle after a bus reset");
      check_opportunity(single, 1, 1, 1, cycles_value);
      finish_opportunity();

      $display("INFO zone in the first cycle after a TAP reset");
      @(negedge vif.clk);
      tap_reset();
      stream_zone(single, 0, 0);
      tap_after_reset();
      expect_idcode("TAP reset before a zone");
      stream.wait_drained();
      rises = irq_rises;
      start_engine();
      wait_irq(rises, 500.0, "zone in the first cycle after a TAP reset");
      check_opportunity(single, 1, 1, 1, cycles_value);
      finish_opportunity();
    endtask

    // ---------------------------------------------------------------------------------------------
    // bist: from a fully idle block through the TAP, then a normal opportunity

    task test_bist();
      int          single;
      logic [11:0] flags;
      logic [11:0] value;
      logic [63:0] captured;
      logic [31:0] word;
      int          nonzero;

      load_case("single", single);

      // TAP: IDCODE after reset, IR capture, BYPASS
      expect_idcode("IDCODE after reset");
      load_instruction(IR_BYPASS, "BYPASS");
      tap.scan_dr(9, 64'h1B5, captured);
      if (captured[8:0] !== 9'h16A)
        error($sformatf("BYPASS shifted 0x%03h, expected 0x16A (one bit of delay, capture 0)", captured[8:0]));
      load_instruction(4'h5, "an unused instruction");
      tap.scan_dr(5, 64'h13, captured);
      if (captured[4:0] !== 5'h06)
        error($sformatf("an unused instruction shifted 0x%02h, expected BYPASS's 0x06", captured[4:0]));
      load_instruction(IR_IDCODE, "IDCODE");
      expect_idcode("IDCODE");
      load_instruction(IR_BIST_STAT, "BIST_STAT");
      bist_status(value);
      if (value !== 12'h0)
        error($sformatf("BIST_STAT 0x%03h before any BIST, expected 0", value));

      // table and settings loaded, then a long idle
      write_register(ADDR_CTRL, CTRL_IRQ_EN);
      configure(single);
      wait_clk(2000);

      $display("INFO BIST from an idle block");
      run_bist("BIST", -1, flags);
      expect_after_bist(1, "after BIST");
      load_instruction(IR_BIST_STAT, "BIST_STAT after BIST");
      bist_status(value);
      if (value !== 12'b0000_0000_0010)
        error($sformatf("BIST_STAT 0x%03h after the hand-back, expected done kept", value));

      // March C- ends on a read of zeros
      nonzero = 0;
      for (int n = 0; n < 128; n += 3) begin
        read_register(preamble_address(n), word);
        if (word !== 32'h0)
          nonzero++;
      end
      for (int m = 0; m < 4; m++) begin
        for (int i = m; i < 256; i += 17) begin
          read_register(estimate_address(m, i), word);
          if (word !== 32'h0)
            nonzero++;
        end
      end
      if (nonzero != 0)
        error($sformatf("after BIST: %0d preamble and estimate words are not the zeros March C- leaves", nonzero));
      for (int m = 0; m < 4; m++) begin
        for (int i = 0; i < 256; i++)
          estimate_shadow[m][i] = 32'h0;
        estimate_known[m] = 1;
      end

      // PRE_LOST falls with the first preamble write
      write_register(preamble_address(0), cw(single, CW_PREAMBLE));
      expect_status(8'h00, 0, 0, 0, 0, "PRE_LOST after a preamble write");
      write_register(ADDR_CTRL, CTRL_IRQ_EN);
      resolve(single, 20, 1);
    endtask

    // ---------------------------------------------------------------------------------------------
    // bist_traffic: BIST requested mid-zone with results frozen, mid-resolution, and cut by a TAP reset

    task test_bist_traffic();
      int          single;
      int          rises;
      int          falls;
      int          cycles_value;
      logic [11:0] flags;
      logic [31:0] status;
      real         request_ns;

      load_case("single", single);
      write_register(ADDR_CTRL, CTRL_IRQ_EN);

      // results frozen, DONE pending, a zone part way in
      $display("INFO BIST mid-zone with results frozen");
      configure(single);
      stream_zone(single, 10, 2);
      stream.wait_drained();
      rises = irq_rises;
      start_engine();
      wait_irq(rises, 500.0, "single before BIST");
      check_opportunity(single, 1, 1, 1, cycles_value);
      falls = irq_falls;
      stream_zone(single, 30, 4);
      while (stream.bin_index < 250)
        @(negedge vif.clk);
      rises = irq_rises;
      run_bist("BIST mid-zone", -1, flags);
      stream.wait_drained();
      wait_clk(4);
      if (stream.dropped != 1)
        error($sformatf("BIST mid-zone: the fragment counted %0d drops in the model", stream.dropped));
      expect_status(8'h00, 0, 0, 0, 1, "BIST mid-zone: buffers free, results invalid, fragment dropped");
      expect_register(ADDR_CTRL, CTRL_IRQ_EN, "BIST mid-zone: RUN cleared");
      expect_register(ADDR_IRQ_STATUS, 32'h1, "BIST mid-zone: DONE kept");
      if (irq_falls != falls || port.irq !== 1'b1)
        error("BIST mid-zone: irq fell although DONE was kept");
      expect_irq_rises(rises, "BIST mid-zone");
      clear_done();

      // mid-resolution: the opportunity is abandoned with no DONE, and a zone offered meanwhile waits
      $display("INFO BIST mid-resolution");
      write_preamble(single);
      stream_zone(single, 10, 2);
      stream.wait_drained();
      rises = irq_rises;
      start_engine();
      wait_clk((((64 + lanes - 1) / lanes) + 2) * 512 + 600);
      read_status(status);
      if (!status_busy(status))
        error($sformatf("BIST mid-resolution: engine not busy before the request (STATUS 0x%08h)", status));
      run_bist("BIST mid-resolution", single, flags);
      stream.wait_drained();
      wait_clk(2000);
      expect_irq_rises(rises, "BIST mid-resolution: no DONE");
      expect_register(ADDR_IRQ_STATUS, 32'h0, "BIST mid-resolution: DONE");
      expect_status_full(1, 0, 0, 0, 1, "BIST mid-resolution: old buffers free, the zone offered during BIST captured");

      // ring full with its head on buffer 1: the queued zones stay full until the end of BIST. The zone
      // captured during BIST went to buffer 0, so four more fill the ring once it is resolved.
      $display("INFO BIST with every buffer full");
      write_preamble(single);
      rises = irq_rises;
      start_engine();
      wait_irq(rises, 500.0, "zone captured during BIST");
      check_opportunity(single, 1, 1, 1, cycles_value);
      for (int z = 0; z < 4; z++)
        stream_zone(single, 0, 0);
      stream.wait_drained();
      wait_clk(4);
      expect_status(8'hAA, 0, 1, 0, 0, "full ring: four zones queued behind frozen results");
      rises = irq_rises;
      run_bist("BIST with the ring full", -1, flags, 1, 8'hAA);
      wait_clk(4);
      expect_status(8'h00, 0, 0, 0, 1, "BIST with the ring full: every buffer freed at the end");
      expect_register(ADDR_IRQ_STATUS, 32'h1, "BIST with the ring full: DONE kept");
      expect_irq_rises(rises, "BIST with the ring full");
      clear_done();

      // a TAP reset ends BIST early and frees that buffer too
      $display("INFO TAP reset during BIST");
      bist_request(1);
      request_ns = tap.last_update_ns;
      block_stream_after(request_ns);
      wait_clk(1500);
      read_status(status);
      if (!status_bist(status))
        error($sformatf("TAP reset during BIST: STATUS.BIST low while BIST runs (STATUS 0x%08h)", status));
      tap_reset();
      tap_after_reset();
      wait_status(32'h400, 32'h0, 2000, "TAP reset during BIST: BIST dropped");
      preamble_known = 0;
      expect_status(8'h00, 0, 0, 0, 1, "TAP reset during BIST: as after BIST");
      expect_register(ADDR_CTRL, CTRL_IRQ_EN, "TAP reset during BIST: RUN cleared");
      expect_idcode("TAP reset during BIST: IDCODE");

      // back to normal
      resolve(single, 20, 1);
    endtask

    // ---------------------------------------------------------------------------------------------

    task run();
      real limit_us;

      void'($value$plusargs("test=%s", test_name));
      case (test_name)
        "workload": limit_us = 2500.0;
        "cases": limit_us = 5000.0;
        "resets": limit_us = 4000.0;
        "resets_tap": limit_us = 4000.0;
        "reset_sweep": limit_us = 5000.0;
        "collisions": limit_us = 6000.0;
        "stream": limit_us = 5000.0;
        "bist": limit_us = 1500.0;
        "bist_traffic": limit_us = 3000.0;
        default: begin
          error($sformatf("unknown test '%s'", test_name));
          stop_run();
        end
      endcase
      void'($value$plusargs("watchdog_us=%f", limit_us));
      start_monitors(limit_us);

      power_on_reset();
      $display("INFO test %s, clk period %0.3f ns", test_name, period_ns);
      read_identity();

      case (test_name)
        "workload": test_workload();
        "cases": test_cases();
        "resets": test_resets();
        "resets_tap": test_resets_tap();
        "reset_sweep": test_reset_sweep();
        "collisions": test_collisions();
        "stream": test_stream();
        "bist": test_bist();
        "bist_traffic": test_bist_traffic();
        default: ;
      endcase

      wait_clk(20);
      $display("INFO max register latency %0d, max window latency %0d aclk cycles", axil.max_register_latency,
               axil.max_window_latency);
      finish_run();
    endtask
  endclass

endpackage
