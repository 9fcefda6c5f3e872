# Target names use only BUILD, because the Makefile includes this file before it defines its own
# folders.

EQ_ROOT := $(shell realpath -m $(BUILD))/eqcheck
EQ_WALL_S ?= 1200
EQ_MEMORY_GB ?= 8
EQ_THREADS ?= 4

SLICE_EQ_NETLIST ?= $(BUILD)/vcache_slice/final.v
TOP_EQ_NETLIST ?= $(BUILD)/vcache/final.v

EQ_VIEWS = $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(BUILD)/flow/views/$(macro).lib)
eq_libraries = $(shell echo 'source flow/common/platform.tcl; puts [cell_libraries SS]' | tclsh) $(EQ_VIEWS)
eq_options = --libs "$(eq_libraries)" --wall $(EQ_WALL_S) --memory $(EQ_MEMORY_GB) --threads $(EQ_THREADS)

# Scan flops are stitched into chains in the layout, so every scan output of the slice and the top's
# own 24 (ports 64 to 87) leave both designs, and scan_en is held 0. Neither reference leaves a value
# unknown, so both jobs keep the reference's x free (any x place fails the check).
SLICE_EQ_OPTIONS = --top vcache_slice --rtl "$(shell python3 scripts/design_files.py designs/vcache_slice.json)" \
  --stages $(BUILD)/vcache_slice/stages --drop-output scan_out $(eq_options)
# The top's clock tree copies every clock gate into tiles, named after the gate with _tile_COLUMN_ROW_CLUSTER
# added. The copies are folded back onto their gate in the checked netlist's copy, which is refused
# unless every copy is clocked from the gate's own clock root and enabled from the same nets.
TOP_EQ_OPTIONS = --top vcache --rtl "$(shell python3 scripts/design_files.py design.json)" \
  --stages $(BUILD)/vcache/stages --drop-output 'scan_out[87:64]' --blackbox vcache_slice \
  --fold-copies '_tile_[0-9]+_[0-9]+_[0-9]+' $(eq_options)

.PHONY: equivalence slice-equivalence top-equivalence equivalence-bad-case slice-equivalence-bad-case \
  top-equivalence-bad-case top-equivalence-bad-copy top-equivalence-bad-gate
equivalence: slice-equivalence top-equivalence

slice-equivalence: $(SLICE_EQ_NETLIST) $(EQ_VIEWS)
	tools/eqcheck_run.sh --out $(EQ_ROOT)/vcache_slice --netlist $(SLICE_EQ_NETLIST) $(SLICE_EQ_OPTIONS)

top-equivalence: $(TOP_EQ_NETLIST) $(EQ_VIEWS)
	tools/eqcheck_run.sh --out $(EQ_ROOT)/vcache --netlist $(TOP_EQ_NETLIST) $(TOP_EQ_OPTIONS)

equivalence-bad-case: slice-equivalence-bad-case top-equivalence-bad-case

# the slice with one AND gate of the read path swapped for an OR must be found not equivalent
EQ_BAD := $(EQ_ROOT)/bad_case

slice-equivalence-bad-case: $(SLICE_EQ_NETLIST) $(EQ_VIEWS) tests/cases/equivalence_swap_gate.py
	mkdir -p $(EQ_BAD)
	python3 tests/cases/equivalence_swap_gate.py $(SLICE_EQ_NETLIST) $(EQ_BAD)/swapped.v
	status=0; tools/eqcheck_run.sh --out $(EQ_BAD)/check --netlist $(EQ_BAD)/swapped.v $(SLICE_EQ_OPTIONS) || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "Verdict: NOT-EQUIVALENT" $(EQ_BAD)/check/eqcheck.out; then \
	  echo "slice-equivalence-bad-case: the changed netlist was not found different (exit $$status)"; exit 1; \
	fi
	@echo "slice-equivalence-bad-case: the changed netlist was found different, as it must be"

# The top fails in two ways: one tile copy of a response FIFO's clock gate enabled from the other FIFO's
# enable must be refused before the check, and one AND gate of the merge swapped for an OR must be found
# not equivalent.
EQ_BAD_TOP := $(EQ_ROOT)/bad_case_top

top-equivalence-bad-case: top-equivalence-bad-copy top-equivalence-bad-gate

top-equivalence-bad-copy: $(TOP_EQ_NETLIST) $(EQ_VIEWS) tests/cases/equivalence_tile_enable.py
	mkdir -p $(EQ_BAD_TOP)
	python3 tests/cases/equivalence_tile_enable.py $(TOP_EQ_NETLIST) $(EQ_BAD_TOP)/tile_enable.v
	status=0; tools/eqcheck_run.sh --out $(EQ_BAD_TOP)/copy --netlist $(EQ_BAD_TOP)/tile_enable.v $(TOP_EQ_OPTIONS) \
	  > $(EQ_BAD_TOP)/copy.log 2>&1 || status=$$?; cat $(EQ_BAD_TOP)/copy.log; \
	if [ $$status -ne 3 ] || ! grep -q "u_fifo_gate.u_icg_tile_.*no small cone shows them equal" $(EQ_BAD_TOP)/copy.log; then \
	  echo "top-equivalence-bad-copy: the changed netlist was not refused (exit $$status)"; exit 1; \
	fi
	@echo "top-equivalence-bad-copy: the changed netlist was refused, as it must be"

top-equivalence-bad-gate: $(TOP_EQ_NETLIST) $(EQ_VIEWS) tests/cases/equivalence_swap_gate.py
	mkdir -p $(EQ_BAD_TOP)
	python3 tests/cases/equivalence_swap_gate.py --unit u_merge. $(TOP_EQ_NETLIST) $(EQ_BAD_TOP)/swapped.v
	status=0; tools/eqcheck_run.sh --out $(EQ_BAD_TOP)/gate --netlist $(EQ_BAD_TOP)/swapped.v $(TOP_EQ_OPTIONS) || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "Verdict: NOT-EQUIVALENT" $(EQ_BAD_TOP)/gate/eqcheck.out; then \
	  echo "top-equivalence-bad-gate: the changed netlist was not found different (exit $$status)"; exit 1; \
	fi
	@echo "top-equivalence-bad-gate: the changed netlist was found different, as it must be"
