# top layout: floorplan, power grid and placement of vcache around four hardened slices
# Target names use only BUILD and the names below, because the Makefile includes this
# file before it defines its own folders.

TOP_DIR := $(BUILD)/vcache
TOP_SLICE_DIR := $(BUILD)/vcache_slice
TOP_SLICE_LEF ?= $(TOP_SLICE_DIR)/vcache_slice.lef
TOP_SLICE_LIB ?= $(TOP_SLICE_DIR)/vcache_slice_SS.lib
TOP_FLOW_SDC ?= constraints/vcache/flow.sdc
TOP_SDC_FILES := $(wildcard constraints/vcache/*.sdc)
TOP_SCRIPTS := flow/top

TOP_ENV = env FLOW_LEVEL=vcache FLOW_OUT=$(TOP_DIR) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_SDC="$(TOP_FLOW_SDC)" FLOW_NETLIST=$(TOP_DIR)/synth.v MACRO_VIEW_DIR=$(VIEWS) \
  FLOW_TOP_LAYER=M7 TOP_SLICE_LEF=$(TOP_SLICE_LEF) FLOW_BLOCK_LIBS="$(TOP_SLICE_LIB)"

.PHONY: top-floorplan top-pdn top-place top-picture top

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v FORCE
	@$(STAMP) $@ --text "$(LAYOUT_VERSION) threads=$(FLOW_THREADS)" $(TOP_DIR)/synth.stamp \
	  $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/settings/floorplan.tcl flow/common/platform.tcl \
	  flow/common/scan_swap.tcl $(TOP_SLICE_LEF)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(call run_stage,$(TOP_DIR),floorplan,$(TOP_ENV) $(call layout,$(TOP_SCRIPTS)/floorplan.tcl))

# the grid, then the bump plan and the sign-off feed points read from it
$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/floorplan.stamp $(TOP_SCRIPTS)/pdn.tcl $(TOP_SCRIPTS)/settings/pdn.tcl \
	  scripts/top_bumps.tcl

$(TOP_DIR)/pdn.odb $(TOP_DIR)/bumps.tsv $(TOP_DIR)/power_sources.toml &: $(TOP_DIR)/pdn.stamp
	$(call run_stage,$(TOP_DIR),pdn,$(TOP_ENV) $(call layout,$(TOP_SCRIPTS)/pdn.tcl))
	$(call run_stage,$(TOP_DIR),bumps,$(TOP_ENV) $(call layout,scripts/top_bumps.tcl))

$(TOP_DIR)/place.stamp: $(TOP_DIR)/pdn.odb FORCE
	@$(STAMP) $@ $(TOP_DIR)/pdn.stamp $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/settings/place.tcl \
	  $(FLOW_COMMON) flow/common/scan_stitch.tcl $(TOP_SDC_FILES) $(TOP_SLICE_LIB)

$(TOP_DIR)/place.odb $(TOP_DIR)/place.def &: $(TOP_DIR)/place.stamp
	$(call run_stage,$(TOP_DIR),place,$(TOP_ENV) $(call layout,$(TOP_SCRIPTS)/place.tcl))

$(TOP_DIR)/place.png: $(TOP_DIR)/place.def $(TOP_SCRIPTS)/picture.tcl
	$(call run_stage,$(TOP_DIR),picture,env PICTURE_DEF=$(TOP_DIR)/place.def PICTURE_PNG=$@ \
	  PICTURE_LEFS=$(TOP_SLICE_LEF) $(call picture,$(TOP_SCRIPTS)/picture.tcl))

top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb $(TOP_DIR)/place.png
top-picture: $(TOP_DIR)/place.png
top: top-place

# the committed feed points for sign-off follow the grid
signoff/vcache.power.toml: $(TOP_DIR)/power_sources.toml
	cp $< $@
power-sources: signoff/vcache.power.toml
.PHONY: power-sources
