# Synthesis runs gatesyn, layout runs laypnr. Both take the thread count
# below and read the ASAP7 platform of the installed flow.
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.1

# $(call synthesize,top,sources,sdc,folder,parameters,blackboxes)
synthesize = mkdir -p $(4) && \
  SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
  SYNTH_PARAMETERS="$(5)" SYNTH_BLACKBOXES="$(6)" \
  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
  THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=func \
  gatesyn tools/synth.tcl > $(4)/synth.log 2>&1

# $(call layout,script,log); the stage's settings come in the environment
layout = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1
