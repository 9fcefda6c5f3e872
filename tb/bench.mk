# verilator builds the bench once, and each run gets its plusargs with the
# clock period last, as sign-off runs them
include tools/sim.mk

BUILD ?= build
BENCH_DIR := $(BUILD)/tb
BENCH_RTL = rtl/vc_pkg.sv $(filter-out rtl/vc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = $(sort $(wildcard sim/*.v))
BENCH_SOURCES = $(BENCH_RTL) $(BENCH_MODELS) -f tb/bench.f
BENCH_RUNS := test=workload test=peak test=stalls,seed=1 test=stalls,seed=2 test=order test=errors \
  test=config test=resets test=power test=reuse
BENCH_BINARY := $(BENCH_DIR)/verilator/vcache_tb

.PHONY: bench bench-build bench-cam32 bench-sim four-state power-x

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(wildcard tb/*.sv tb/*.svh) tb/bench.f
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module vcache_tb \
	  -Mdir $(BENCH_DIR)/verilator -o vcache_tb $(BENCH_SOURCES) tb/vcache_tb.sv

bench-build: $(BENCH_BINARY)

bench: $(BENCH_BINARY)
	tb/run_bench.sh $(BENCH_DIR)/logs $(BENCH_RUNS) -- $(BENCH_BINARY)

# the slice at CAM_ENTRIES = 32, which the sign-off bench cannot set because it
# overrides no parameter. The copy of the slice differs only in the default,
# and the bench takes its CAM size from that copy as it does from the slice.
CAM32_DIR := $(BENCH_DIR)/cam32
CAM32_SLICE := $(CAM32_DIR)/vcache_slice.sv
CAM32_BINARY := $(CAM32_DIR)/verilator/vcache_tb

$(CAM32_SLICE): rtl/vcache_slice.sv
	mkdir -p $(CAM32_DIR)/verilator
	sed -E 's/(parameter int CAM_ENTRIES = )[0-9]+/\132/' $< > $@
	grep -q 'parameter int CAM_ENTRIES = 32' $@

$(CAM32_BINARY): $(CAM32_SLICE) $(BENCH_RTL) $(BENCH_MODELS) $(wildcard tb/*.sv tb/*.svh) tb/bench.f
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module vcache_tb \
	  -Mdir $(CAM32_DIR)/verilator -o vcache_tb $(filter-out rtl/vcache_slice.sv,$(BENCH_RTL)) $(CAM32_SLICE) \
	  $(BENCH_MODELS) -f tb/bench.f tb/vcache_tb.sv

bench-cam32: $(CAM32_BINARY)
	tb/run_bench.sh $(CAM32_DIR)/logs test=order test=reuse -- $(CAM32_BINARY) +slice_source=$(CAM32_SLICE)

# the same runs in four states
bench-sim:
	tb/run_bench.sh $(BENCH_DIR)/sim $(BENCH_RUNS) -- \
	  $(call simulate,$(BENCH_SOURCES) tb/vcache_tb.sv --top vcache_tb)

# from unknown flops, no valid, ready, tok_drained or tok_error may be unknown
# once reset has acted, which the bench checks in every cycle
four-state:
	tb/run_bench.sh $(BENCH_DIR)/four_state test=resets -- \
	  $(call simulate,$(BENCH_SOURCES) tb/vcache_tb.sv --top vcache_tb)

# slices 2 and 3 powered down and up under traffic with their outputs forced
# unknown while off; POWER_X_DESIGN may name a netlist and its cell models
POWER_X_DESIGN ?= $(BENCH_RTL) $(BENCH_MODELS)
power-x:
	tb/run_bench.sh $(BENCH_DIR)/power_x test=power_x -- \
	  $(call simulate,$(POWER_X_DESIGN) -f tb/bench.f tb/power_x_tb.sv --top power_x_tb)
