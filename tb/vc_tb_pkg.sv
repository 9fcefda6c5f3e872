package vc_tb_pkg;

  // design constants, kept equal to the design's defaults
  localparam int ENGINES = 4;
  localparam int SLOTS = 256;
  localparam int MAX_REFS = 255;
  localparam int ATTR_LATENCY = 8;
  localparam int RESPONSE_ENTRIES = 8;
  localparam int OUTPUT_ENTRIES = 2;
  localparam int ATTR_HELD = RESPONSE_ENTRIES + OUTPUT_ENTRIES;
  localparam int SLICE_SCAN_BITS = 64;
  localparam int TOKEN_QUEUE = 128;
  localparam int RUNS_IN_FLIGHT = 32;
  localparam int MAX_RUN = 256;

  // A slice's vertex write waits only while its attribute macros are read in
  // every cycle. Reads of one slice more than READ_GAP cycles apart leave a
  // gap in which the write register empties, and WRITE_MARGIN covers the
  // register's own cycles.
  localparam int READ_GAP = 4;
  localparam int WRITE_MARGIN = 8;

  // reset and sequence lengths, in cycles
  localparam int RESET_CYCLES = 32;
  localparam int RESET_SETTLE = 8;
  localparam int RELEASE_CYCLES = 2;
  localparam int ACCEPT_CYCLES = 16;
  localparam int POWER_UP_CYCLES = 36;

  // token fields
  localparam bit [3:0] OP_ORDER = 4'h1;
  localparam bit [3:0] OP_CONFIG = 4'h2;
  localparam bit [7:0] REG_ENGINE_ENABLE = 8'h00;
  localparam bit [7:0] REG_ERROR_CLEAR = 8'h01;

  // triangle patterns
  localparam int PATTERN_REUSE = 0;
  localparam int PATTERN_FRESH = 1;
  localparam int PATTERN_MIXED = 2;
  localparam int PATTERN_EDGE = 3;
  localparam int PATTERN_OLDEST = 4;

  // the slice's CAM_ENTRIES, read from the default in its source because the
  // bench may not override a parameter or look inside the design
  int cam_entries = 0;

  function automatic int find(string text, string part, int from = 0);
    for (int i = from; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  function automatic int read_cam_entries(string path);
    int file;
    string line;
    int name;
    int equals;
    int value;

    file = $fopen(path, "r");
    if (file == 0)
      return 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      name = find(line, "CAM_ENTRIES");
      if (name < 0 || find(line, "parameter") < 0 || find(line, "parameter") > name)
        continue;
      equals = find(line, "=", name);
      if (equals < 0)
        continue;
      if ($sscanf(line.substr(equals + 1, line.len() - 1), "%d", value) == 1) begin
        $fclose(file);
        return value;
      end
    end
    $fclose(file);
    return 0;
  endfunction

  function automatic bit [31:0] mix32(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h85eb_ca6b;
    value = value ^ (value >> 13);
    value = value * 32'hc2b2_ae35;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // vertex data is a hash of engine, index and word, so every bit is checked
  function automatic bit [31:0] vertex_word(int engine, bit [31:0] index, int word);
    return mix32(index ^ mix32(32'(engine * 64 + word + 1)));
  endfunction

  function automatic bit [127:0] vertex_position(int engine, bit [31:0] index);
    bit [127:0] result;
    for (int w = 0; w < 4; w++)
      result[32*w +: 32] = vertex_word(engine, index, w);
    return result;
  endfunction

  function automatic bit [1023:0] vertex_attributes(int engine, bit [31:0] index);
    bit [1023:0] result;
    for (int w = 0; w < 32; w++)
      result[32*w +: 32] = vertex_word(engine, index, w + 4);
    return result;
  endfunction

  function automatic bit [1151:0] vertex_data(int engine, bit [31:0] index);
    return {vertex_attributes(engine, index), vertex_position(engine, index)};
  endfunction

  function automatic bit [63:0] order_token(int engine, int count, bit [63:0] filler);
    bit [63:0] token = filler;
    token[63:60] = OP_ORDER;
    token[9:8] = 2'(engine);
    token[7:0] = 8'(count - 1);
    return token;
  endfunction

  function automatic bit [63:0] config_packet(bit [7:0] address, bit [31:0] data, bit [63:0] filler);
    bit [63:0] token = filler;
    token[63:60] = OP_CONFIG;
    token[47:40] = address;
    token[31:0] = data;
    return token;
  endfunction

  `include "vc_random.svh"
  `include "vc_ref_model.svh"
  `include "vc_scoreboard.svh"
  `include "vc_engine_model.svh"
  `include "vc_port_models.svh"
  `include "vc_env.svh"

endpackage
