module vc_tag_cam
  import vc_pkg::*;
#(
  parameter int ENTRIES = 128,
  parameter int COPIES = 4
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic                            lookup_valid,
  input  logic [COPIES-1:0][2:0][INDEX_BITS-1:0] lookup_index,
  output logic                            lookup_advance,

  output logic                            result_valid,
  output logic [2:0][INDEX_BITS-1:0]      result_index,
  output logic [2:0]                      result_hit,
  output logic [2:0][SLOT_BITS-1:0]       result_slot,
  output logic [2:0][2:0]                 result_bypass,
  output logic [2:1]                      result_dup,
  output logic                            result_dup_first,
  output logic [2:0]                      result_miss,
  output logic [2:0]                      result_miss_thermometer,
  input  logic                            result_fire,

  input  logic [2:0][INDEX_BITS-1:0]      insert_index,
  input  logic [2:0][SLOT_BITS-1:0]       insert_slot,
  output logic [2:0]                      evict_valid,
  output logic [2:0][SLOT_BITS-1:0]       evict_slot
);

  logic [ENTRIES-1:0]                   entry_valid;
  logic [ENTRIES-1:0][INDEX_BITS-1:0]   entry_tag;
  logic [ENTRIES-1:0][SLOT_BITS-1:0]    entry_slot;
  logic [1:0][ENTRIES-1:0]              pointer;

  logic [SLOT_BITS-1:0][ENTRIES-1:0]    slot_column;
  logic [2:0][ENTRIES-1:0]              pointer_plus;
  logic [2:0][ENTRIES-1:0]              insert_plus;
  logic [ENTRIES-1:0]                   overwrite;
  logic [2:0][ENTRIES-1:0]              held;
  logic [2:0][ENTRIES-1:0]              match;
  logic [2:0]                           hit;
  logic [2:0][SLOT_BITS-1:0]            hit_slot;
  logic [2:0][2:0]                      bypass;
  logic [2:0]                           dup;
  logic                                 dup_first;
  logic [2:0]                           miss;
  logic                                 result_clk;
  logic                                 pointer_clk;

  // misses of the triangle in stage 3, as a thermometer
  assign result_miss_thermometer[0] = result_valid & (|result_miss);
  assign result_miss_thermometer[1] = result_valid & ((result_miss[0] & result_miss[1]) | (result_miss[0] & result_miss[2]) | (result_miss[1] & result_miss[2]));
  assign result_miss_thermometer[2] = result_valid & (&result_miss);

  // replacement pointer plus 0, 1 and 2
  // the pointer is held twice, one copy for the match mask alone and one for the writes and evictions
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        pointer_plus[k][e] = pointer[0][(e + ENTRIES - k) % ENTRIES];
        insert_plus[k][e] = pointer[1][(e + ENTRIES - k) % ENTRIES];
      end
    end
  end

  // entries that stage 3 replaces at the end of this cycle
  assign overwrite = (pointer_plus[0] & {ENTRIES{result_miss_thermometer[0]}}) | (pointer_plus[1] & {ENTRIES{result_miss_thermometer[1]}}) | (pointer_plus[2] & {ENTRIES{result_miss_thermometer[2]}});

  always_comb begin
    for (int b = 0; b < SLOT_BITS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        slot_column[b][e] = entry_slot[e][b];
      end
    end
  end

  // tag match
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        held[c][e] = entry_valid[e] & (entry_tag[e] == lookup_index[e * COPIES / ENTRIES][c]);
      end
      match[c] = held[c] & ~overwrite;
      hit[c] = |match[c];
      for (int b = 0; b < SLOT_BITS; b++) begin
        hit_slot[c][b] = |(match[c] & slot_column[b]);
      end
    end
  end

  // misses of stage 3 and earlier corners
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 3; i++) begin
        bypass[c][i] = result_valid & result_miss[i] & (lookup_index[0][c] == result_index[i]);
      end
    end
    dup_first = lookup_index[0][2] == lookup_index[0][0];
    dup[0] = 1'b0;
    dup[1] = lookup_index[0][1] == lookup_index[0][0];
    dup[2] = dup_first | (lookup_index[0][2] == lookup_index[0][1]);
    for (int c = 0; c < 3; c++) begin
      miss[c] = ~dup[c] & ~hit[c] & ~(|bypass[c]);
    end
  end

  assign lookup_advance = lookup_valid & (~result_valid | result_fire);

  // stage 3 register, behind a clock gate so that the late advance drives no muxes on the match path
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= lookup_advance | (result_valid & ~result_fire);
    end
  end

  vc_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (lookup_advance),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_index <= lookup_index[0];
    result_dup <= dup[2:1];
    result_dup_first <= dup_first;
    result_miss <= miss;
    for (int c = 0; c < 3; c++) begin
      result_hit[c] <= hit[c] & ~dup[c];
      result_slot[c] <= hit_slot[c];
      result_bypass[c] <= bypass[c] & {3{~dup[c]}};
    end
  end

  // slots of the entries about to be replaced
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      evict_valid[k] = |(insert_plus[k] & entry_valid);
      for (int b = 0; b < SLOT_BITS; b++) begin
        evict_slot[k][b] = |(insert_plus[k] & slot_column[b]);
      end
    end
  end

  // insert the misses in corner order at the pointer
  vc_clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (reset | (result_fire & result_miss_thermometer[0])),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      entry_valid <= '0;
      pointer <= {2{ENTRIES'(1)}};
    end else begin
      entry_valid <= entry_valid | overwrite;
      for (int i = 0; i < 2; i++) begin
        if (result_miss_thermometer[2]) begin
          pointer[i] <= {pointer[i][ENTRIES-4:0], pointer[i][ENTRIES-1:ENTRIES-3]};
        end else if (result_miss_thermometer[1]) begin
          pointer[i] <= {pointer[i][ENTRIES-3:0], pointer[i][ENTRIES-1:ENTRIES-2]};
        end else begin
          pointer[i] <= {pointer[i][ENTRIES-2:0], pointer[i][ENTRIES-1]};
        end
      end
    end
  end

  // entries are written rarely, so each has its own clock gate
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                   entry_clk;
    logic [INDEX_BITS-1:0]  tag;
    logic [SLOT_BITS-1:0]   slot;

    vc_clock_gate u_gate (
      .clk       (clk),
      .enable    (result_fire & overwrite[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= ({INDEX_BITS{insert_plus[0][e]}} & insert_index[0]) | ({INDEX_BITS{insert_plus[1][e]}} & insert_index[1]) | ({INDEX_BITS{insert_plus[2][e]}} & insert_index[2]);
      slot <= ({SLOT_BITS{insert_plus[0][e]}} & insert_slot[0]) | ({SLOT_BITS{insert_plus[1][e]}} & insert_slot[1]) | ({SLOT_BITS{insert_plus[2][e]}} & insert_slot[2]);
    end

    assign entry_tag[e] = tag;
    assign entry_slot[e] = slot;
  end

  // a tag is held by at most one entry
  always_ff @(posedge clk) begin
    if (!reset && lookup_valid) begin
      for (int c = 0; c < 3; c++) begin
        assert ((held[c] & (held[c] - 1'b1)) == '0);
      end
    end
  end

endmodule
