SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
FLOW_THREADS ?= 4
STAGE_TIMEOUT ?= 7200
STAMP := python3 scripts/stamp.py

.DEFAULT_GOAL := all
include tools/tools.mk
include tools/equivalence.mk
include tools/mutant_proofs.mk

# fragments of the testbench, the models and the top's layout
-include tb/bench.mk
-include verif/murphi/model.mk
-include flow/top/top.mk
-include flow/flat.mk
-include flow/handoff.mk
-include .ci/checks.mk

.PHONY: all ci slice slice-synth slice-floorplan slice-scan slice-pdn slice-place slice-picture \
  slice-cts slice-grt slice-route slice-final slice-gds slice-views slice-scan-flush slice-count top-synth top-count views pictures tools-check FORCE
all: slice-views top-synth

# run-time SRAM views without the placeholder internal power
VIEWS := $(BUILD)/flow/views
MACROS := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
KIT_VIEWS := $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
VIEW_FILES := $(foreach macro,$(MACROS),$(VIEWS)/$(macro).lib)

$(VIEWS)/views.stamp: FORCE
	@$(STAMP) $@ scripts/macro_views.py $(KIT_VIEWS)

$(VIEW_FILES) &: $(VIEWS)/views.stamp
	python3 scripts/macro_views.py --out $(VIEWS) $(KIT_VIEWS)

views: $(VIEW_FILES)

# Run one stage: $(1) level folder, $(2) stage, $(3) command. The log goes to
# logs/STAGE.log and the wall time to logs/STAGE.time; a failure, a crash or a
# time-out shows the end of the log and stops make. A lock on the level keeps
# two make runs in one build folder from writing a database at once.
define run_stage
	@mkdir -p $(1)/logs
	@echo "$(notdir $(1)) $(2): running"
	@start=$$(date +%s); \
	if ! flock $(1)/.lock timeout $(STAGE_TIMEOUT) $(3) > $(1)/logs/$(2).log 2>&1; then \
	  tail -n 40 $(1)/logs/$(2).log; echo "$(notdir $(1)) $(2): failed, see $(1)/logs/$(2).log"; exit 1; \
	fi; \
	echo "$$(( $$(date +%s) - start ))" > $(1)/logs/$(2).time; \
	echo "$(notdir $(1)) $(2): done in $$(cat $(1)/logs/$(2).time) s"
endef

design_files = $(shell python3 scripts/design_files.py $(1) 2>/dev/null)
FLOW_COMMON := flow/common/platform.tcl flow/common/load.tcl flow/common/summary.tcl

# slice
SLICE := $(BUILD)/vcache_slice
SLICE_RTL ?= $(call design_files,designs/vcache_slice.json)
SLICE_SDC ?= constraints/vcache_slice/flow.sdc
SLICE_SDC_FILES := $(wildcard constraints/vcache_slice/*.sdc)
SLICE_ENV = env FLOW_LEVEL=vcache_slice FLOW_OUT=$(SLICE) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_SDC="$(SLICE_SDC)" FLOW_NETLIST=$(SLICE)/synth.v MACRO_VIEW_DIR=$(VIEWS) FLOW_TOP_LAYER=M6

$(SLICE)/synth.stamp: $(VIEW_FILES) FORCE
	@test -n "$(SLICE_RTL)" || { echo "slice RTL list is empty: designs/vcache_slice.json is missing or names no files"; exit 1; }
	@$(STAMP) $@ --text "$(SYNTH_VERSION) threads=$(FLOW_THREADS)" \
	  tools/synth.tcl flow/common/platform.tcl $(SLICE_RTL) $(SLICE_SDC) $(SLICE_SDC_FILES) $(VIEW_FILES)

$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(call run_stage,$(SLICE),synth,env MACRO_VIEW_DIR=$(VIEWS) $(call synthesize, \
	  top vcache_slice out $(SLICE) threads $(FLOW_THREADS) rtl "$(SLICE_RTL)" sdc "$(SLICE_SDC)"))

$(SLICE)/floorplan.stamp: $(SLICE)/synth.v FORCE
	@$(STAMP) $@ --text "$(LAYOUT_VERSION) threads=$(FLOW_THREADS)" $(SLICE)/synth.stamp \
	  flow/slice/floorplan.tcl flow/slice/settings/grid.tcl $(FLOW_COMMON) $(SLICE_SDC) $(SLICE_SDC_FILES)

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp
	$(call run_stage,$(SLICE),floorplan,$(SLICE_ENV) $(call layout,flow/slice/floorplan.tcl))

$(SLICE)/scan.stamp: $(SLICE)/floorplan.odb FORCE
	@$(STAMP) $@ $(SLICE)/floorplan.stamp flow/slice/scan.tcl flow/common/scan_swap.tcl

$(SLICE)/scan.odb: $(SLICE)/scan.stamp
	$(call run_stage,$(SLICE),scan,$(SLICE_ENV) $(call layout,flow/slice/scan.tcl))

$(SLICE)/pdn.stamp: $(SLICE)/scan.odb FORCE
	@$(STAMP) $@ $(SLICE)/scan.stamp flow/slice/pdn.tcl flow/slice/settings/grid.tcl flow/slice/pins.tcl

$(SLICE)/pdn.odb: $(SLICE)/pdn.stamp
	$(call run_stage,$(SLICE),pdn,$(SLICE_ENV) $(call layout,flow/slice/pdn.tcl))

$(SLICE)/place.stamp: $(SLICE)/pdn.odb FORCE
	@$(STAMP) $@ $(SLICE)/pdn.stamp flow/slice/place.tcl flow/slice/pins.tcl flow/common/scan_stitch.tcl

$(SLICE)/place.odb $(SLICE)/place.def $(SLICE)/place.v &: $(SLICE)/place.stamp
	$(call run_stage,$(SLICE),place,$(SLICE_ENV) $(call layout,flow/slice/place.tcl))

$(SLICE)/cts.stamp: $(SLICE)/place.odb FORCE
	@$(STAMP) $@ $(SLICE)/place.stamp flow/slice/cts.tcl flow/slice/scan_reorder.tcl flow/common/rail_stacks.tcl

$(SLICE)/cts.odb $(SLICE)/cts.def &: $(SLICE)/cts.stamp
	$(call run_stage,$(SLICE),cts,$(SLICE_ENV) $(call layout,flow/slice/cts.tcl))

# routing: global route with repair, detailed route on its own thread count,
# then fill and the final database, DEF and netlist for sign-off
ROUTE_THREADS := 8

$(SLICE)/grt.stamp: $(SLICE)/cts.odb FORCE
	@$(STAMP) $@ $(SLICE)/cts.stamp flow/slice/global_route.tcl flow/slice/congestion_map.py

$(SLICE)/grt.odb: $(SLICE)/grt.stamp
	$(call run_stage,$(SLICE),grt,$(SLICE_ENV) $(call layout,flow/slice/global_route.tcl))

$(SLICE)/route.stamp: $(SLICE)/grt.odb FORCE
	@$(STAMP) $@ --text "threads=$(ROUTE_THREADS)" $(SLICE)/grt.stamp flow/common/route.tcl

$(SLICE)/route.odb: $(SLICE)/route.stamp
	$(call run_stage,$(SLICE),route,$(SLICE_ENV) FLOW_THREADS=$(ROUTE_THREADS) \
	  $(let FLOW_THREADS,$(ROUTE_THREADS),$(call layout,flow/common/route.tcl)))

$(SLICE)/final.stamp: $(SLICE)/route.odb FORCE
	@$(STAMP) $@ $(SLICE)/route.stamp flow/common/final.tcl

$(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef &: $(SLICE)/final.stamp
	$(call run_stage,$(SLICE),final,$(SLICE_ENV) $(call layout,flow/common/final.tcl))

# GDS: the DEF streamed by KLayout with the platform's layer map and the
# standard-cell layouts; the SRAM abstracts have no layout and stay empty
PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM)/lef/fakeram_256x128.lef
SLICE_GDS_LIBRARIES := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_VERSION := $(shell klayout -v 2>&1)

$(SLICE)/gds.stamp: $(SLICE)/final.def FORCE
	@$(STAMP) $@ --text "$(STREAM_VERSION)" $(SLICE)/final.stamp flow/slice/stream.py

$(SLICE)/final.gds: $(SLICE)/gds.stamp
	$(call run_stage,$(SLICE),gds,klayout -zz -r flow/slice/stream.py -rd def_file=$(SLICE)/final.def \
	  -rd out=$@ -rd top=vcache_slice -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(SLICE_GDS_LEFS)" -rd gds="$(SLICE_GDS_LIBRARIES)" -rd empty="fakeram_.*")

# a DEF streamed under a top cell name that it does not hold must stop make with the stream's message
.PHONY: slice-stream-bad-case
slice-stream-bad-case: $(SLICE)/final.def
	@mkdir -p $(SLICE)/cases
	@if klayout -zz -r flow/slice/stream.py -rd def_file=$(SLICE)/final.def -rd out=$(SLICE)/cases/no_top.gds \
	  -rd top=vcache_slice_missing -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(SLICE_GDS_LEFS)" \
	  -rd gds="$(SLICE_GDS_LIBRARIES)" -rd empty="fakeram_.*" > $(SLICE)/cases/no_top.log 2>&1; then \
	  echo "the stream passed without its top cell, see $(SLICE)/cases/no_top.log"; exit 1; \
	fi
	@grep -q "no cell vcache_slice_missing in the DEF" $(SLICE)/cases/no_top.log || \
	  { tail -n 5 $(SLICE)/cases/no_top.log; echo "the stream failed without its message"; exit 1; }
	@echo "slice-stream-bad-case: $$(grep -m 1 'no cell' $(SLICE)/cases/no_top.log)"

# the README's picture of the slice, drawn from its GDS; make slice-gds-picture writes doc/vcache_slice_final.png
.PHONY: slice-gds-picture
slice-gds-picture: $(SLICE)/final.gds flow/common/gds_picture.py
	klayout -zz -r flow/common/gds_picture.py -rd gds=$(SLICE)/final.gds \
	  -rd lyp=$(PLATFORM)/KLayout/asap7.lyp -rd out=doc/vcache_slice_final.png -rd width=800

$(SLICE)/final.png: $(SLICE)/final.def flow/slice/picture.tcl
	$(call run_stage,$(SLICE),final_picture,env PICTURE_DEF=$(SLICE)/final.def PICTURE_PNG=$@ \
	  $(call picture,flow/slice/picture.tcl))

# Scan shift: a flush through every chain of the routed netlist (or of
# FLUSH_NETLIST), and once more with one chain broken, which must fail on
# that chain alone. The kit's cell models come in RVT alone, so the run-time
# copy adds each module again for LVT and SLVT.
FLUSH := $(SLICE)/scan_flush
CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
FLUSH_NETLIST ?= $(SLICE)/final.v
FLUSH_SOURCES = -nospecify $(FLUSH)/cells.v sim/fakeram_256x128.v $(FLUSH_NETLIST)
FLUSH_TIMEOUT := 1800
FLUSH_BREAK := 7

define cell_models
	@test -n "$(CELL_MODELS)" || { echo "no ASAP7 cell models under FLOW_HOME"; exit 1; }
	@mkdir -p $(dir $(1))
	cat $(CELL_MODELS) > $(1)
	for vt in L SL; do \
	  awk '/^module/ {keep = 1} keep {print} /^endmodule/ {keep = 0}' $(CELL_MODELS) | \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" >> $(1); \
	done
endef

# both benches of a flush: $(1) folder, $(2) sources, $(3) broken chain
define scan_flush_benches
	timeout $(FLUSH_TIMEOUT) $(call simulate,$(2) $(1)/scan_flush_tb.sv --top scan_flush_tb) > $(1)/flush.log 2>&1 || \
	  { tail -n 20 $(1)/flush.log; echo "scan flush failed, see $(1)/flush.log"; exit 1; }
	grep "scan flush passed" $(1)/flush.log
	if timeout $(FLUSH_TIMEOUT) $(call simulate,$(2) $(1)/broken/scan_flush_tb.sv --top scan_flush_tb) \
	  > $(1)/broken.log 2>&1; then echo "the flush passed a broken chain, see $(1)/broken.log"; exit 1; fi
	grep "scan flush failed" $(1)/broken.log
	test "$$(grep -c '^chain ' $(1)/broken.log)" = 1 && grep '^chain $(3):' $(1)/broken.log || \
	  { echo "the broken bench did not fail on chain $(3) alone, see $(1)/broken.log"; exit 1; }
endef

$(FLUSH)/cells.v: $(CELL_MODELS)
	$(call cell_models,$@)

slice-scan-flush: $(FLUSH_NETLIST) $(FLUSH)/cells.v flow/common/scan_flush.py
	python3 flow/common/scan_flush.py $(FLUSH)/scan_flush_tb.sv --chains $(SLICE)/reports/scan_chains.tsv
	python3 flow/common/scan_flush.py $(FLUSH)/broken/scan_flush_tb.sv --break $(FLUSH_BREAK) --chains $(SLICE)/reports/scan_chains.tsv
	$(call scan_flush_benches,$(FLUSH),$(FLUSH_SOURCES),$(FLUSH_BREAK))

# Views for the top, from the routed slice, or from an earlier stage by
# SLICE_VIEW_SOURCE. The views are written from views.sdc alone, without the
# driving cell of clk.
SLICE_VIEW_SOURCE ?= final
SLICE_VIEW_CORNERS := SS FF TT
SLICE_VIEW_ENV = env FLOW_LEVEL=vcache_slice FLOW_OUT=$(SLICE) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_SDC=constraints/vcache_slice/views.sdc MACRO_VIEW_DIR=$(VIEWS) FLOW_TOP_LAYER=M6 \
  VIEW_SOURCE=$(SLICE_VIEW_SOURCE)

$(SLICE)/views.stamp: $(SLICE)/$(SLICE_VIEW_SOURCE).odb FORCE
	@$(STAMP) $@ $(SLICE)/$(SLICE_VIEW_SOURCE).stamp flow/slice/views.tcl

$(SLICE)/vcache_slice_%.lib: $(SLICE)/views.stamp
	$(call run_stage,$(SLICE),views_$*,$(SLICE_VIEW_ENV) VIEW=$* $(call layout,flow/slice/views.tcl))

$(SLICE)/vcache_slice.lef: $(SLICE)/views.stamp
	$(call run_stage,$(SLICE),views_abstract,$(SLICE_VIEW_ENV) VIEW=abstract $(call layout,flow/slice/views.tcl))

$(SLICE)/place.png: $(SLICE)/place.def flow/common/picture.tcl
	$(call run_stage,$(SLICE),picture,env PICTURE_DEF=$(SLICE)/place.def PICTURE_PNG=$@ \
	  $(call picture,flow/common/picture.tcl))

slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-scan: $(SLICE)/scan.odb
slice-pdn: $(SLICE)/pdn.odb
slice-place: $(SLICE)/place.odb $(SLICE)/place.png
slice-cts: $(SLICE)/cts.odb
slice-grt: $(SLICE)/grt.odb
slice-route: $(SLICE)/route.odb
slice-final: $(SLICE)/final.odb $(SLICE)/final.gds $(SLICE)/final.png
slice-gds: $(SLICE)/final.gds
slice-views: $(SLICE)/vcache_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE)/vcache_slice_$(corner).lib)
slice: slice-final slice-views

# cells by unit: a second synthesis that keeps the units as modules
SLICE_UNITS ?= vc_index_in vc_tag_cam vc_lookup vc_shade_queue vc_vertex_write vc_tri_queue \
  vc_read_path vc_slot_table
COUNT := $(BUILD)/flow/count/vcache_slice

$(COUNT)/synth.v: $(SLICE)/synth.stamp
	$(call run_stage,$(COUNT),synth,env MACRO_VIEW_DIR=$(VIEWS) $(call synthesize, \
	  top vcache_slice out $(COUNT) threads $(FLOW_THREADS) stages 0 keep "$(SLICE_UNITS)" \
	  rtl "$(SLICE_RTL)" sdc "$(SLICE_SDC)"))

slice-count: $(COUNT)/synth.v
	python3 scripts/cells_by_module.py $(COUNT)/synth_cells.txt

# top: the slice is a hardened block, timed by its placed view once it exists
TOP := $(BUILD)/vcache
TOP_RTL ?= $(call design_files,design.json)
TOP_SDC ?= constraints/vcache/flow.sdc
# views.sdc serves the hand-off views alone, so no stage of the flow hashes it
TOP_SDC_FILES := $(filter-out constraints/vcache/views.sdc,$(wildcard constraints/vcache/*.sdc))
SLICE_VIEW ?= $(SLICE)/vcache_slice_SS.lib

$(TOP)/synth.stamp: $(VIEW_FILES) $(SLICE_VIEW) FORCE
	@test -n "$(TOP_RTL)" || { echo "top RTL list is empty: design.json is missing or names no files"; exit 1; }
	@$(STAMP) $@ --text "$(SYNTH_VERSION) threads=$(FLOW_THREADS)" \
	  tools/synth.tcl flow/common/platform.tcl $(TOP_RTL) $(TOP_SDC) $(TOP_SDC_FILES) $(VIEW_FILES) $(SLICE_VIEW)

# the top's layout reads the slice abstract as well
$(TOP)/synth.v: $(TOP)/synth.stamp | $(SLICE)/vcache_slice.lef
	$(call run_stage,$(TOP),synth,env MACRO_VIEW_DIR=$(VIEWS) $(call synthesize, \
	  top vcache out $(TOP) threads $(FLOW_THREADS) rtl "$(TOP_RTL)" sdc "$(TOP_SDC)" \
	  blackbox vcache_slice block_libs "$(SLICE_VIEW)"))

top-synth: $(TOP)/synth.v

TOP_UNITS ?= vc_token_queue vc_merge vc_attr_return vc_boundary vc_config vc_retire vc_reset_sync
TOP_COUNT := $(BUILD)/flow/count/vcache

$(TOP_COUNT)/synth.v: $(TOP)/synth.stamp
	$(call run_stage,$(TOP_COUNT),synth,env MACRO_VIEW_DIR=$(VIEWS) $(call synthesize, \
	  top vcache out $(TOP_COUNT) threads $(FLOW_THREADS) stages 0 keep "$(TOP_UNITS)" \
	  rtl "$(TOP_RTL)" sdc "$(TOP_SDC)" blackbox vcache_slice block_libs "$(SLICE_VIEW)"))

top-count: $(TOP_COUNT)/synth.v
	python3 scripts/cells_by_module.py $(TOP_COUNT)/synth_cells.txt

# pictures for committing, copied beside the documents
pictures: $(SLICE)/place.png
	cp $(SLICE)/place.png doc/vcache_slice_place.png
	$(if $(wildcard $(BUILD)/vcache/place.png),cp $(BUILD)/vcache/place.png doc/vcache_place.png)

# the tools that the flow's stages need
tools-check:
	@test -z "$(TOOLS_MISSING)" || { echo "missing tools: $(TOOLS_MISSING)"; exit 1; }
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "no ASAP7 platform under FLOW_HOME"; exit 1; }

# CI: the full-size flow at every level, as far as it goes
CI_TARGETS += tools-check slice-place slice-cts slice-final slice-views top-synth
ifneq ($(wildcard flow/top/top.mk),)
CI_TARGETS += top-place top-final top-gds
endif
ci: $(CI_TARGETS)
	$(MAKE) -k ci-sources ci-early ci-floorplan ci-flow ci-supplies ci-supplies-bad-case ci-isolation ci-isolation-bad-case \
	  equivalence equivalence-bad-case \
	  slice-scan-flush top-scan-flush four-state-netlist power-x-netlist four-state-netlist-broken power-x-netlist-broken \
	  top-stream-bad-case slice-stream-bad-case ir-total-bad-case handoff-bad-case

# sign-off: both levels rebuilt through GDS, then the whole sign-off run at each level with --record and
# the project's own scripts; an OPEN verdict exits 0. SIGNOFF_FLAGS=--release makes the runs release runs,
# which compare their figures with runs/signoff.csv and refuse --record, so they run without it.
# The top counts each slice with the power of the slice's own whole run, and its levels check wants that
# run's PASS on the same GDS. On run t38, started after a slice run of the power check alone and beside the
# slice's whole run, the top took the slices at 0 W in its power and IR drop and failed levels, although
# the slice's run had passed by the top's end. So the slice's whole run comes first, then the scripts (about 11 minutes, kept out of the top's first two hours, which hold up to
# 38 GB), then the top's run, and the IR sum after both.
# Each run's output is in build/signoff/LEVEL.log.
SIGNOFF_SCRIPTS := ci-floorplan ci-supplies ci-isolation equivalence slice-scan-flush top-scan-flush four-state-netlist power-x-netlist flat-timing \
  top-port-clocks
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD := $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)

.PHONY: signoff
signoff: slice-final slice-gds slice-views top-final top-gds
	@mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/vcache_slice.toml -j 12 $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/vcache_slice.log 2>&1 || status=1; \
	tail -n 4 $(BUILD)/signoff/vcache_slice.log; \
	$(MAKE) -k $(SIGNOFF_SCRIPTS) || status=1; \
	signoff run signoff/vcache.toml -j 10 $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/vcache.log 2>&1 || status=1; \
	tail -n 4 $(BUILD)/signoff/vcache.log; \
	$(MAKE) ir-total || status=1; \
	exit $$status

# Static IR drop of both levels added by rail, read from the sign-off runs of the build: the top's drop at
# each slice's supply terminal and the slice's own worst drop, against 2.4% at peak load.
IR_TOTAL := $(BUILD)/ir_total
# IR drop maps of both levels' sign-off runs for the run records: runs/ir/LEVEL_NET.png, and the worst
# point of each in runs/ir/worst.txt, both written by scripts/ir_map.py
IR_MAP_NETS := vcache_slice:VDD:0.7 vcache_slice:VSS:0 vcache:VDD:0.7 vcache:VSS:0
IR_MAP_DIE_vcache_slice := 272.16 168.48
IR_MAP_DIE_vcache := 726.336 363.168
.PHONY: ir-maps
ir-maps:
	@mkdir -p runs/ir
	@echo "# written by make ir-maps (scripts/ir_map.py) from the sign-off runs' voltage reports" > runs/ir/worst.txt.new
	@for entry in $(IR_MAP_NETS); do \
	  level=$${entry%%:*}; rest=$${entry#*:}; net=$${rest%%:*}; supply=$${rest#*:}; \
	  case $$level in vcache_slice) die="$(IR_MAP_DIE_vcache_slice)"; scale=3 ;; *) die="$(IR_MAP_DIE_vcache)"; scale=1 ;; esac; \
	  python3 scripts/ir_map.py --voltage $(BUILD)/signoff/$$level/ir/$$net.voltage.csv --supply $$supply \
	    --die $$die --pixel 1 --scale $$scale --out runs/ir/$${level}_$$net.png >> runs/ir/worst.txt.new || exit 1; \
	done
	@mv runs/ir/worst.txt.new runs/ir/worst.txt
	@cat runs/ir/worst.txt

.PHONY: ir-total ir-total-bad-case
ir-total:
	@mkdir -p $(IR_TOTAL)
	@python3 scripts/ir_total.py --top $(BUILD)/signoff/vcache --slice $(BUILD)/signoff/vcache_slice \
	  --slice-lef $(SLICE)/vcache_slice.lef | tee $(IR_TOTAL)/ir_total.txt; exit $${PIPESTATUS[0]}

# a good set of small reports passes, and each copy with a figure removed or too high fails
ir-total-bad-case:
	@python3 tests/cases/ir_total_cases.py $(IR_TOTAL)/cases

# proof of the merge's stage register (C23): both merges in one miter under the input protocol. Each part
# exits 1 unless an unbounded engine proves it; the bad case plants the review's bypass fault
MERGE_PROOF := $(BUILD)/merge_proof
MERGE_PROOF_RUN := python3 verif/merge_proof/run_merge_proof.py --build $(MERGE_PROOF)

.PHONY: merge-proof merge-proof-bad-case
merge-proof:
	$(MERGE_PROOF_RUN) --part numbering --task induction
	$(MERGE_PROOF_RUN) --part equivalence --task induction

merge-proof-bad-case:
	$(MERGE_PROOF_RUN) --part outputs --task bmc --bad

FORCE:
