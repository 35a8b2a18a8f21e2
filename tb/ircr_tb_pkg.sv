`timescale 1ns / 1ps

// Register map, field helpers and case-file layout for the ircr testbench

package ircr_tb_pkg;

  // register map
  localparam logic [12:0] ADDR_ID         = 13'h000;
  localparam logic [12:0] ADDR_VERSION    = 13'h004;
  localparam logic [12:0] ADDR_CTRL       = 13'h008;
  localparam logic [12:0] ADDR_RELEASE    = 13'h00C;
  localparam logic [12:0] ADDR_STATUS     = 13'h010;
  localparam logic [12:0] ADDR_IRQ_STATUS = 13'h014;
  localparam logic [12:0] ADDR_THRESHOLD  = 13'h018;
  localparam logic [12:0] ADDR_PHASE      = 13'h01C;
  localparam logic [12:0] ADDR_WINDOW     = 13'h020;
  localparam logic [12:0] ADDR_RECIP      = 13'h024;
  localparam logic [12:0] ADDR_RESULT     = 13'h028;
  localparam logic [12:0] ADDR_CYCLES     = 13'h02C;
  localparam logic [12:0] ADDR_DELAY0     = 13'h040;
  localparam logic [12:0] ADDR_MAG0       = 13'h044;
  localparam logic [12:0] ADDR_PREAMBLE   = 13'h200;
  localparam logic [12:0] ADDR_ESTIMATE   = 13'h1000;

  localparam logic [31:0] ID_VALUE        = 32'h4952_4352;
  localparam logic [31:0] IDCODE_VALUE    = 32'h11C2_D001;

  localparam logic [31:0] CTRL_RUN        = 32'h1;
  localparam logic [31:0] CTRL_IRQ_EN     = 32'h2;

  localparam logic [1:0]  RESP_OKAY       = 2'd0;
  localparam logic [1:0]  RESP_SLVERR     = 2'd2;

  // reset values
  localparam logic [31:0] THRESHOLD_RESET = 32'hFFFF_FFFF;
  localparam logic [31:0] PHASE_RESET     = 32'h0080_0000;
  localparam logic [31:0] WINDOW_RESET    = 32'h3;

  // TAP instructions
  localparam logic [3:0]  IR_IDCODE       = 4'h1;
  localparam logic [3:0]  IR_BIST_CTRL    = 4'h8;
  localparam logic [3:0]  IR_BIST_STAT    = 4'h9;
  localparam logic [3:0]  IR_BYPASS       = 4'hF;

  // buffer states in STATUS.BUF
  localparam int BUF_FREE      = 0;
  localparam int BUF_FILLING   = 1;
  localparam int BUF_FULL      = 2;
  localparam int BUF_RESOLVING = 3;

  // case-file layout
  localparam int          CASE_WORDS      = 1680;
  localparam logic [31:0] CASE_TAG        = 32'h1C2D_0001;
  localparam int          CW_THRESHOLD    = 1;
  localparam int          CW_PHASE        = 2;
  localparam int          CW_WINDOW       = 3;
  localparam int          CW_RECIP        = 4;
  localparam int          CW_COUNT        = 5;
  localparam int          CW_DELAY        = 6;
  localparam int          CW_MAG          = 10;
  localparam int          CW_WRITTEN      = 14;
  localparam int          CW_PREAMBLE     = 16;
  localparam int          CW_BINS         = 144;
  localparam int          CW_ESTIMATES    = 656;

  // Error count shared by every part of the testbench
  class Report;
    static int errors = 0;

    static function void error(string source, string message);
      errors++;
      $display("ERROR %0.3f ns %s: %s", $realtime, source, message);
    endfunction
  endclass

  function automatic int status_buffer(logic [31:0] status, int buffer);
    return int'((status >> (2 * buffer)) & 32'h3);
  endfunction

  function automatic bit status_busy(logic [31:0] status);
    return status[8];
  endfunction

  function automatic bit status_valid(logic [31:0] status);
    return status[9];
  endfunction

  function automatic bit status_bist(logic [31:0] status);
    return status[10];
  endfunction

  function automatic bit status_pre_lost(logic [31:0] status);
    return status[11];
  endfunction

  function automatic bit status_resync(logic [31:0] status);
    return status[12];
  endfunction

  function automatic int status_dropped(logic [31:0] status);
    return int'(status[23:16]);
  endfunction

  function automatic logic [12:0] estimate_address(int ram, int word);
    return ADDR_ESTIMATE + 13'(ram * 'h400) + 13'(word * 4);
  endfunction

  function automatic logic [12:0] preamble_address(int word);
    return ADDR_PREAMBLE + 13'(word * 4);
  endfunction

  function automatic bit is_window(logic [12:0] address);
    return (address >= 13'h200 && address <= 13'h3FF) || address >= 13'h1000;
  endfunction

endpackage
