module vc_shade_queue
  import vc_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        fire,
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
  logic [1:0]                         offer_count;
  logic [POINTER_BITS-1:0]            write_grown;
  logic [POINTER_BITS:0]              count_kept;
  logic [POINTER_BITS:0]              count_grown;
  logic                               output_load;
  logic                               pop;
  logic                               request_clk;

  // The pushes are the offered requests, a thermometer of up to three, taken when stage 3 fires. The fire
  // comes late, so it only selects between pointers and counts worked out from the offer.
  assign offer_count = 2'(offer[0]) + 2'(offer[1]) + 2'(offer[2]);

  assign room[0] = count <= (POINTER_BITS+1)'(DEPTH - 1);
  assign room[1] = count <= (POINTER_BITS+1)'(DEPTH - 2);
  assign room[2] = count <= (POINTER_BITS+1)'(DEPTH - 3);

  assign output_load = ~eng_req_valid | eng_req_ready;
  assign pop = output_load & (count != '0);

  assign write_grown = write_pointer + POINTER_BITS'(offer_count);
  assign count_kept = count - (POINTER_BITS+1)'(pop);
  assign count_grown = count_kept + (POINTER_BITS+1)'(offer_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (fire) begin
        write_pointer <= write_grown;
        count <= count_grown;
      end else begin
        count <= count_kept;
      end
      read_pointer <= read_pointer + POINTER_BITS'(pop);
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

  // request register, behind a clock gate so that eng_req_ready, which comes late, drives no muxes
  always_ff @(posedge clk) begin
    if (reset) begin
      eng_req_valid <= 1'b0;
    end else if (output_load) begin
      eng_req_valid <= count != '0;
    end
  end

  vc_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (pop | reset),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (reset) begin
      eng_req_index <= '0;
      eng_req_slot <= '0;
    end else begin
      eng_req_index <= entry_index[read_pointer];
      eng_req_slot <= entry_slot[read_pointer];
    end
  end

endmodule
