module vc_read_path
  import vc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          attr_req_valid,
  input  logic [SLOT_BITS-1:0]          attr_req_slot,
  input  logic [RSP_TAG_BITS-1:0]       attr_req_tag,

  output logic                          attr_rsp_valid,
  output logic [RSP_TAG_BITS-1:0]       attr_rsp_tag,
  output logic [ATTR_BITS-1:0]          attr_rsp_data,

  input  logic                          attr_force,
  output logic                          attr_read,
  input  logic                          attr_write,
  input  logic [SLOT_BITS-1:0]          attr_slot,
  input  logic [ATTR_BITS-1:0]          write_attr
);

  localparam int DEPTH = RSP_ENTRIES;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int MACROS = ATTR_BITS / POSITION_BITS;

  logic [DEPTH-1:0][SLOT_BITS-1:0]      entry_slot;
  logic [DEPTH-1:0][RSP_TAG_BITS-1:0]   entry_tag;
  logic [DEPTH-1:0]                     write_pointer;
  logic [DEPTH-1:0]                     read_pointer;
  logic [COUNT_BITS-1:0]                count;
  logic [SLOT_BITS-1:0]                 read_slot;
  logic [RSP_TAG_BITS-1:0]              head_tag;
  logic                                 read_valid;
  logic [RSP_TAG_BITS-1:0]              read_tag;
  logic [ATTR_BITS-1:0]                 read_data;
  logic                                 data_clk;

  // request queue with one-hot pointers
  assign attr_read = (count != '0) & ~attr_force;

  always_comb begin
    read_slot = '0;
    head_tag = '0;
    for (int j = 0; j < DEPTH; j++) begin
      read_slot = read_slot | ({SLOT_BITS{read_pointer[j]}} & entry_slot[j]);
      head_tag = head_tag | ({RSP_TAG_BITS{read_pointer[j]}} & entry_tag[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      if (attr_req_valid) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (attr_read) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(attr_req_valid) - COUNT_BITS'(attr_read);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (attr_req_valid & write_pointer[j]) begin
        entry_slot[j] <= attr_req_slot;
        entry_tag[j] <= attr_req_tag;
      end
    end
  end

  // attribute macros
  for (genvar m = 0; m < MACROS; m++) begin : g_attr
    vc_sram_256x128 u_attr (
      .clk        (clk),
      .read       (attr_read),
      .write      (attr_write),
      .addr       (attr_read ? read_slot : attr_slot),
      .write_data (write_attr[POSITION_BITS*m +: POSITION_BITS]),
      .read_data  (read_data[POSITION_BITS*m +: POSITION_BITS])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= attr_read;
    end
  end

  always_ff @(posedge clk) begin
    if (attr_read) begin
      read_tag <= head_tag;
    end
  end

  // beat register, loaded in the cycle after the read
  vc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset) begin
      attr_rsp_tag <= '0;
      attr_rsp_data <= '0;
    end else begin
      attr_rsp_tag <= read_tag;
      attr_rsp_data <= read_data;
    end
  end

  // the top keeps at most ten reads out
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (count + COUNT_BITS'(attr_req_valid) - COUNT_BITS'(attr_read) <= COUNT_BITS'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      attr_rsp_valid <= 1'b0;
    end else begin
      attr_rsp_valid <= read_valid;
    end
  end

endmodule
