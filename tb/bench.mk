# verilator builds the bench once, and each run gets its plusargs with the
# clock period last, as sign-off runs them
include tools/sim.mk

BUILD ?= build
BENCH_DIR := $(BUILD)/tb
BENCH_RTL = rtl/vc_pkg.sv $(filter-out rtl/vc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = $(sort $(wildcard sim/*.v))
BENCH_SOURCES = $(BENCH_RTL) $(BENCH_MODELS) -f tb/bench.f
BENCH_RUNS := test=workload test=latency test=peak test=stalls,seed=1 test=stalls,seed=2 test=order test=errors \
  test=config test=resets test=power test=reuse test=slots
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

# slices 2 and 3 powered down and up under the sustained workload, each alone
# and both together, with their outputs forced unknown while off;
# POWER_X_DESIGN may name a netlist and its cell models
POWER_X_DESIGN ?= $(BENCH_RTL) $(BENCH_MODELS)
power-x:
	tb/run_bench.sh $(BENCH_DIR)/power_x test=power_x -- \
	  $(call simulate,$(POWER_X_DESIGN) -f tb/bench.f tb/power_x_tb.sv --top power_x_tb)

# Gate level: the four-state and power-cycling benches on the final netlists,
# the top's with four instances of the slice's. The kit's cell models come in
# RVT alone, so the run-time copy adds each module again for LVT and SLVT. The
# copy also drops the edge-sensitive ifnone paths, which -nospecify ignores,
# because the simulator's summary of their warnings would follow BENCH PASS.
GATE_DIR := $(BUILD)/gate_level
GATE_SLICE_NETLIST ?= $(BUILD)/vcache_slice/final.v
GATE_TOP_NETLIST ?= $(BUILD)/vcache/final.v
GATE_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
GATE_SOURCES = -nospecify $(GATE_DIR)/cells.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v \
  sim/fakeregfile_64x64.v $(GATE_SLICE_NETLIST)
GATE_FIGURES := 'triangles a cycle\|registers unknown\|^checked\|cycles after the release\|BENCH FAIL'
POWER_X_FIGURES := 'enable packet at\|triangles a cycle\|came with\|after its power-down\|^checked\|BENCH FAIL'

.PHONY: four-state-netlist power-x-netlist four-state-netlist-broken power-x-netlist-broken gate-netlists

# The netlists are read as they stand and never rebuilt from here, since
# their rules rerun the layout flow.
gate-netlists:
	@for netlist in $(GATE_SLICE_NETLIST) $(GATE_TOP_NETLIST); do \
	  test -s $$netlist || { echo "no netlist at $$netlist"; exit 1; }; done

$(GATE_DIR)/cells.v: $(GATE_CELL_MODELS)
	@test -n "$(GATE_CELL_MODELS)" || { echo "no ASAP7 cell models under FLOW_HOME"; exit 1; }
	@mkdir -p $(GATE_DIR)
	cat $(GATE_CELL_MODELS) > $@.all
	for vt in L SL; do \
	  awk '/^module/ {keep = 1} keep {print} /^endmodule/ {keep = 0}' $(GATE_CELL_MODELS) | \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" >> $@.all; \
	done
	sed -E '/^\s*ifnone \((pos|neg)edge /d' $@.all > $@
	rm $@.all

# test=resets from unknown flops; the bench judges valid, ready, tok_drained
# and tok_error in every cycle from eight cycles into each reset on
four-state-netlist: $(GATE_DIR)/cells.v gate-netlists
	tb/run_bench.sh $(GATE_DIR)/four_state test=resets -- \
	  $(call simulate,$(GATE_SOURCES) $(GATE_TOP_NETLIST) -f tb/bench.f tb/vcache_tb.sv --top vcache_tb)
	@grep -h $(GATE_FIGURES) $(GATE_DIR)/four_state/test_resets.log

# The power-cycling bench with a second top generated from both netlists: a
# switched slice loses every register, clock gate and macro word while off,
# and what its outputs reach on the always-on side is checked for unknowns in
# every cycle in which it is clamped. A cycle of unknown state costs about ten
# of a running slice, so the bench keeps each slice off for a few hundred
# cycles.
power-x-netlist: $(GATE_DIR)/cells.v gate-netlists
	@mkdir -p $(GATE_DIR)/power_x
	python3 tb/power_x_netlist.py $(GATE_SLICE_NETLIST) $(GATE_TOP_NETLIST) $(GATE_DIR)/power_x/power_x_netlist.sv
	tb/run_bench.sh $(GATE_DIR)/power_x test=power_x -- \
	  $(call simulate,$(GATE_SOURCES) $(GATE_TOP_NETLIST) -f tb/bench.f tb/power_x_tb.sv \
	  $(GATE_DIR)/power_x/power_x_netlist.sv --top power_x_tb --top power_x_netlist)
	@grep -h $(POWER_X_FIGURES) $(GATE_DIR)/power_x/test_power_x.log

# Each bench once more on a copy of the top with one fault, where it must fail
# with the message of its check. The register behind tri_valid loses its
# clock, and the clamp on attr_rsp_valid of slice 2 is held open.
GATE_BROKEN := $(GATE_DIR)/broken

four-state-netlist-broken: $(GATE_DIR)/cells.v gate-netlists
	@mkdir -p $(GATE_BROKEN)
	python3 tests/cases/gate_level_faults.py $(GATE_TOP_NETLIST) $(GATE_BROKEN)/vcache_stopped.v --stop-register tri_valid
	if tb/run_bench.sh $(GATE_BROKEN)/four_state test=resets -- \
	  $(call simulate,$(GATE_SOURCES) $(GATE_BROKEN)/vcache_stopped.v -f tb/bench.f tb/vcache_tb.sv --top vcache_tb); \
	  then echo "the four-state bench passed a top whose tri_valid register has no clock"; exit 1; fi
	grep -m 1 'unknown control output' $(GATE_BROKEN)/four_state/test_resets.log

power-x-netlist-broken: $(GATE_DIR)/cells.v gate-netlists
	@mkdir -p $(GATE_BROKEN)/power_x
	python3 tests/cases/gate_level_faults.py $(GATE_TOP_NETLIST) $(GATE_BROKEN)/vcache_open_clamp.v \
	  --open-clamp u_slice2 attr_rsp_valid 'u_state\.clamp'
	python3 tb/power_x_netlist.py $(GATE_SLICE_NETLIST) $(GATE_BROKEN)/vcache_open_clamp.v \
	  $(GATE_BROKEN)/power_x/power_x_netlist.sv
	if tb/run_bench.sh $(GATE_BROKEN)/power_x test=power_x -- \
	  $(call simulate,$(GATE_SOURCES) $(GATE_BROKEN)/vcache_open_clamp.v -f tb/bench.f tb/power_x_tb.sv \
	  $(GATE_BROKEN)/power_x/power_x_netlist.sv --top power_x_tb --top power_x_netlist); \
	  then echo "the power-cycling bench passed a top with an open clamp"; exit 1; fi
	grep -m 1 'an unknown from slice 2 passed its clamps' $(GATE_BROKEN)/power_x/test_power_x.log
