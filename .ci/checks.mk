# sign-off at each level: sources, bench and mutants, then the constraints on the placed layout or else the netlist
CI_OUT := $(BUILD)/ci
CI_LEVELS := vcache_slice vcache
first_file = $$(for file in $(2); do [ -f $(1)/$$file ] && { echo $(1)/$$file; break; }; done)
latest_layout = $(call first_file,$(1),final.def route.def cts.def place.def)

.PHONY: ci-sources ci-early ci-floorplan
ci-sources:
	@for level in $(CI_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_OUT)/$$level.sources || exit 1; \
	done

ci-early:
	@for level in $(CI_LEVELS); do \
	  layout=$(call first_file,$(BUILD)/$$level,place.def synth.v); \
	  test -n "$$layout" || { echo "$$level has no netlist or layout for the early sign-off"; exit 1; }; \
	  signoff run signoff/$$level.toml --early $$layout --out $(CI_OUT)/$$level.early || exit 1; \
	done

# the floorplan and scan targets on the latest placed layout of each level
ci-floorplan:
	@status=0; \
	for level in $(CI_LEVELS); do \
	  layout=$(call latest_layout,$(BUILD)/$$level); \
	  if [ -z "$$layout" ]; then echo "$$level has no placed layout"; status=1; continue; fi; \
	  lefs=$$([ $$level = vcache ] && echo $(SLICE)/vcache_slice.lef); \
	  scripts/check_floorplan.sh $$level $$layout $$lefs || status=1; \
	done; \
	exit $$status

# slack and router results of the last stage each level reached
.PHONY: ci-flow
ci-flow:
	@status=0; \
	for level in $(CI_LEVELS); do \
	  scripts/check_flow.sh $$level $(BUILD)/$$level || status=1; \
	done; \
	exit $$status

# supply ties, unconnected supplies and unrouted nets on the latest database of each level
.PHONY: ci-supplies
ci-supplies:
	@status=0; \
	for level in $(CI_LEVELS); do \
	  database=$(call first_file,$(BUILD)/$$level,final.odb route.odb cts.odb place.odb); \
	  if [ -z "$$database" ]; then echo "$$level has no placed database"; status=1; continue; fi; \
	  case $$database in *final.odb|*route.odb) state=routed ;; *) state=placed ;; esac; \
	  scripts/check_supplies.sh $$level $$state $$database || status=1; \
	done; \
	exit $$status

# the supply check's bad cases, on changed copies of the final databases
.PHONY: ci-supplies-bad-case
ci-supplies-bad-case:
	@BUILD=$(BUILD) tests/cases/supplies_cases.sh $(CI_OUT)/supplies

# the isolation that the top's UPF gives, against the top's final netlist with the slices as black boxes
ISOLATION_NETLIST ?= $(BUILD)/vcache/final.v
ISOLATION_OPTIONS = --block $(BUILD)/vcache_slice/final.v --liberty $(KIT_VIEWS) \
  $(foreach family,INVBUF SIMPLE AO OA SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_*VT_TT_*.lib*))

.PHONY: ci-isolation ci-isolation-bad-case
ci-isolation:
	@python3 scripts/check_isolation.py --upf upf/vcache.upf --netlist $(ISOLATION_NETLIST) $(ISOLATION_OPTIONS)

# the isolation check's bad cases, on changed copies of the UPF and of the netlist
ci-isolation-bad-case:
	@tests/cases/isolation_cases.sh $(CI_OUT)/isolation $(ISOLATION_NETLIST) $(ISOLATION_OPTIONS)
