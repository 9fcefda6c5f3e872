module vc_token_queue
  import vc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   tok_valid,
  output logic                   tok_ready,
  input  logic [TOKEN_BITS-1:0]  tok_data,
  input  logic [ENGINES-1:0]     enabled,
  input  logic [ENGINES-1:0]     busy,
  input  logic [ENGINES-1:0]     accept,
  input  logic [ENGINES-1:0]     hold,
  input  logic [ENGINES-1:0]     run_full,
  input  logic [ENGINES-1:0]     slice_rst_n,
  output logic                   run_push,
  output logic [ENGINE_BITS-1:0] run_engine,
  output logic [GRANT_BITS-1:0]  run_count,
  output logic [ENGINES-1:0]     grant_valid,
  output logic [GRANT_BITS-1:0]  grant_count,
  output logic                   enable_write,
  output logic [ENGINES-1:0]     enable_data,
  output logic                   error_clear,
  output logic                   error
);

  localparam int DEPTH = 128;
  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int HELD_BITS = ADDR_BITS + 1;
  localparam int PREFETCH = 3;

  // decoded token fields
  typedef struct packed {
    logic [3:0]             opcode;
    logic [7:0]             address;
    logic [ENGINE_BITS-1:0] engine;
    logic [GRANT_BITS-1:0]  count;
  } fields_t;

  logic                  in_valid;
  logic [TOKEN_BITS-1:0] in_data;
  logic [HELD_BITS-1:0]  held_count;
  logic                  taken;
  logic                  ready_next;
  logic [ADDR_BITS:0]    write_ptr;
  logic [ADDR_BITS:0]    read_ptr;
  logic                  read;
  logic                  landing;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOKEN_BITS-1:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  fields_t               landed;
  fields_t               prefetch [PREFETCH];
  fields_t               prefetch_next [PREFETCH];
  logic [1:0]            prefetch_count;
  fields_t               head;
  logic                  head_valid;
  logic                  pop;
  logic                  is_order;
  logic                  is_config;
  logic                  is_enable;
  logic                  is_clear;
  logic                  order_go;
  logic                  order_wait;
  logic                  enable_wait;
  logic                  undefined;

  // port register and occupancy
  assign taken = tok_valid && tok_ready;
  assign ready_next = held_count < HELD_BITS'(DEPTH - 1) || pop
                   || (held_count == HELD_BITS'(DEPTH - 1) && !taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      held_count <= '0;
      tok_ready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      if (taken && !pop)
        held_count <= held_count + 1'b1;
      else if (pop && !taken)
        held_count <= held_count - 1'b1;
      tok_ready <= ready_next;
      in_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= tok_data;
  end

  // queue
  assign read = (write_ptr != read_ptr) && (prefetch_count + 2'(landing) < 2'(PREFETCH));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      landing <= 1'b0;
    end else begin
      write_ptr <= write_ptr + (ADDR_BITS+1)'(in_valid);
      read_ptr <= read_ptr + (ADDR_BITS+1)'(read);
      landing <= read;
    end
  end

  vc_rf_128x64 u_queue (
    .clk        (clk),
    .read       (read),
    .read_addr  (read_ptr[ADDR_BITS-1:0]),
    .read_data  (read_data),
    .write      (in_valid),
    .write_addr (write_ptr[ADDR_BITS-1:0]),
    .write_data (in_data)
  );

  // Each read lands in the prefetch in the cycle after it, because the
  // macro does not hold its output.
  assign landed = {read_data[63:60], read_data[47:40], read_data[9:0]};

  always_comb begin
    for (int i = 0; i < PREFETCH; i++)
      prefetch_next[i] = (pop && i < PREFETCH - 1) ? prefetch[i+1] : prefetch[i];
    if (landing)
      prefetch_next[prefetch_count - 2'(pop)] = landed;
  end

  always_ff @(posedge clk) begin
    if (reset)
      prefetch_count <= '0;
    else
      prefetch_count <= prefetch_count + 2'(landing) - 2'(pop);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PREFETCH; i++)
      prefetch[i] <= prefetch_next[i];
  end

  // decoder
  assign head = prefetch[0];
  assign head_valid = prefetch_count != '0;
  assign is_order = head.opcode == OP_ORDER;
  assign is_config = head.opcode == OP_CONFIG;
  assign is_enable = is_config && head.address == REG_ENGINE_ENABLE;
  assign is_clear = is_config && head.address == REG_ERROR_CLEAR;
  assign order_go = is_order && accept[head.engine] && !run_full[head.engine];
  assign order_wait = is_order && (hold[head.engine] || (accept[head.engine] && run_full[head.engine]));
  assign enable_wait = is_enable && ((head.count[ENGINES-1:0] ^ enabled) & busy) != '0;
  assign undefined = !is_order && !is_enable && !is_clear;
  assign pop = head_valid && !order_wait && !enable_wait;

  assign run_push = pop && order_go;
  assign run_engine = head.engine;
  assign run_count = head.count;
  assign enable_write = pop && is_enable;
  // The enable bits are data bits 3 to 0, which the count field also holds.
  assign enable_data = head.count[ENGINES-1:0];
  assign error_clear = pop && is_clear;
  assign error = pop && (undefined || (is_order && !order_go));

  // grants
  for (genvar k = 0; k < ENGINES; k++) begin : g_grant
    always_ff @(posedge clk) begin
      if (reset || !slice_rst_n[k])
        grant_valid[k] <= 1'b0;
      else
        grant_valid[k] <= run_push && head.engine == ENGINE_BITS'(k);
    end
  end

  always_ff @(posedge clk) begin
    grant_count <= head.count;
  end

  // prefetch never overflows
  always_ff @(posedge clk) begin
    if (!reset)
      assert (!(landing && prefetch_count == 2'(PREFETCH)));
  end

endmodule
