module vc_index_in
  import vc_pkg::*;
#(
  parameter int COPIES = 4
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        eng_idx_valid,
  output logic                        eng_idx_ready,
  input  logic [3*INDEX_BITS-1:0]     eng_idx_data,

  input  logic                        grant_valid,
  input  logic [GRANT_BITS-1:0]       grant_count,

  output logic                        lookup_valid,
  output logic [COPIES-1:0][2:0][INDEX_BITS-1:0] lookup_index,
  input  logic                        lookup_advance
);

  // eight runs of up to 256 triangles can be granted ahead of the index port
  localparam int REMAIN_BITS = GRANT_BITS + 4;

  logic                        grant_pending;
  logic [REMAIN_BITS-1:0]      grant_size;
  logic [REMAIN_BITS-1:0]      remain;
  logic [REMAIN_BITS-1:0]      remain_next;
  logic                        take;
  logic                        skid_valid;
  logic [3*INDEX_BITS-1:0]     skid_index;
  logic                        lookup_load;
  logic                        skid_valid_next;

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
  end

  always_comb begin
    remain_next = remain - REMAIN_BITS'(take);
    if (grant_pending) begin
      remain_next = remain_next + grant_size;
    end
  end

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
      eng_idx_ready <= ~skid_valid_next & (remain_next != '0);
    end
  end

  // the lookup register is held in several copies, each serving a part of the CAM, to keep the fanout of the
  // match path low
  always_ff @(posedge clk) begin
    if (lookup_load) begin
      for (int i = 0; i < COPIES; i++) begin
        lookup_index[i] <= skid_valid ? skid_index : eng_idx_data;
      end
    end
    if (take & ~lookup_load) begin
      skid_index <= eng_idx_data;
    end
  end

endmodule
