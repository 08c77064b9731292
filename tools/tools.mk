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

# $(call layout,script,log); the stage's settings come in the environment,
# and laypnr's own steps in the hook file
LAYOUT_HOOKS := tools/layout_hooks.tcl
layout = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# $(call stream,def,top cell,lefs,gds files,out,log): KLayout merges the
# DEF with the cells' GDS through the stock flow's script. The .lyt names
# its LEFs relative to the DEF's folder, else the vias are lost.
PYTHON_EXE ?= python3
stream = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $(dir $(5))klayout.lyt --lef-files $(3) --reference-dir $(dir $(1)) > $(6) 2>&1 && \
  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(2) -rd in_def=$(1) -rd in_files="$(4)" \
    -rd seal_file= -rd out_file=$(5) -rd tech_file=$(dir $(5))klayout.lyt -rd layer_map= \
    -r $(FLOW_HOME)/util/def2stream.py >> $(6) 2>&1
