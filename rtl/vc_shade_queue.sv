module vc_shade_queue
  import vc_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic [2:0]                  push,
  input  logic [2:0]                  offer,
  input  logic [2:0][INDEX_BITS-1:0]  push_index,
  input  logic [2:0][SLOT_BITS-1:0]   push_slot,
  output logic [2:0]                  room,

  output logic                        eng_req_valid,
  input  logic                        eng_req_ready,
  output logic [INDEX_BITS-1:0]       eng_req_index,
  output logic [SLOT_BITS-1:0]        eng_req_slot
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][INDEX_BITS-1:0]   entry_index;
  logic [DEPTH-1:0][SLOT_BITS-1:0]    entry_slot;
  logic [POINTER_BITS-1:0]            write_pointer;
  logic [POINTER_BITS-1:0]            read_pointer;
  logic [POINTER_BITS:0]              count;
  logic [1:0]                         push_count;
  logic                               output_load;
  logic                               pop;

  // pushes come as a thermometer, up to three a cycle
  assign push_count = 2'(push[0]) + 2'(push[1]) + 2'(push[2]);

  assign room[0] = count <= (POINTER_BITS+1)'(DEPTH - 1);
  assign room[1] = count <= (POINTER_BITS+1)'(DEPTH - 2);
  assign room[2] = count <= (POINTER_BITS+1)'(DEPTH - 3);

  assign output_load = ~eng_req_valid | eng_req_ready;
  assign pop = output_load & (count != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_count);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count + (POINTER_BITS+1)'(push_count) - (POINTER_BITS+1)'(pop);
    end
  end

  // free entries are written with the offered requests before the push is known, to keep it off the enables
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (offer[k] & room[k]) begin
        entry_index[write_pointer + POINTER_BITS'(k)] <= push_index[k];
        entry_slot[write_pointer + POINTER_BITS'(k)] <= push_slot[k];
      end
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (reset) begin
      eng_req_valid <= 1'b0;
      eng_req_index <= '0;
      eng_req_slot <= '0;
    end else if (output_load) begin
      eng_req_valid <= count != '0;
      if (pop) begin
        eng_req_index <= entry_index[read_pointer];
        eng_req_slot <= entry_slot[read_pointer];
      end
    end
  end

endmodule
