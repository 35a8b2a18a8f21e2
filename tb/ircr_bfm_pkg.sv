`timescale 1ns / 1ps

// Bus drivers and monitors: AXI4-Lite master, AXI4-Stream bin source, TAP driver

package ircr_bfm_pkg;
  import ircr_tb_pkg::*;

  // The block's outputs, copied in by the testbench top whenever one changes. Verilator did not
  // converge with the block's ports driving virtual interface members, so they stay off it.
  class PortView;
    logic        s_axis_tready = 0;
    logic        s_axil_awready = 0;
    logic        s_axil_wready = 0;
    logic [1:0]  s_axil_bresp = '0;
    logic        s_axil_bvalid = 0;
    logic        s_axil_arready = 0;
    logic [31:0] s_axil_rdata = '0;
    logic [1:0]  s_axil_rresp = '0;
    logic        s_axil_rvalid = 0;
    logic        irq = 0;
    logic        tdo = 0;
  endclass

  // AXI4-Lite master with random handshake delays, and a protocol monitor. Inputs change and
  // outputs are read mid-way through the aclk high phase, on a falling clk edge. Response latency is
  // counted from the edge at which the slave raises ready, which is where it accepts the request.
  class AxilMaster;
    virtual ircr_tb_if vif;
    PortView           port;

    int max_delay = 2;
    bit checking = 0;
    bit latency_checks = 1;
    int timeout_cycles = 4000;

    longint cycle = 0;
    real    last_write_accept_ns = 0.0;
    real    last_read_accept_ns = 0.0;
    int     last_latency = 0;
    int     max_register_latency = 0;
    int     max_window_latency = 0;
    longint transactions = 0;

    bit write_busy = 0;
    bit read_busy = 0;

    // monitor state
    int          reset_cycles = 0;
    int          writes_pending = 0;
    int          reads_pending = 0;
    longint      write_offered_cycle = -1;
    longint      read_offered_cycle = -1;
    logic        previous_bvalid = 0;
    logic        previous_bready = 0;
    logic [1:0]  previous_bresp = '0;
    logic        previous_rvalid = 0;
    logic        previous_rready = 0;
    logic [1:0]  previous_rresp = '0;
    logic [31:0] previous_rdata = '0;

    function new(virtual ircr_tb_if vif, PortView port);
      this.vif = vif;
      this.port = port;
      vif.s_axil_awaddr = '0;
      vif.s_axil_awvalid = 0;
      vif.s_axil_wdata = '0;
      vif.s_axil_wstrb = '0;
      vif.s_axil_wvalid = 0;
      vif.s_axil_bready = 0;
      vif.s_axil_araddr = '0;
      vif.s_axil_arvalid = 0;
      vif.s_axil_rready = 0;
    endfunction

    function void error(string message);
      Report::error("axil", message);
    endfunction

    task mid();
      do @(negedge vif.clk); while (vif.aclk !== 1'b1);
    endtask

    function int draw_delay();
      if (max_delay <= 0)
        return 0;
      if ($urandom_range(3, 0) == 0)
        return 0;
      return int'($urandom_range(max_delay, 0));
    endfunction

    function void check_latency(logic [12:0] address, int latency);
      last_latency = latency;
      if (is_window(address)) begin
        if (latency > max_window_latency)
          max_window_latency = latency;
        if (latency_checks && (latency < 2 || latency > 12))
          error($sformatf("window access 0x%04h answered %0d aclk cycles after acceptance (2 to 12)", address,
                          latency));
      end else begin
        if (latency > max_register_latency)
          max_register_latency = latency;
        if (latency_checks && (latency < 2 || latency > 3))
          error($sformatf("register access 0x%04h answered %0d aclk cycles after acceptance (2 to 3)", address,
                          latency));
      end
    endfunction

    // A bus reset ends the transaction on the master's side too: completed is 0 then
    task write(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobes,
               output logic [1:0] response, output bit completed);
      int     aw_wait;
      int     w_wait;
      int     b_wait;
      int     waited;
      bit     aw_done;
      bit     w_done;
      bit     aw_handshake;
      bit     w_handshake;
      bit     b_handshake;
      bit     aborted;
      longint accept_cycle;
      longint response_cycle;

      while (write_busy)
        mid();
      write_busy = 1;
      aw_wait = draw_delay();
      w_wait = draw_delay();
      b_wait = draw_delay();
      aw_done = 0;
      w_done = 0;
      aborted = 0;
      completed = 0;
      response = 2'b11;
      accept_cycle = 0;
      response_cycle = -1;
      mid();

      // address and data
      waited = 0;
      while (!(aw_done && w_done)) begin
        if (vif.aresetn !== 1'b1) begin
          aborted = 1;
          break;
        end
        if (!aw_done && waited >= aw_wait) begin
          vif.s_axil_awaddr = address;
          vif.s_axil_awvalid = 1;
        end
        if (!w_done && waited >= w_wait) begin
          vif.s_axil_wdata = data;
          vif.s_axil_wstrb = strobes;
          vif.s_axil_wvalid = 1;
        end
        aw_handshake = vif.s_axil_awvalid && port.s_axil_awready === 1'b1;
        w_handshake = vif.s_axil_wvalid && port.s_axil_wready === 1'b1;
        if (aw_handshake)
          accept_cycle = cycle;
        mid();
        if (aw_handshake) begin
          aw_done = 1;
          vif.s_axil_awvalid = 0;
        end
        if (w_handshake) begin
          w_done = 1;
          vif.s_axil_wvalid = 0;
        end
        waited++;
        if (waited > timeout_cycles) begin
          error($sformatf("write 0x%04h not accepted in %0d aclk cycles", address, timeout_cycles));
          aborted = 1;
          break;
        end
      end

      // response
      waited = 0;
      while (!aborted) begin
        if (vif.aresetn !== 1'b1) begin
          aborted = 1;
          break;
        end
        vif.s_axil_bready = waited >= b_wait;
        if (port.s_axil_bvalid === 1'b1 && response_cycle < 0)
          response_cycle = cycle;
        b_handshake = vif.s_axil_bready && port.s_axil_bvalid === 1'b1;
        if (b_handshake)
          response = port.s_axil_bresp;
        mid();
        if (b_handshake) begin
          vif.s_axil_bready = 0;
          completed = 1;
          break;
        end
        waited++;
        if (waited > timeout_cycles) begin
          error($sformatf("write 0x%04h got no response in %0d aclk cycles", address, timeout_cycles));
          aborted = 1;
        end
      end

      if (aborted) begin
        vif.s_axil_awvalid = 0;
        vif.s_axil_wvalid = 0;
        vif.s_axil_bready = 0;
      end else begin
        check_latency(address, int'(response_cycle - accept_cycle));
      end
      write_busy = 0;
    endtask

    task read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response,
              output bit completed);
      int     ar_wait;
      int     r_wait;
      int     waited;
      bit     ar_handshake;
      bit     r_handshake;
      bit     aborted;
      longint accept_cycle;
      longint response_cycle;

      while (read_busy)
        mid();
      read_busy = 1;
      ar_wait = draw_delay();
      r_wait = draw_delay();
      aborted = 0;
      completed = 0;
      response = 2'b11;
      data = '0;
      accept_cycle = 0;
      response_cycle = -1;
      mid();

      // address
      waited = 0;
      forever begin
        if (vif.aresetn !== 1'b1) begin
          aborted = 1;
          break;
        end
        if (waited >= ar_wait) begin
          vif.s_axil_araddr = address;
          vif.s_axil_arvalid = 1;
        end
        ar_handshake = vif.s_axil_arvalid && port.s_axil_arready === 1'b1;
        if (ar_handshake)
          accept_cycle = cycle;
        mid();
        waited++;
        if (ar_handshake) begin
          vif.s_axil_arvalid = 0;
          break;
        end
        if (waited > timeout_cycles) begin
          error($sformatf("read 0x%04h not accepted in %0d aclk cycles", address, timeout_cycles));
          aborted = 1;
          break;
        end
      end

      // data
      waited = 0;
      while (!aborted) begin
        if (vif.aresetn !== 1'b1) begin
          aborted = 1;
          break;
        end
        vif.s_axil_rready = waited >= r_wait;
        if (port.s_axil_rvalid === 1'b1 && response_cycle < 0)
          response_cycle = cycle;
        r_handshake = vif.s_axil_rready && port.s_axil_rvalid === 1'b1;
        if (r_handshake) begin
          response = port.s_axil_rresp;
          data = port.s_axil_rdata;
        end
        mid();
        if (r_handshake) begin
          vif.s_axil_rready = 0;
          completed = 1;
          break;
        end
        waited++;
        if (waited > timeout_cycles) begin
          error($sformatf("read 0x%04h got no response in %0d aclk cycles", address, timeout_cycles));
          aborted = 1;
        end
      end

      if (aborted) begin
        vif.s_axil_arvalid = 0;
        vif.s_axil_rready = 0;
      end else begin
        check_latency(address, int'(response_cycle - accept_cycle));
      end
      read_busy = 0;
    endtask

    // Protocol monitor, one pass a rising aclk edge
    task monitor();
      bit aw_handshake;
      bit ar_handshake;
      forever begin
        @(posedge vif.aclk);
        if (vif.aresetn !== 1'b1)
          reset_cycles++;
        else
          reset_cycles = 0;

        aw_handshake = vif.s_axil_awvalid && port.s_axil_awready === 1'b1;
        ar_handshake = vif.s_axil_arvalid && port.s_axil_arready === 1'b1;

        if (checking) begin
          if ($isunknown({port.s_axil_awready, port.s_axil_wready, port.s_axil_arready, port.s_axil_bvalid,
                          port.s_axil_rvalid}))
            error("a handshake output is unknown");

          // no transfer while the slave is in reset
          if (reset_cycles >= 4 && (port.s_axil_awready || port.s_axil_wready || port.s_axil_arready))
            error("a ready is high during the bus reset");

          if (vif.aresetn === 1'b1 && reset_cycles == 0) begin
            if (port.s_axil_awready !== port.s_axil_wready)
              error("awready and wready differ");
            if (port.s_axil_awready && !(vif.s_axil_awvalid && vif.s_axil_wvalid))
              error("awready raised without awvalid and wvalid");
            if (port.s_axil_arready && !vif.s_axil_arvalid)
              error("arready raised without arvalid");
            if (aw_handshake && ar_handshake)
              error("a write and a read accepted in the same cycle");
            if ((aw_handshake || ar_handshake) && (writes_pending + reads_pending) > 0)
              error("a transaction accepted while a response is pending");
            if (ar_handshake && write_offered_cycle >= 0
                && write_offered_cycle <= (read_offered_cycle < 0 ? cycle : read_offered_cycle))
              error("a read accepted ahead of a write that was pending as long");
            if (port.s_axil_bvalid && writes_pending == 0)
              error("bvalid without a write");
            if (port.s_axil_rvalid && reads_pending == 0)
              error("rvalid without a read");
            if (previous_bvalid && !previous_bready
                && (!port.s_axil_bvalid || port.s_axil_bresp !== previous_bresp))
              error("write response withdrawn or changed before it was taken");
            if (previous_rvalid && !previous_rready
                && (!port.s_axil_rvalid || port.s_axil_rresp !== previous_rresp || port.s_axil_rdata !== previous_rdata))
              error("read response withdrawn or changed before it was taken");
            if (port.s_axil_bvalid && port.s_axil_bresp !== RESP_OKAY && port.s_axil_bresp !== RESP_SLVERR)
              error($sformatf("bresp %0d is neither OKAY nor SLVERR", port.s_axil_bresp));
            if (port.s_axil_rvalid && port.s_axil_rresp !== RESP_OKAY && port.s_axil_rresp !== RESP_SLVERR)
              error($sformatf("rresp %0d is neither OKAY nor SLVERR", port.s_axil_rresp));
          end
        end

        // how long each request has been offered
        if (vif.s_axil_awvalid && vif.s_axil_wvalid && !aw_handshake) begin
          if (write_offered_cycle < 0)
            write_offered_cycle = cycle;
        end else begin
          write_offered_cycle = -1;
        end
        if (vif.s_axil_arvalid && !ar_handshake) begin
          if (read_offered_cycle < 0)
            read_offered_cycle = cycle;
        end else begin
          read_offered_cycle = -1;
        end

        if (vif.aresetn !== 1'b1) begin
          writes_pending = 0;
          reads_pending = 0;
        end else begin
          if (aw_handshake) begin
            writes_pending++;
            transactions++;
            last_write_accept_ns = $realtime;
          end
          if (ar_handshake) begin
            reads_pending++;
            transactions++;
            last_read_accept_ns = $realtime;
          end
          if (port.s_axil_bvalid && vif.s_axil_bready && writes_pending > 0)
            writes_pending--;
          if (port.s_axil_rvalid && vif.s_axil_rready && reads_pending > 0)
            reads_pending--;
        end

        previous_bvalid = port.s_axil_bvalid;
        previous_bready = vif.s_axil_bready;
        previous_bresp = port.s_axil_bresp;
        previous_rvalid = port.s_axil_rvalid;
        previous_rready = vif.s_axil_rready;
        previous_rresp = port.s_axil_rresp;
        previous_rdata = port.s_axil_rdata;
        cycle++;
      end
    endtask
  endclass

  // AXI4-Stream bin source, and a model of what capture does with each accepted beat. Beats change
  // on the falling clk edge and tready is read there, so a handshake seen at a falling edge takes
  // place at the next rising edge.
  typedef struct {
    logic [31:0] data;
    bit          last;
    int          gap;
  } beat_t;

  class AxisSource;
    virtual ircr_tb_if vif;
    PortView           port;

    beat_t queue_beats[$];
    bit    hold = 0;
    bit    presenting = 0;
    bit    checking = 0;
    bit    blocked = 0;

    // capture model
    longint accepted = 0;
    longint stalls = 0;
    int     bin_index = 0;
    bit     resync = 0;
    int     dropped = 0;
    longint zones_completed = 0;
    real    zone_first_ns = 0.0;
    real    zone_last_ns = 0.0;
    bit     expect_ready_low = 0;
    int     reset_cycles = 0;

    // ring position: the buffer each completed zone went to, or -1 while unknown
    int head = -1;
    int completed_buffers[$];

    function new(virtual ircr_tb_if vif, PortView port);
      this.vif = vif;
      this.port = port;
      vif.s_axis_tdata = '0;
      vif.s_axis_tvalid = 0;
      vif.s_axis_tlast = 0;
    endfunction

    function void error(string message);
      Report::error("stream", message);
    endfunction

    function void push(logic [31:0] data, bit last, int gap);
      beat_t beat;
      beat.data = data;
      beat.last = last;
      beat.gap = gap;
      queue_beats.push_back(beat);
    endfunction

    function int pending();
      return queue_beats.size() + (presenting ? 1 : 0);
    endfunction

    function void flush();
      queue_beats.delete();
    endfunction

    // After a core reset the count of dropped zones is cleared too, after BIST it is kept
    function void restart_model(bit clear_dropped);
      bin_index = 0;
      resync = 0;
      if (clear_dropped)
        dropped = 0;
      head = -1;
      completed_buffers.delete();
    endfunction

    // The engine resolved this buffer, so the ring position of every later zone is known
    function void learn_ring(int resolved);
      for (int j = 0; j < completed_buffers.size(); j++)
        completed_buffers[j] = (resolved + 1 + j) % 4;
      head = (resolved + 1 + completed_buffers.size()) % 4;
    endfunction

    task wait_drained();
      while (queue_beats.size() != 0 || presenting)
        @(negedge vif.clk);
    endtask

    task driver();
      beat_t current;
      forever begin
        @(negedge vif.clk);
        if (hold || queue_beats.size() == 0) begin
          vif.s_axis_tvalid = 0;
          vif.s_axis_tlast = 0;
        end else begin
          current = queue_beats.pop_front();
          presenting = 1;
          for (int gap = 0; gap < current.gap; gap++) begin
            vif.s_axis_tvalid = 0;
            vif.s_axis_tlast = 0;
            @(negedge vif.clk);
          end
          vif.s_axis_tdata = current.data;
          vif.s_axis_tlast = current.last;
          vif.s_axis_tvalid = 1;
          while (port.s_axis_tready !== 1'b1)
            @(negedge vif.clk);
          @(posedge vif.clk);
          presenting = 0;
        end
      end
    endtask

    function void count_drop();
      if (dropped < 255)
        dropped++;
    endfunction

    task monitor();
      bit handshake;
      forever begin
        @(posedge vif.clk);
        if (vif.rst_n !== 1'b1)
          reset_cycles++;
        else
          reset_cycles = 0;
        handshake = vif.s_axis_tvalid && port.s_axis_tready === 1'b1;

        if (checking) begin
          if ($isunknown(port.s_axis_tready))
            error("s_axis_tready is unknown");
          if (reset_cycles >= 3 && port.s_axis_tready)
            error("s_axis_tready high during the core reset");
          if (blocked && handshake)
            error("a beat was accepted while capture must be closed");
          if (expect_ready_low && port.s_axis_tready)
            error("s_axis_tready high in the cycle after a zone completed");
        end
        expect_ready_low = 0;

        if (vif.s_axis_tvalid && port.s_axis_tready !== 1'b1)
          stalls++;

        if (handshake) begin
          accepted++;
          if (resync) begin
            if (vif.s_axis_tlast)
              resync = 0;
          end else if (bin_index == 511) begin
            bin_index = 0;
            if (vif.s_axis_tlast) begin
              zones_completed++;
              zone_last_ns = $realtime;
              expect_ready_low = 1;
              completed_buffers.push_back(head);
              if (head >= 0)
                head = (head + 1) % 4;
            end else begin
              resync = 1;
              count_drop();
            end
          end else begin
            if (bin_index == 0)
              zone_first_ns = $realtime;
            if (vif.s_axis_tlast) begin
              bin_index = 0;
              count_drop();
            end else begin
              bin_index++;
            end
          end
        end
      end
    endtask
  endclass

  // IEEE 1149.1 TAP driver: TMS and TDI change on the falling tck edge, TDO is read on the rising one
  class TapDriver;
    virtual ircr_tb_if vif;
    PortView           port;

    bit  checking = 0;
    bit  abort = 0;
    bit  busy = 0;
    real last_fall_ns = -1.0;
    real last_reset_ns = -1.0;
    real last_update_ns = 0.0;

    function new(virtual ircr_tb_if vif, PortView port);
      this.vif = vif;
      this.port = port;
      vif.tms = 1;
      vif.tdi = 0;
    endfunction

    function void error(string message);
      Report::error("tap", message);
    endfunction

    task watch_falls();
      forever begin
        @(negedge vif.tck);
        last_fall_ns = $realtime;
      end
    endtask

    task watch_resets();
      forever begin
        @(negedge vif.trst_n);
        last_reset_ns = $realtime;
      end
    endtask

    // Called by the top on every change of tdo
    function void tdo_changed();
      if (checking && vif.trst_n === 1'b1 && $realtime != last_fall_ns && $realtime != last_reset_ns)
        error("tdo changed away from a falling tck edge");
    endfunction

    task step(input bit tms_value, input bit tdi_value, output bit tdo_value);
      @(negedge vif.tck);
      vif.tms = tms_value;
      vif.tdi = tdi_value;
      @(posedge vif.tck);
      tdo_value = port.tdo;
    endtask

    task idle(input int cycles);
      bit unused;
      while (busy)
        @(negedge vif.tck);
      busy = 1;
      for (int i = 0; i < cycles && !abort; i++)
        step(0, 0, unused);
      busy = 0;
    endtask

    // From any state to Run-Test/Idle
    task reset_to_idle();
      bit unused;
      for (int i = 0; i < 5; i++)
        step(1, 0, unused);
      step(0, 0, unused);
    endtask

    // From Run-Test/Idle through Shift-IR and back; captured holds the bits shifted out
    task scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
      bit unused;
      bit out_bit;
      while (busy)
        @(negedge vif.tck);
      busy = 1;
      captured = '0;
      step(1, 0, unused);
      step(1, 0, unused);
      step(0, 0, unused);
      step(0, 0, unused);
      for (int i = 0; i < 4 && !abort; i++) begin
        step(i == 3, instruction[i], out_bit);
        captured[i] = out_bit;
      end
      if (!abort) begin
        step(1, 0, unused);
        step(0, 0, unused);
      end
      busy = 0;
    endtask

    // From Run-Test/Idle through Shift-DR and Update-DR back to Run-Test/Idle
    task scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
      bit unused;
      bit out_bit;
      while (busy)
        @(negedge vif.tck);
      busy = 1;
      data_out = '0;
      step(1, 0, unused);
      step(0, 0, unused);
      step(0, 0, unused);
      for (int i = 0; i < length && !abort; i++) begin
        step(i == length - 1, data_in[i], out_bit);
        data_out[i] = out_bit;
      end
      if (!abort) begin
        step(1, 0, unused);
        last_update_ns = $realtime;
        step(0, 0, unused);
      end
      busy = 0;
    endtask
  endclass

endpackage
