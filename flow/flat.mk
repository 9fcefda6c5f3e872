# flat timing of the top and its four slices, one session a mode and corner
# The target reads both levels' final netlists and parasitics as they stand and builds neither level, so a
# missing input fails its sessions rather than starting a layout run.
FLAT := $(BUILD)/flat
FLAT_MODES := func func_sw_off scan_shift
FLAT_CORNERS := SS FF
FLAT_TIMEOUT := 1800
FLAT_TOP_NETLIST ?= $(BUILD)/vcache/final.v
FLAT_TOP_SPEF ?= $(BUILD)/vcache/final.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/vcache_slice/final.v
FLAT_SLICE_SPEF ?= $(BUILD)/vcache_slice/final.spef
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_INPUTS = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) MACRO_VIEW_DIR=$(VIEWS)

.PHONY: flat-timing flat-timing-cases

# Every session runs even after another fails, and the summary holds the rows of those that wrote
# figures. A session that stops on a check writes its reason to failed.txt, and the target then fails.
flat-timing:
	@rm -f $(FLAT)/summary.tsv $(FLAT)/failed.txt $(FLAT)/crossing_*.tsv
	@mkdir -p $(FLAT)/logs
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    session=$${mode}_$${corner}; log=$(FLAT)/logs/$$session.log; rm -rf $(FLAT)/$$session; \
	    echo "flat $$session: running"; start=$$(date +%s); \
	    if env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT)/$$session \
	      FLAT_SDC=constraints/vcache/$$mode.sdc $(FLAT_INPUTS) \
	      timeout $(FLAT_TIMEOUT) $(call layout,scripts/flat_timing.tcl) > $$log 2>&1; then \
	      echo "flat $$session: done in $$(( $$(date +%s) - start )) s"; \
	    else \
	      reason=$$(grep -m 1 "flat timing $$mode $$corner:" $$log || echo "stopped without a message"); \
	      printf '%s\t%s\n' "$$session" "$$reason" >> $(FLAT)/failed.txt; \
	      echo "flat $$session: failed in $$(( $$(date +%s) - start )) s, $$reason, see $$log"; \
	    fi; \
	    echo "$$(( $$(date +%s) - start ))" > $(FLAT)/logs/$$session.time; \
	  done; \
	done
	@rows=$$(for session in $(FLAT_SESSIONS); do ls $(FLAT)/$$session/summary.tsv 2>/dev/null; done); \
	if [ -n "$$rows" ]; then \
	  awk 'FNR > 1 || NR == 1' $$rows > $(FLAT)/summary.tsv; column -t -s $$'\t' $(FLAT)/summary.tsv; \
	fi
	@for corner in $(FLAT_CORNERS); do \
	  files=$$(for mode in $(FLAT_MODES); do ls $(FLAT)/$${mode}_$$corner/crossing.tsv 2>/dev/null; done); \
	  [ -n "$$files" ] || continue; \
	  head -n 1 $$(echo $$files | cut -d ' ' -f 1) > $(FLAT)/crossing_$$corner.tsv; \
	  awk 'FNR > 1' $$files | sort -t $$'\t' -k 3,3 -k 4,4g | \
	    awk -F '\t' '!seen[$$3 FS $$7 FS $$8]++ && ++count[$$3] <= 5' >> $(FLAT)/crossing_$$corner.tsv; \
	done
	@test ! -s $(FLAT)/failed.txt || { cat $(FLAT)/failed.txt; exit 1; }
	@test -s $(FLAT)/summary.tsv

# Each bad input in tests/cases/flat_*.env must stop a session of mode func at the slow corner with the
# message that it names.
flat-timing-cases:
	@mkdir -p $(FLAT)/cases
	@for case in tests/cases/flat_*.env; do \
	  name=$$(basename $$case .env); log=$(FLAT)/cases/$$name.log; \
	  if ( set -a; FLAT_MODE=func; FLAT_CORNER=SS; FLAT_OUT=$(FLAT)/cases/$$name; \
	    FLAT_SDC=constraints/vcache/func.sdc; $(FLAT_INPUTS); . $$case; set +a; \
	    timeout $(FLAT_TIMEOUT) $(call layout,scripts/flat_timing.tcl) ) > $$log 2>&1; then \
	    echo "flat timing passed the bad case $$name, see $$log"; exit 1; \
	  fi; \
	  expect=$$(set -a; . $$case; echo "$$FLAT_EXPECT"); \
	  if [ -z "$$expect" ] || ! grep -q -- "$$expect" $$log; then \
	    tail -n 20 $$log; echo "flat timing failed the bad case $$name without '$$expect', see $$log"; exit 1; \
	  fi; \
	  echo "$$name: $$(grep -m 1 -- "$$expect" $$log)"; \
	done
