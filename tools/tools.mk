# Each flow step is named here once and mapped to the command that runs it.
# Everything outside tools/ calls these names only.

# synthesis: gatesyn runs tools/synth.tcl, whose words follow as key value pairs
SYNTH_VERSION := $(shell gatesyn --version 2>&1)
synthesize = gatesyn tools/synth.tcl $(1)

# layout stages: laypnr runs one OpenROAD script a stage
LAYOUT_VERSION := $(shell laypnr --version 2>&1)
layout = laypnr -exit -no_splash -threads $(FLOW_THREADS) $(1)

# pictures: OpenROAD reads the stage's DEF, since it can't read laypnr's databases
PICTURE_VERSION := $(shell openroad -version 2>&1)
picture = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(1)

# tool check: a missing tool fails the build rather than a stage
TOOLS_MISSING := $(strip $(foreach tool,gatesyn laypnr openroad,$(if $(shell command -v $(tool)),,$(tool))))
