// own generator, so that a run repeats from its plusargs on every simulator
class vc_random;

  bit [63:0] state;

  function new(bit [63:0] seed);
    state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
    if (state == 0)
      state = 1;
  endfunction

  function bit [63:0] next();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function int range(int low, int high);
    bit [63:0] value;
    if (high <= low)
      return low;
    value = next();
    return low + int'(value % 64'(high - low + 1));
  endfunction

  function bit chance(int percent);
    if (percent <= 0)
      return 0;
    return range(0, 99) < percent;
  endfunction

  function bit [31:0] word();
    bit [63:0] value = next();
    return value[31:0];
  endfunction

endclass
