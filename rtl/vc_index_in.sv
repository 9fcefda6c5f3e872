module vc_index_in
  import vc_pkg::*;
#(
  parameter int COPIES = 4
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        eng_idx_valid,
  output logic                        eng_idx_ready,
  input  logic [3*INDEX_BITS-1:0]     eng_idx_data,

  input  logic                        grant_valid,
  input  logic [GRANT_BITS-1:0]       grant_count,

  output logic                        lookup_valid,
  output logic [COPIES-1:0][2:0][INDEX_BITS-1:0] lookup_index,
  input  logic                        lookup_advance
);

  // RUNS_IN_FLIGHT runs of up to 256 triangles, 8,192 in all, can be granted ahead of the index port
  localparam int REMAIN_BITS = GRANT_BITS + $clog2(RUNS_IN_FLIGHT) + 1;

  logic                        grant_pending;
  logic [REMAIN_BITS-1:0]      grant_size;
  logic [REMAIN_BITS-1:0]      remain;
  logic [REMAIN_BITS-1:0]      remain_next;
  logic                        took;
  logic                        left_one;
  logic                        left_two;
  logic                        grant_several;
  logic                        kept_open;
  logic                        taken_open;
  logic                        take;
  logic                        skid_valid;
  logic [3*INDEX_BITS-1:0]     skid_index;
  logic                        lookup_load;
  logic                        skid_valid_next;
  logic                        skid_clk;

  assign take = eng_idx_valid & eng_idx_ready;

  // grant register, then the remaining grant
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_pending <= 1'b0;
    end else begin
      grant_pending <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_size <= REMAIN_BITS'(grant_count) + 1'b1;
    grant_several <= grant_count != '0;
  end

  // eng_idx_valid comes late, so a take is registered before it counts down the remaining grant, and it
  // only selects which of two tests of the next count sets ready
  always_ff @(posedge clk) begin
    if (reset) begin
      took <= 1'b0;
    end else begin
      took <= take;
    end
  end

  assign remain_next = (grant_pending ? remain + grant_size : remain) - REMAIN_BITS'(took);

  // the tests of the next count against zero and one are made from the old count, not from the sum
  assign left_one = took ? (remain >= REMAIN_BITS'(2)) : (remain != '0);
  assign left_two = took ? (remain >= REMAIN_BITS'(3)) : (remain >= REMAIN_BITS'(2));
  assign kept_open = grant_pending | left_one;
  assign taken_open = left_two | (grant_pending & (left_one | grant_several));

  always_ff @(posedge clk) begin
    if (reset) begin
      remain <= '0;
    end else begin
      remain <= remain_next;
    end
  end

  // lookup register, with a skid entry behind it so that ready can come from a flop
  assign lookup_load = ~lookup_valid | lookup_advance;
  assign skid_valid_next = ~lookup_load & (skid_valid | take);

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      skid_valid <= 1'b0;
      eng_idx_ready <= 1'b0;
    end else begin
      if (lookup_load) begin
        lookup_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      if (take) begin
        eng_idx_ready <= lookup_load & taken_open;
      end else begin
        eng_idx_ready <= ~skid_valid_next & kept_open;
      end
    end
  end

  // The lookup register is held in several copies, each serving a group of CAM entries, to keep the fanout
  // of the match path low. Each copy has a clock gate, so that the late load enable drives no muxes.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic                    copy_clk;
    logic [3*INDEX_BITS-1:0] index;

    vc_clock_gate u_gate (
      .clk       (clk),
      .enable    (lookup_load),
      .scan_en   (scan_en),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      index <= skid_valid ? skid_index : eng_idx_data;
    end

    assign lookup_index[i] = index;
  end

  vc_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (take & ~lookup_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_index <= eng_idx_data;
  end

endmodule
