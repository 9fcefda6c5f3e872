module vc_engine_state
  import vc_pkg::*;
#(
  parameter bit SWITCHED = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic write_enable,
  input  logic write_bit,
  input  logic drain_done,
  output logic enabled,
  output logic busy,
  output logic accept,
  output logic hold,
  output logic serve,
  output logic drained,
  output logic clamp,
  output logic slice_rst_n
);

  // the clamp opens this many cycles after the slice reset is released
  localparam int CLAMP_OPEN_DELAY = 4;
  localparam int RELEASE_COUNT = SLICE_RESET_CYCLES - 1;
  localparam int OPEN_COUNT = SLICE_RESET_CYCLES + CLAMP_OPEN_DELAY - 1;

  typedef enum logic [2:0] {
    ENABLED,
    DRAINING,
    CLAMPING,
    RESETTING,
    DRAINED,
    ENABLING
  } state_t;

  state_t state;
  state_t state_next;
  logic   power_up_done;

  // sequencing
  always_comb begin
    state_next = state;
    unique case (state)
      ENABLED:   if (write_enable && !write_bit) state_next = DRAINING;
      DRAINING:  if (drain_done) state_next = SWITCHED ? CLAMPING : DRAINED;
      CLAMPING:  state_next = RESETTING;
      RESETTING: state_next = DRAINED;
      DRAINED:   if (write_enable && write_bit) state_next = SWITCHED ? ENABLING : ENABLED;
      ENABLING:  if (power_up_done) state_next = ENABLED;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SWITCHED ? DRAINED : ENABLED;
      drained <= SWITCHED;
    end else begin
      state <= state_next;
      drained <= (state_next == DRAINED) || (state_next == ENABLING);
    end
  end

  // decoded state
  assign enabled = (state == ENABLED) || (state == ENABLING);
  assign busy = (state != ENABLED) && (state != DRAINED);
  assign accept = state == ENABLED;
  assign hold = state == ENABLING;
  assign serve = (state == ENABLED) || (state == DRAINING);

  if (SWITCHED) begin : g_switched
    logic [5:0] power_up_count;
    logic       slice_reset_next;

    // cycles since the enable packet was decoded
    always_ff @(posedge clk) begin
      if (reset || state != ENABLING)
        power_up_count <= 6'd1;
      else
        power_up_count <= power_up_count + 6'd1;
    end

    assign power_up_done = power_up_count == 6'(OPEN_COUNT);
    assign slice_reset_next = (state_next == RESETTING) || (state_next == DRAINED)
                           || (state_next == ENABLING && power_up_count < 6'(RELEASE_COUNT));

    always_ff @(posedge clk) begin
      if (reset) begin
        clamp <= 1'b1;
        slice_rst_n <= 1'b0;
      end else begin
        clamp <= (state_next != ENABLED) && (state_next != DRAINING);
        slice_rst_n <= !slice_reset_next;
      end
    end
  end else begin : g_always_on
    assign power_up_done = 1'b0;
    assign clamp = 1'b0;

    always_ff @(posedge clk) begin
      slice_rst_n <= !reset;
    end
  end

endmodule
