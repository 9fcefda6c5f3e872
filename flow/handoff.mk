# Hand-off views and reports of both levels, from the final databases of the build and its sign-off runs.
# Like flat timing, the target builds neither level and runs no sign-off, so a missing input fails it.
HANDOFF := $(BUILD)/handoff
HANDOFF_SLICE := $(BUILD)/vcache_slice
HANDOFF_TOP := $(BUILD)/vcache
HANDOFF_SIGNOFF := $(BUILD)/signoff
HANDOFF_FLAT := $(BUILD)/flat
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_LEVELS := vcache_slice vcache
HANDOFF_SLICE_MODES := func scan_shift
HANDOFF_TOP_MODES := func func_sw_off scan_shift
HANDOFF_SLICE_NETS := VDD VSS
HANDOFF_TOP_NETS := VDD VDD_SW VSS
HANDOFF_SCRIPTS := flow/common/handoff.tcl flow/common/load.tcl flow/common/platform.tcl

HANDOFF_GDS := $(HANDOFF)/gds/vcache_slice.gds $(HANDOFF)/gds/vcache.gds
HANDOFF_SLICE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/vcache_slice_$(corner).lib)
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/vcache_$(corner).lib)
HANDOFF_SLICE_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/vcache_slice_$(corner).spef)
HANDOFF_TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/vcache_$(corner).spef)
HANDOFF_SLICE_SDC := $(foreach mode,$(HANDOFF_SLICE_MODES),$(HANDOFF)/sdc/vcache_slice_$(mode).sdc)
HANDOFF_TOP_SDC := $(foreach mode,$(HANDOFF_TOP_MODES),$(HANDOFF)/sdc/vcache_$(mode).sdc)
HANDOFF_UPF := $(HANDOFF)/upf/vcache.upf $(HANDOFF)/upf/vcache_slice.upf
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF)/lef/vcache_slice.lef $(HANDOFF)/lef/vcache.lef \
  $(HANDOFF_SLICE_LIBS) $(HANDOFF_TOP_LIBS) \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/netlist/$(level).v $(HANDOFF)/netlist/$(level).pg.v) \
  $(HANDOFF_SLICE_SPEF) $(HANDOFF_TOP_SPEF) $(HANDOFF_SLICE_SDC) $(HANDOFF_TOP_SDC) $(HANDOFF_UPF)
HANDOFF_REPORTS := $(HANDOFF)/reports/timing/index.tsv $(HANDOFF)/reports/ir/ir_total.txt \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/reports/$(level)_drc.txt $(HANDOFF)/reports/$(level)_lvs.txt) \
  $(HANDOFF)/reports/flat/summary.tsv $(HANDOFF)/reports/clock/clock_tree_paths.tsv \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/reports/pins/$(level)_pins.tsv $(HANDOFF)/reports/scan/$(level)_scan_chains.tsv) \
  $(HANDOFF)/reports/bumps/bumps.tsv $(HANDOFF)/reports/bumps/power_sources.toml

.PHONY: handoff handoff-views handoff-reports handoff-bad-case
handoff: $(HANDOFF)/MANIFEST.tsv
handoff-views: $(HANDOFF_VIEWS)
handoff-reports: $(HANDOFF_REPORTS)

# A copy is made only when the content differs, so that an unchanged view keeps its date.
define handoff_copy
	@test -f $(1) || { echo "handoff: $(1) is missing"; exit 1; }
	@mkdir -p $(dir $(2))
	@cmp -s $(1) $(2) || { cp $(1) $(2) && echo "handoff: $(2) from $(1)"; }
endef

# copies of the build's own views
$(HANDOFF)/gds/vcache_slice.gds: FORCE
	$(call handoff_copy,$(HANDOFF_SLICE)/final.gds,$@)
$(HANDOFF)/gds/vcache.gds: FORCE
	$(call handoff_copy,$(HANDOFF_TOP)/final.gds,$@)

# The slice's views are handed off only when the flow wrote them from its final database.
$(HANDOFF)/stamps/vcache_slice_views.ok: FORCE
	@mkdir -p $(dir $@)
	@grep -Eq '^[0-9a-f]{64} .*vcache_slice/final\.stamp$$' $(HANDOFF_SLICE)/views.stamp || \
	  { echo "handoff: $(HANDOFF_SLICE)/views.stamp does not name the final database as the views' source"; exit 1; }
	@touch $@

$(HANDOFF)/lef/vcache_slice.lef: $(HANDOFF)/stamps/vcache_slice_views.ok FORCE
	$(call handoff_copy,$(HANDOFF_SLICE)/vcache_slice.lef,$@)
$(HANDOFF_SLICE_LIBS): $(HANDOFF)/lib/vcache_slice_%.lib: $(HANDOFF)/stamps/vcache_slice_views.ok FORCE
	$(call handoff_copy,$(HANDOFF_SLICE)/vcache_slice_$*.lib,$@)

# The kit has one set of extraction rules for every corner, so each corner's SPEF is the final extraction.
$(HANDOFF_SLICE_SPEF): $(HANDOFF)/spef/vcache_slice_%.spef: FORCE
	$(call handoff_copy,$(HANDOFF_SLICE)/final.spef,$@)
$(HANDOFF_TOP_SPEF): $(HANDOFF)/spef/vcache_%.spef: FORCE
	$(call handoff_copy,$(HANDOFF_TOP)/final.spef,$@)
$(HANDOFF)/upf/%.upf: FORCE
	$(call handoff_copy,upf/$*.upf,$@)

# views written from the final databases, one session each
handoff_layout = $(let FLOW_THREADS,$(HANDOFF_THREADS),$(call layout,flow/common/handoff.tcl))
HANDOFF_ENV = env FLOW_THREADS=$(HANDOFF_THREADS) FLOW_SDC= MACRO_VIEW_DIR=$(VIEWS) HANDOFF_OUT=$(HANDOFF)
HANDOFF_SLICE_ENV = $(HANDOFF_ENV) FLOW_LEVEL=vcache_slice FLOW_OUT=$(HANDOFF_SLICE) FLOW_TOP_LAYER=M6 \
  HANDOFF_DB=$(HANDOFF_SLICE)/final.odb
HANDOFF_TOP_ENV = $(HANDOFF_ENV) FLOW_LEVEL=vcache FLOW_OUT=$(HANDOFF_TOP) FLOW_TOP_LAYER=M7 \
  HANDOFF_DB=$(HANDOFF_TOP)/final.odb FLOW_BLOCK_LIBS=$(HANDOFF_SLICE)/vcache_slice_CORNER.lib

$(HANDOFF)/stamps/vcache_slice.stamp: FORCE
	@$(STAMP) $@ --text "$(LAYOUT_VERSION) threads=$(HANDOFF_THREADS)" $(HANDOFF_SLICE)/final.odb \
	  $(VIEW_FILES) $(wildcard constraints/vcache_slice/*.sdc) $(HANDOFF_SCRIPTS)

$(HANDOFF)/stamps/vcache.stamp: FORCE
	@$(STAMP) $@ --text "$(LAYOUT_VERSION) threads=$(HANDOFF_THREADS)" $(HANDOFF_TOP)/final.odb \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/vcache_slice_$(corner).lib) \
	  $(VIEW_FILES) $(wildcard constraints/vcache/*.sdc) $(HANDOFF_SCRIPTS)

$(HANDOFF)/netlist/vcache_slice.v $(HANDOFF)/netlist/vcache_slice.pg.v &: $(HANDOFF)/stamps/vcache_slice.stamp
	@mkdir -p $(HANDOFF)/netlist
	$(call run_stage,$(HANDOFF),vcache_slice_physical,$(HANDOFF_SLICE_ENV) HANDOFF_VIEW=physical HANDOFF_CORNER=SS \
	  HANDOFF_ABSTRACT=0 $(handoff_layout))

$(HANDOFF_SLICE_SDC): $(HANDOFF)/sdc/vcache_slice_%.sdc: $(HANDOFF)/stamps/vcache_slice.stamp
	@mkdir -p $(HANDOFF)/sdc
	$(call run_stage,$(HANDOFF),vcache_slice_sdc_$*,$(HANDOFF_SLICE_ENV) HANDOFF_VIEW=constraints HANDOFF_CORNER=SS \
	  HANDOFF_MODE=$* HANDOFF_SDC=constraints/vcache_slice/$*.sdc $(handoff_layout))

$(HANDOFF)/netlist/vcache.v $(HANDOFF)/netlist/vcache.pg.v $(HANDOFF)/lef/vcache.lef &: $(HANDOFF)/stamps/vcache.stamp
	@mkdir -p $(HANDOFF)/netlist $(HANDOFF)/lef
	$(call run_stage,$(HANDOFF),vcache_physical,$(HANDOFF_TOP_ENV) HANDOFF_VIEW=physical HANDOFF_CORNER=SS \
	  HANDOFF_ABSTRACT=1 $(handoff_layout))

$(HANDOFF_TOP_LIBS): $(HANDOFF)/lib/vcache_%.lib: $(HANDOFF)/stamps/vcache.stamp
	@mkdir -p $(HANDOFF)/lib $(HANDOFF)/reports/clock
	$(call run_stage,$(HANDOFF),vcache_timing_$*,$(HANDOFF_TOP_ENV) HANDOFF_VIEW=timing HANDOFF_CORNER=$* \
	  HANDOFF_SDC=constraints/vcache/views.sdc $(handoff_layout))

$(HANDOFF_TOP_SDC): $(HANDOFF)/sdc/vcache_%.sdc: $(HANDOFF)/stamps/vcache.stamp
	@mkdir -p $(HANDOFF)/sdc
	$(call run_stage,$(HANDOFF),vcache_sdc_$*,$(HANDOFF_TOP_ENV) HANDOFF_VIEW=constraints HANDOFF_CORNER=SS \
	  HANDOFF_MODE=$* HANDOFF_SDC=constraints/vcache/$*.sdc $(handoff_layout))

# sign-off reports: timing of every mode and corner, IR drop, DRC and LVS, each only from a sign-off run
# that read the build's final DEF and GDS of its level
handoff_signoff_read = python3 scripts/view_summary.py inputs $(HANDOFF_SIGNOFF)/$(1)/report.json \
  $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds > /dev/null

$(HANDOFF)/reports/timing/index.tsv: FORCE
	@rm -rf $(dir $@)
	@mkdir -p $(dir $@)
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(call handoff_signoff_read,$$level) || { status=1; continue; }; \
	  modes="$(HANDOFF_SLICE_MODES)"; [ $$level = vcache ] && modes="$(HANDOFF_TOP_MODES)"; \
	  for mode in $$modes; do for corner in $(HANDOFF_CORNERS); do for check in setup hold; do \
	    source=$(HANDOFF_SIGNOFF)/$$level/timing/$$mode/$$corner/$$check.rpt; \
	    copy=$(dir $@)$${level}_$${mode}_$${corner}_$$check.rpt; \
	    if [ -s $$source ]; then cp $$source $$copy; printf '%s\t%s\n' $$(basename $$copy) $$source >> $(dir $@)sources.tsv; \
	    else echo "handoff: $$source is missing or empty"; status=1; fi; \
	  done; done; done; \
	done; \
	[ $$status = 0 ] && mv $(dir $@)sources.tsv $@

# The IR report is the sum by rail; a total over the limit is reported, and only a missing input fails.
$(HANDOFF)/reports/ir/ir_total.txt: FORCE
	@rm -rf $(dir $@)
	@mkdir -p $(dir $@)
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(call handoff_signoff_read,$$level) || { status=1; continue; }; \
	  nets="$(HANDOFF_SLICE_NETS)"; [ $$level = vcache ] && nets="$(HANDOFF_TOP_NETS)"; \
	  for net in $$nets; do \
	    source=$(HANDOFF_SIGNOFF)/$$level/ir/$$net.log; \
	    if [ -s $$source ]; then cp $$source $(dir $@)$${level}_$$net.log; \
	    else echo "handoff: $$source is missing or empty"; status=1; fi; \
	  done; \
	done; \
	mkdir -p $(HANDOFF)/logs; \
	python3 scripts/ir_total.py --top $(HANDOFF_SIGNOFF)/vcache --slice $(HANDOFF_SIGNOFF)/vcache_slice \
	  --slice-lef $(HANDOFF_SLICE)/vcache_slice.lef > $(HANDOFF)/logs/ir_total.txt; total=$$?; \
	echo "handoff: IR sum $$(tail -n 1 $(HANDOFF)/logs/ir_total.txt), see $(HANDOFF)/logs/ir_total.txt"; \
	if [ $$total -gt 1 ]; then grep '^FAIL setup' $(HANDOFF)/logs/ir_total.txt; echo "handoff: the IR sum could not be made"; status=1; fi; \
	[ $$status = 0 ] && cp $(HANDOFF)/logs/ir_total.txt $@

# DRC and LVS are handed off only for the layout that the sign-off run read.
$(HANDOFF)/reports/%_drc.txt $(HANDOFF)/reports/%_lvs.txt: FORCE
	@mkdir -p $(dir $@)
	@python3 scripts/view_summary.py inputs $(HANDOFF_SIGNOFF)/$*/report.json $(BUILD)/$*/final.def $(BUILD)/$*/final.gds \
	  > $(HANDOFF)/reports/$*_signoff_inputs.tsv || { rm -f $(HANDOFF)/reports/$*_signoff_inputs.tsv; exit 1; }
	@python3 scripts/view_summary.py section $(HANDOFF_SIGNOFF)/$*/report.json drc > $(HANDOFF)/reports/$*_drc.txt
	@python3 scripts/view_summary.py section $(HANDOFF_SIGNOFF)/$*/report.json lvs > $(HANDOFF)/reports/$*_lvs.txt

# flat timing of the top with its slices, as make flat-timing left it
$(HANDOFF)/reports/flat/summary.tsv: FORCE
	@rm -rf $(dir $@)
	@mkdir -p $(dir $@)
	@status=0; \
	for name in summary.tsv crossing_SS.tsv crossing_FF.tsv \
	  $(foreach session,$(FLAT_SESSIONS),$(foreach report,setup hold crossing_setup crossing_hold,$(session)/$(report).rpt)); do \
	  if [ -s $(HANDOFF_FLAT)/$$name ]; then cp $(HANDOFF_FLAT)/$$name $(dir $@)$$(echo $$name | tr / _).part; \
	  else echo "handoff: $(HANDOFF_FLAT)/$$name is missing or empty"; status=1; fi; \
	done; \
	[ $$status = 0 ] && for part in $(dir $@)*.part; do mv $$part $${part%.part}; done

# figures of the views and the layouts for the integration notes
$(HANDOFF)/reports/clock/clock_tree_paths.tsv: $(HANDOFF_SLICE_LIBS) $(HANDOFF_TOP_LIBS) scripts/view_summary.py
	@mkdir -p $(dir $@)
	python3 scripts/view_summary.py clock $(HANDOFF_SLICE_LIBS) $(HANDOFF_TOP_LIBS) > $@

$(HANDOFF)/reports/pins/%_pins.tsv: $(HANDOFF)/lef/%.lef scripts/view_summary.py
	@mkdir -p $(dir $@)
	python3 scripts/view_summary.py pins $< > $@

$(HANDOFF)/reports/scan/vcache_slice_scan_chains.tsv: FORCE
	$(call handoff_copy,$(HANDOFF_SLICE)/reports/scan_chains.tsv,$@)
$(HANDOFF)/reports/scan/vcache_scan_chains.tsv: FORCE
	$(call handoff_copy,$(HANDOFF_TOP)/reports/scan_chains.tsv,$@)
$(HANDOFF)/reports/bumps/bumps.tsv: FORCE
	$(call handoff_copy,$(HANDOFF_TOP)/bumps.tsv,$@)
$(HANDOFF)/reports/bumps/power_sources.toml: FORCE
	$(call handoff_copy,$(HANDOFF_TOP)/power_sources.toml,$@)

# size and sum of every file handed off
$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@cd $(HANDOFF) && find gds lef lib netlist spef sdc upf reports -type f | LC_ALL=C sort | \
	  while read -r file; do printf '%s\t%s\t%s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d ' ' -f 1)"; done > MANIFEST.tsv.part
	@mv $@.part $@
	@echo "handoff: $$(wc -l < $@) files in $(HANDOFF), $$(du -sh --apparent-size $(HANDOFF) | cut -f 1)"

# The summaries of the views must stop on a view that lacks what they read.
handoff-bad-case:
	@tests/cases/handoff_cases.sh $(HANDOFF)/cases
