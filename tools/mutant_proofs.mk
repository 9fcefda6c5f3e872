# Only BUILD is used in target names, since the Makefile includes this file before it defines its
# own folders.

MUTANT_ROOT := $(shell realpath -m $(BUILD))/mutant_proofs
MUTANT_WALL_S ?= 3600
MUTANT_MEMORY_GB ?= 8
MUTANT_THREADS ?= 4

# survivors of the top's mutant check, by their numbers in its mutants.csv
MUTANT_CASES := 22 100 109

MUTANT_VIEWS := $(BUILD)/flow/views
MUTANT_VIEW_FILES := $(foreach macro,fakeregfile_128x64 fakeregfile_64x64,$(MUTANT_VIEWS)/$(macro).lib)
mutant_libraries = $(shell echo 'source flow/common/platform.tcl; puts [cell_libraries SS]' | tclsh)
mutant_options = --libraries "$(mutant_libraries)" --views $(MUTANT_VIEWS) \
  --wall $(MUTANT_WALL_S) --memory $(MUTANT_MEMORY_GB) --threads $(MUTANT_THREADS)

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_CASES))
.NOTPARALLEL: mutant-proofs
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_CASES))

# The planted fault runs first, so that a job that could not see a difference never reads as a proof.
$(addprefix mutant-proof-,$(MUTANT_CASES)): mutant-proof-%: tools/mutant_proof.py $(MUTANT_VIEW_FILES)
	python3 tools/mutant_proof.py $* --planted --out $(MUTANT_ROOT)/$*/planted $(mutant_options)
	python3 tools/mutant_proof.py $* --out $(MUTANT_ROOT)/$*/mutant $(mutant_options)
