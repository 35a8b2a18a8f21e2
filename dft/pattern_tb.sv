// Vector player for the manufacturing test patterns, on the gate-level netlist
`timescale 1ns/1ps

module pattern_tb;

  // Design instance and its signal arrays, written by dft/stil_vectors.py
  `include "pattern_ports.svh"

  localparam int MAX_SLOTS = 16;
  localparam int LEAD_IN_PS = 10000;

  // Port faults act here, the netlist's own faults in its rewritten copy
  logic [SIGNALS-1:0] drive = 'x;
  logic [SIGNALS-1:0] input_fault_mask = '0;
  logic [SIGNALS-1:0] input_fault_value = '0;
  logic [SIGNALS-1:0] output_fault_mask = '0;
  logic [SIGNALS-1:0] output_fault_value = '0;
  wire [SIGNALS-1:0] observed = (response & ~output_fault_mask) | (output_fault_value & output_fault_mask);

  assign stimulus = (drive & ~input_fault_mask) | (input_fault_value & input_fault_mask);

  // Waveform tables
  string signal_name [SIGNALS];
  bit signal_is_input [SIGNALS];
  longint slot_time [MAX_SLOTS];
  int slot_count;
  longint table_period [int];
  string table_events [int];

  // Current vector, resolved into masks per event slot
  byte code [SIGNALS];
  int active_table = -1;
  logic [SIGNALS-1:0] drive_mask [MAX_SLOTS];
  logic [SIGNALS-1:0] drive_value [MAX_SLOTS];
  logic [SIGNALS-1:0] compare_mask [MAX_SLOTS];
  logic [SIGNALS-1:0] compare_value [MAX_SLOTS];

  // Counts
  longint vectors_played;
  longint vectors_compared;
  longint strobes;
  longint misses;
  longint misses_known;
  longint misses_unknown;
  int owner_misses [string];
  string owner = "setup";
  string block = "setup";
  int block_vector;
  bit started;

  string vector_path;
  int miss_lines = 100000;
  int fault_port = -1;
  int fault_value;
  int handle;
  string line;

  function automatic void fail(string message);
    $fatal(1, "pattern_tb: %s: %s", vector_path, message);
  endfunction

  function automatic int table_key(int table_index, int signal, byte character);
    return (table_index * SIGNALS + signal) * 256 + int'(character);
  endfunction

  // Masks of one signal from its waveform character
  function automatic void resolve(int signal);
    int key;
    string events;
    key = table_key(active_table, signal, code[signal]);
    // An output that no vector has set yet is neither driven nor compared
    if (code[signal] == "?" && !signal_is_input[signal]) begin
      for (int slot = 0; slot < slot_count; slot++) begin
        drive_mask[slot][signal] = 1'b0;
        compare_mask[slot][signal] = 1'b0;
      end
      return;
    end
    if (!table_events.exists(key))
      fail($sformatf("%s has no waveform '%c' in table %0d", signal_name[signal], code[signal], active_table));
    events = table_events[key];
    for (int slot = 0; slot < slot_count; slot++) begin
      drive_mask[slot][signal] = 1'b0;
      drive_value[slot][signal] = 1'b0;
      compare_mask[slot][signal] = 1'b0;
      compare_value[slot][signal] = 1'b0;
      case (events[slot])
        "D": begin drive_mask[slot][signal] = 1'b1; drive_value[slot][signal] = 1'b0; end
        "U": begin drive_mask[slot][signal] = 1'b1; drive_value[slot][signal] = 1'b1; end
        "N": begin drive_mask[slot][signal] = 1'b1; drive_value[slot][signal] = 1'bx; end
        "L": begin compare_mask[slot][signal] = 1'b1; compare_value[slot][signal] = 1'b0; end
        "H": begin compare_mask[slot][signal] = 1'b1; compare_value[slot][signal] = 1'b1; end
        "P", "X", ".": ;
        default: fail($sformatf("event '%c' not supported", events[slot]));
      endcase
    end
  endfunction

  function automatic string word(string text, int number);
    int position = 0;
    int count = 0;
    int start;
    while (position < text.len()) begin
      while (position < text.len() && text[position] == " ") position++;
      start = position;
      while (position < text.len() && text[position] != " ") position++;
      if (position > start) begin
        if (count == number) return text.substr(start, position - 1);
        count++;
      end
    end
    return "";
  endfunction

  function automatic string trimmed(string text);
    int last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r" || text[last] == " ")) last--;
    return last < 0 ? "" : text.substr(0, last);
  endfunction

  // Header: signals, event slots and waveform tables
  task automatic read_header();
    int count;
    int index;
    int table_index;
    int signal;
    int slot;
    longint period;
    string kind;
    string events;
    forever begin
      if ($fgets(line, handle) == 0) fail("header ends early");
      line = trimmed(line);
      kind = word(line, 0);
      if (kind == "vectors") break;
      case (kind)
        "stil_vectors": if (word(line, 1) != "1") fail("format version not supported");
        "signals": if (word(line, 1).atoi() != SIGNALS)
          fail($sformatf("%s signals, the testbench was built for %0d", word(line, 1), SIGNALS));
        "signal": begin
          index = word(line, 1).atoi();
          signal_is_input[index] = word(line, 2) == "In";
          signal_name[index] = word(line, 3);
        end
        "slots": begin
          slot_count = word(line, 1).atoi();
          if (slot_count > MAX_SLOTS) fail("too many event times");
          for (int k = 0; k < slot_count; k++) slot_time[k] = word(line, 2 + k).atoi();
        end
        "tables": ;
        "table": begin
          table_index = word(line, 1).atoi();
          period = word(line, 2).atoi();
          table_period[table_index] = period;
        end
        "event": begin
          table_index = word(line, 1).atoi();
          signal = word(line, 2).atoi();
          events = word(line, 3);
          slot = word(line, 4).atoi();
          count = table_key(table_index, signal, events[0]);
          if (!table_events.exists(count)) table_events[count] = {slot_count{"."}};
          events = table_events[count];
          events[slot] = word(line, 5).getc(0);
          table_events[count] = events;
        end
        default: fail({"header line not understood: ", line});
      endcase
    end
  endtask

  task automatic check_slot(int slot);
    logic [SIGNALS-1:0] difference;
    logic seen;
    difference = compare_mask[slot] & (observed ^ compare_value[slot]);
    strobes += $countones(compare_mask[slot]);
    if (difference !== '0) begin
      for (int signal = 0; signal < SIGNALS; signal++) begin
        if (compare_mask[slot][signal] && observed[signal] !== compare_value[slot][signal]) begin
          seen = observed[signal];
          misses++;
          if (seen === 1'b0 || seen === 1'b1) misses_known++;
          else misses_unknown++;
          owner_misses[owner]++;
          if (misses <= miss_lines)
            $display("miss pattern %s vector %0d of block %s (run vector %0d) signal %s expected %s seen %b at %0d ps",
                     owner, block_vector, block, vectors_played, signal_name[signal],
                     compare_value[slot][signal] ? "H" : "L", seen, slot_time[slot]);
        end
      end
    end
  endtask

  // One vector: its events in time order, strobes before drives at one time
  task automatic play(bit compared);
    longint elapsed = 0;
    for (int slot = 0; slot < slot_count; slot++) begin
      if (slot_time[slot] >= table_period[active_table]) break;
      if (slot_time[slot] > elapsed) #((slot_time[slot] - elapsed) * 1ps);
      elapsed = slot_time[slot];
      if (compared && compare_mask[slot] != '0) check_slot(slot);
      drive = (drive & ~drive_mask[slot]) | (drive_value[slot] & drive_mask[slot]);
    end
    #((table_period[active_table] - elapsed) * 1ps);
    vectors_played++;
    block_vector++;
    if (compared) vectors_compared++;
  endtask

  // Vector line: V or U and segments such as 12:01LH
  task automatic vector_line(string text);
    int position = 2;
    int signal;
    while (position < text.len()) begin
      while (position < text.len() && text[position] == " ") position++;
      if (position >= text.len()) break;
      signal = 0;
      while (position < text.len() && text[position] != ":") begin
        if (text[position] < "0" || text[position] > "9") fail({"vector line not understood: ", text});
        signal = signal * 10 + (text[position] - "0");
        position++;
      end
      position++;
      while (position < text.len() && text[position] != " ") begin
        if (signal >= SIGNALS) fail({"signal out of range: ", text});
        code[signal] = text[position];
        resolve(signal);
        signal++;
        position++;
      end
    end
    if (!started) power_up();
    play(text[0] == "V");
  endtask

  // Inputs take the first vector's final values before the vectors start: data inputs first and then
  // the pulsed clocks, because the cell models turn a flop's power-up value into X when a clock leaves
  // X while the flop's data input is still X.
  task automatic power_up();
    logic [SIGNALS-1:0] settled;
    logic [SIGNALS-1:0] pulsed;
    int count;
    settled = drive;
    for (int slot = 0; slot < slot_count; slot++)
      if (slot_time[slot] < table_period[active_table])
        settled = (settled & ~drive_mask[slot]) | (drive_value[slot] & drive_mask[slot]);
    pulsed = '0;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      count = 0;
      for (int slot = 0; slot < slot_count; slot++) count += drive_mask[slot][signal];
      pulsed[signal] = count > 1;
    end
    drive = (drive & pulsed) | (settled & ~pulsed);
    #(LEAD_IN_PS / 2 * 1ps);
    drive = settled;
    #(LEAD_IN_PS / 2 * 1ps);
    started = 1;
  endtask

  initial begin
    int passed;
    int failed;
    longint expected_count;
    bit complete;

    complete = 0;
    void'($value$plusargs("miss_lines=%d", miss_lines));
    if (!$value$plusargs("vectors=%s", vector_path)) $fatal(1, "pattern_tb: no +vectors=FILE");
    if ($value$plusargs("port_fault=%d", fault_port)) begin
      if (!$value$plusargs("port_value=%d", fault_value)) $fatal(1, "pattern_tb: +port_fault without +port_value");
      if (fault_port < 0 || fault_port >= SIGNALS) $fatal(1, "pattern_tb: port fault %0d out of range", fault_port);
    end
    handle = $fopen(vector_path, "r");
    if (handle == 0) $fatal(1, "pattern_tb: cannot open %s", vector_path);
    read_header();
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      drive_mask[slot] = '0;
      drive_value[slot] = '0;
      compare_mask[slot] = '0;
      compare_value[slot] = '0;
    end
    if (fault_port >= 0) begin
      if (signal_is_input[fault_port]) begin
        input_fault_mask[fault_port] = 1'b1;
        input_fault_value[fault_port] = fault_value[0];
      end else begin
        output_fault_mask[fault_port] = 1'b1;
        output_fault_value[fault_port] = fault_value[0];
      end
      $display("port fault %s stuck at %0d", signal_name[fault_port], fault_value);
    end

      while ($fgets(line, handle) != 0) begin
      line = trimmed(line);
      if (line.len() == 0) continue;
      case (line[0])
        "V", "U": begin
          if (active_table < 0) fail("vector before a waveform table");
          vector_line(line);
        end
        "B": begin
          block = word(line, 1);
          block_vector = 0;
        end
        "O": begin
          owner = word(line, 1);
          if (!owner_misses.exists(owner)) owner_misses[owner] = 0;
        end
        "W": begin
          active_table = word(line, 1).atoi();
          if (!table_period.exists(active_table)) fail({"unknown waveform table: ", line});
          for (int signal = 0; signal < SIGNALS; signal++)
            if (code[signal] != 0) resolve(signal);
        end
        "E": begin
          expected_count = word(line, 1).atoi();
          if (expected_count != vectors_played)
            fail($sformatf("%0d vectors played, the file has %0d", vectors_played, expected_count));
          complete = 1;
        end
        default: fail({"line not understood: ", line});
      endcase
      if (complete) break;
    end
    if (!complete) fail("the vector file ends without its end line");

    passed = 0;
    failed = 0;
    foreach (owner_misses[name]) begin
      if (name == "setup") continue;
      if (owner_misses[name] == 0) passed++;
      else failed++;
    end
    $display("vector file complete: %s", vector_path);
    $display("vectors %0d (%0d compared)", vectors_played, vectors_compared);
    $display("strobes %0d", strobes);
    $display("misses %0d (known %0d, unknown %0d)", misses, misses_known, misses_unknown);
    if (owner_misses.exists("setup") && owner_misses["setup"] > 0)
      $display("misses outside the patterns %0d", owner_misses["setup"]);
    $display("patterns: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
