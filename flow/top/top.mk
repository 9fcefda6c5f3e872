# top layout: floorplan, power grid and placement of vcache around four hardened slices
# Target names use only BUILD and the names below, because the Makefile includes this
# file before it defines its own folders.

TOP_DIR := $(BUILD)/vcache
TOP_SLICE_DIR := $(BUILD)/vcache_slice
TOP_SLICE_LEF ?= $(TOP_SLICE_DIR)/vcache_slice.lef
# the slice's timing views, one a corner; the layout reads each corner's own, with CORNER in the name
# standing for the corner
TOP_SLICE_LIB ?= $(TOP_SLICE_DIR)/vcache_slice_CORNER.lib
TOP_SLICE_LIBS := $(foreach corner,SS FF,$(subst CORNER,$(corner),$(TOP_SLICE_LIB)))
TOP_FLOW_SDC ?= constraints/vcache/flow.sdc
# views.sdc serves the hand-off views alone, so no stage of the flow hashes it
TOP_SDC_FILES := $(filter-out constraints/vcache/views.sdc,$(wildcard constraints/vcache/*.sdc))
TOP_SCRIPTS := flow/top

# Synthesis takes the slice as an untimed black box. Paths from the slice's registers to the engine
# ports hold no top logic, and a miss on one of them in the slice's view would set the aim of all the
# top's logic. The layout still times every path across the slice pins by the view.
SLICE_VIEW :=

TOP_ENV = env FLOW_LEVEL=vcache FLOW_OUT=$(TOP_DIR) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_SDC="$(TOP_FLOW_SDC)" FLOW_NETLIST=$(TOP_DIR)/synth.v MACRO_VIEW_DIR=$(VIEWS) \
  FLOW_TOP_LAYER=M7 TOP_SLICE_LEF=$(TOP_SLICE_LEF) FLOW_BLOCK_LIBS="$(TOP_SLICE_LIB)"

.PHONY: top-floorplan top-pdn top-place top-picture top-cts top-grt top-route top-eco top-grid top-final top-gds top

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v FORCE
	@$(STAMP) $@ --text "$(LAYOUT_VERSION) threads=$(FLOW_THREADS)" $(TOP_DIR)/synth.stamp \
	  $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/settings/floorplan.tcl flow/common/platform.tcl \
	  flow/common/scan_swap.tcl $(TOP_SLICE_LEF)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(call run_stage,$(TOP_DIR),floorplan,$(TOP_ENV) $(call layout,$(TOP_SCRIPTS)/floorplan.tcl))

# the grid
$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/floorplan.stamp $(TOP_SCRIPTS)/pdn.tcl $(TOP_SCRIPTS)/settings/pdn.tcl

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.stamp
	$(call run_stage,$(TOP_DIR),pdn,$(TOP_ENV) $(call layout,$(TOP_SCRIPTS)/pdn.tcl))


$(TOP_DIR)/place.stamp: $(TOP_DIR)/pdn.odb $(TOP_SLICE_LIBS) FORCE
	@$(STAMP) $@ $(TOP_DIR)/pdn.stamp $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/settings/place.tcl \
	  $(TOP_SCRIPTS)/settings/scan.tcl $(TOP_SCRIPTS)/scan_outputs.tcl \
	  $(FLOW_COMMON) flow/common/scan_stitch.tcl $(TOP_SDC_FILES) $(TOP_SLICE_LIBS)

$(TOP_DIR)/place.odb $(TOP_DIR)/place.def &: $(TOP_DIR)/place.stamp
	$(call run_stage,$(TOP_DIR),place,$(TOP_ENV) $(call layout,$(TOP_SCRIPTS)/place.tcl))

$(TOP_DIR)/place.png: $(TOP_DIR)/place.def $(TOP_SCRIPTS)/picture.tcl
	$(call run_stage,$(TOP_DIR),picture,env PICTURE_DEF=$(TOP_DIR)/place.def PICTURE_PNG=$@ \
	  PICTURE_LEFS=$(TOP_SLICE_LEF) $(call picture,$(TOP_SCRIPTS)/picture.tcl))

# clock tree, global route with repair, detailed route on its own thread count, then fill and the
# final database, DEF and netlist
$(TOP_DIR)/cts.stamp: $(TOP_DIR)/place.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/place.stamp $(TOP_SCRIPTS)/cts.tcl $(TOP_SCRIPTS)/clock_tree.tcl $(TOP_SCRIPTS)/settings/cts.tcl \
	  $(TOP_SCRIPTS)/settings/scan.tcl $(TOP_SCRIPTS)/scan_outputs.tcl flow/slice/scan_reorder.tcl

$(TOP_DIR)/cts.odb $(TOP_DIR)/cts.def &: $(TOP_DIR)/cts.stamp
	$(call run_stage,$(TOP_DIR),cts,$(TOP_ENV) $(call layout,$(TOP_SCRIPTS)/cts.tcl))

$(TOP_DIR)/grt.stamp: $(TOP_DIR)/cts.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/cts.stamp $(TOP_SCRIPTS)/global_route.tcl $(TOP_SCRIPTS)/settings/route.tcl

$(TOP_DIR)/grt.odb: $(TOP_DIR)/grt.stamp
	$(call run_stage,$(TOP_DIR),grt,$(TOP_ENV) $(call layout,$(TOP_SCRIPTS)/global_route.tcl))

TOP_ROUTE_THREADS := 8

$(TOP_DIR)/route.stamp: $(TOP_DIR)/grt.odb FORCE
	@$(STAMP) $@ --text "threads=$(TOP_ROUTE_THREADS)" $(TOP_DIR)/grt.stamp flow/common/route.tcl \
	  $(TOP_SCRIPTS)/settings/route.tcl

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.stamp
	$(call run_stage,$(TOP_DIR),route,$(TOP_ENV) FLOW_THREADS=$(TOP_ROUTE_THREADS) \
	  $(let FLOW_THREADS,$(TOP_ROUTE_THREADS),$(call layout,flow/common/route.tcl)))

# ECO on the routed database: repair read from the extraction, and the touched nets routed again
$(TOP_DIR)/eco.stamp: $(TOP_DIR)/route.odb FORCE
	@$(STAMP) $@ --text "threads=$(TOP_ROUTE_THREADS)" $(TOP_DIR)/route.stamp $(TOP_SCRIPTS)/eco.tcl \
	  $(TOP_SCRIPTS)/settings/cts.tcl flow/common/rail_stacks.tcl

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.stamp
	$(call run_stage,$(TOP_DIR),eco,$(TOP_ENV) FLOW_THREADS=$(TOP_ROUTE_THREADS) \
	  $(let FLOW_THREADS,$(TOP_ROUTE_THREADS),$(call layout,$(TOP_SCRIPTS)/eco.tcl)))

# the M8 and M9 mesh laid again on the routed database, above the signal layers
$(TOP_DIR)/grid.stamp: $(TOP_DIR)/eco.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/eco.stamp $(TOP_SCRIPTS)/upper_grid.tcl $(TOP_SCRIPTS)/settings/upper_grid.tcl \
	  $(TOP_SCRIPTS)/settings/pdn.tcl

$(TOP_DIR)/grid.odb: $(TOP_DIR)/grid.stamp
	$(call run_stage,$(TOP_DIR),grid,$(TOP_ENV) $(call layout,$(TOP_SCRIPTS)/upper_grid.tcl))

# the bump plan and the sign-off feed points read from the final mesh
$(TOP_DIR)/bumps.stamp: $(TOP_DIR)/grid.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/grid.stamp scripts/top_bumps.tcl $(TOP_SCRIPTS)/settings/bumps.tcl

$(TOP_DIR)/bumps.tsv $(TOP_DIR)/power_sources.toml &: $(TOP_DIR)/bumps.stamp
	$(call run_stage,$(TOP_DIR),bumps,$(TOP_ENV) $(call layout,scripts/top_bumps.tcl))

$(TOP_DIR)/final.stamp: $(TOP_DIR)/grid.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/grid.stamp flow/common/final.tcl

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: $(TOP_DIR)/final.stamp
	$(call run_stage,$(TOP_DIR),final,$(TOP_ENV) FLOW_FINAL_FROM=grid $(call layout,flow/common/final.tcl))

# GDS: the routed DEF streamed with the standard-cell layouts, and the slice's own GDS merged in place of
# its abstract; only the SRAM abstracts stay empty
TOP_SLICE_GDS ?= $(TOP_SLICE_DIR)/final.gds
TOP_GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM)/lef/$(macro).lef) $(TOP_SLICE_LEF)

$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.def $(TOP_SLICE_GDS) FORCE
	@$(STAMP) $@ --text "$(STREAM_VERSION)" $(TOP_DIR)/final.stamp $(TOP_SCRIPTS)/stream.py $(TOP_SLICE_GDS)

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp
	$(call run_stage,$(TOP_DIR),gds,klayout -zz -r $(TOP_SCRIPTS)/stream.py -rd def_file=$(TOP_DIR)/final.def \
	  -rd out=$@ -rd top=vcache -rd block=vcache_slice -rd block_gds=$(TOP_SLICE_GDS) \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" \
	  -rd gds="$(SLICE_GDS_LIBRARIES)" -rd empty="fake(ram|regfile)_.*")

# Port registers' clock arrival against the mean of the top's registers, and the clock pin slew, at each
# corner in mode func. This stands in for sign-off's clock check, whose run does not end within a
# session at the top.
.PHONY: top-port-clocks
top-port-clocks: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef
	@status=0; \
	for corner in SS FF TT; do \
	  log=$(TOP_DIR)/port_clocks/$$corner.log; mkdir -p $(TOP_DIR)/port_clocks; \
	  $(TOP_ENV) FLOW_SDC=constraints/vcache/func.sdc PORT_CLOCKS_CORNER=$$corner \
	    PORT_CLOCKS_OUT=$(TOP_DIR)/port_clocks/$$corner $(call layout,scripts/port_clocks.tcl) > $$log 2>&1 || status=1; \
	  grep "^port clocks" $$log || { tail -n 5 $$log; echo "port clocks $$corner: no verdict, see $$log"; status=1; }; \
	done; \
	exit $$status

# The stream must stop when a block's LEF is missing, rather than place a dummy macro of no size and
# mirror the flipped slices about the wrong edge.
.PHONY: top-stream-bad-case
top-stream-bad-case: $(TOP_DIR)/final.def $(TOP_SLICE_GDS)
	@mkdir -p $(TOP_DIR)/cases
	@if klayout -zz -r $(TOP_SCRIPTS)/stream.py -rd def_file=$(TOP_DIR)/final.def \
	  -rd out=$(TOP_DIR)/cases/no_block_lef.gds -rd top=vcache -rd block=vcache_slice -rd block_gds=$(TOP_SLICE_GDS) \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(filter-out $(TOP_SLICE_LEF),$(TOP_GDS_LEFS))" \
	  -rd gds="$(SLICE_GDS_LIBRARIES)" -rd empty="fake(ram|regfile)_.*" > $(TOP_DIR)/cases/no_block_lef.log 2>&1; then \
	  echo "the stream passed without the slice's LEF, see $(TOP_DIR)/cases/no_block_lef.log"; exit 1; \
	fi
	@grep -q "no LEF gives the size of vcache_slice" $(TOP_DIR)/cases/no_block_lef.log || \
	  { tail -n 5 $(TOP_DIR)/cases/no_block_lef.log; echo "the stream failed without its message"; exit 1; }
	@echo "top-stream-bad-case: $$(grep -m 1 'no LEF gives' $(TOP_DIR)/cases/no_block_lef.log)"

$(TOP_DIR)/final.png: $(TOP_DIR)/final.def $(TOP_SCRIPTS)/picture.tcl
	$(call run_stage,$(TOP_DIR),final_picture,env PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_PNG=$@ \
	  PICTURE_LEFS=$(TOP_SLICE_LEF) $(call picture,$(TOP_SCRIPTS)/picture.tcl))

top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb $(TOP_DIR)/place.png
top-picture: $(TOP_DIR)/place.png
top-cts: $(TOP_DIR)/cts.odb
top-grt: $(TOP_DIR)/grt.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco.odb
top-grid: $(TOP_DIR)/grid.odb
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.png $(TOP_DIR)/power_sources.toml
top-gds: $(TOP_DIR)/final.gds
top: top-final top-gds

# the committed feed points for sign-off follow the grid
signoff/vcache.power.toml: $(TOP_DIR)/power_sources.toml
	cp $< $@
power-sources: signoff/vcache.power.toml
.PHONY: power-sources

# Scan shift at the top: a flush through the top's own chains and through the chains of the four
# slices, with the slices as their routed netlist, on the top's final netlist (or TOP_FLUSH_NETLIST).
# Slice K's chains use scan ports 16K to 16K+15. The broken bench breaks chain 40, in u_slice2 on the
# switched rail, whose scan outputs pass a clamp.
TOP_FLUSH ?= $(TOP_DIR)/scan_flush
TOP_FLUSH_NETLIST ?= $(TOP_DIR)/final.v
TOP_FLUSH_SLICE_NETLIST ?= $(TOP_SLICE_DIR)/final.v
TOP_FLUSH_BREAK := 40
TOP_FLUSH_CHAINS = --chains $(TOP_DIR)/reports/scan_chains.tsv \
  --block u_slice0 0 $(TOP_SLICE_DIR)/reports/scan_chains.tsv \
  --block u_slice1 16 $(TOP_SLICE_DIR)/reports/scan_chains.tsv \
  --block u_slice2 32 $(TOP_SLICE_DIR)/reports/scan_chains.tsv \
  --block u_slice3 48 $(TOP_SLICE_DIR)/reports/scan_chains.tsv
TOP_FLUSH_SOURCES = -nospecify $(TOP_FLUSH)/cells.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v \
  sim/fakeregfile_64x64.v $(TOP_FLUSH_SLICE_NETLIST) $(TOP_FLUSH_NETLIST)

.PHONY: top-scan-flush
top-scan-flush: $(TOP_FLUSH_NETLIST) $(TOP_FLUSH_SLICE_NETLIST) flow/common/scan_flush.py
	$(call cell_models,$(TOP_FLUSH)/cells.v)
	python3 flow/common/scan_flush.py $(TOP_FLUSH)/scan_flush_tb.sv --top vcache $(TOP_FLUSH_CHAINS)
	python3 flow/common/scan_flush.py $(TOP_FLUSH)/broken/scan_flush_tb.sv --top vcache --break $(TOP_FLUSH_BREAK) $(TOP_FLUSH_CHAINS)
	$(call scan_flush_benches,$(TOP_FLUSH),$(TOP_FLUSH_SOURCES),$(TOP_FLUSH_BREAK))

# the README's picture: the routed top drawn from its GDS, the slices merged; make top-gds-picture
# writes doc/vcache_final.png
.PHONY: top-gds-picture
top-gds-picture: $(TOP_DIR)/final.gds flow/common/gds_picture.py
	klayout -zz -r flow/common/gds_picture.py -rd gds=$(TOP_DIR)/final.gds \
	  -rd lyp=$(PLATFORM)/KLayout/asap7.lyp -rd out=doc/vcache_final.png -rd width=800
	klayout -zz -r flow/common/gds_picture.py -rd gds=$(TOP_DIR)/final.gds \
	  -rd lyp=$(PLATFORM)/KLayout/asap7.lyp -rd out=doc/vcache_spine.png -rd width=800 \
	  -rd layers=M2:a0a0a0,M3:3060c0,M4:c03030 -rd "box=250;0;480;363.168"
