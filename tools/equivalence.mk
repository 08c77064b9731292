# Equivalence of the last netlist of each level with its RTL. Synthesis
# writes the reference and the hints, eqcheck gives the proof.
EQ_DEFAULT_GOAL := $(.DEFAULT_GOAL)

EQ_THREADS ?= 3
EQ_BUDGET ?= 900
EQ_FLOW ?= $(if $(BUILD),$(BUILD),build/flow)
EQ_PLATFORM ?= $(if $(PLATFORM_DIR),$(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
EQ_RTL := $(sort $(wildcard rtl/*.v))
PYTHON ?= python3

# eqcheck refuses a path through a symbolic link, so the proofs run in the
# resolved build folder.
EQUIVALENCE = $(shell readlink -f build)/equivalence

# The newest of these is the level's last netlist, so that a later stage
# left over from an older run is never taken.
EQ_STAGES := final.v 9_route.odb 8_groute.odb 7_cts.odb 6_placed.odb

# libraries as synthesis reads them
EQ_NLDM = $(EQ_PLATFORM)/lib/NLDM
EQ_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(EQ_NLDM)/asap7sc7p5t_,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib)) $(EQ_NLDM)/fakeram_256x128.lib $(EQ_NLDM)/fakeram_256x64.lib
EQ_COMMA := ,
EQ_LIBERTY = $(subst ' ','$(EQ_COMMA) ',$(patsubst %,'%',$(EQ_LIBS)))

# level settings
EQ_SDC_teq_partition := constraints/teq_partition.sdc
EQ_PARAMETERS_teq_partition = ENGINES=$(if $(ENGINES),$(ENGINES),2)
EQ_BOXES_teq_partition :=
EQ_CUT_teq_partition :=

# The partitions' scan inputs are cut on both sides. The RTL chains them
# from one partition to the next, the netlist through the top's own flops,
# and with scan_en held low no partition reads them.
EQ_SDC_zigzag_teq := constraints/zigzag_teq.sdc
EQ_PARAMETERS_zigzag_teq :=
EQ_BOXES_zigzag_teq := teq_partition
EQ_CUT_zigzag_teq := --box-pin teq_partition.scan_in

EQ_LEVELS := teq_partition zigzag_teq

# $(call eq_step,log,command): runs quietly and shows the log's end on failure
eq_step = $(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# $(call eq_prove,folder)
eq_prove = cd $(1) && { eqcheck --config job.yaml > run.log 2>&1; echo "exit $$?" >> run.log; }; \
  grep -h 'Verdict' $(1)/run.log | sed 's/^.*\[eqcheck\] //'; tail -1 $(1)/run.log

.PHONY: equivalence equivalence-fault $(EQ_LEVELS:%=equivalence-%)

equivalence: $(EQ_LEVELS:%=equivalence-%)

$(EQ_LEVELS:%=equivalence-%): equivalence-%:
	@rm -rf $(EQUIVALENCE)/$* && mkdir -p $(EQUIVALENCE)/$*/in

# last netlist of the flow
	@netlist=$$(ls -t $(addprefix $(EQ_FLOW)/$*/,$(EQ_STAGES)) 2>/dev/null | head -1); \
	test -n "$$netlist" || { echo "equivalence-$*: no netlist in $(EQ_FLOW)/$*"; exit 1; }; \
	echo "equivalence-$*: netlist of $$netlist"; \
	case $$netlist in \
	  *.v) cp $$netlist $(EQUIVALENCE)/$*/netlist.v ;; \
	  *) printf 'read_db %s\nwrite_verilog %s\n' $$netlist $(EQUIVALENCE)/$*/netlist.v > $(EQUIVALENCE)/$*/write.tcl && \
	     $(call eq_step,$(EQUIVALENCE)/$*/write.log,laypnr -threads 1 -no_splash -exit $(EQUIVALENCE)/$*/write.tcl) ;; \
	esac
	@test -s $(EQUIVALENCE)/$*/netlist.v

# reference
	@$(call eq_step,$(EQUIVALENCE)/$*/ref.log,gatesyn ref --top $* $(EQ_LIBS:%=--lib %) \
	  $(EQ_PARAMETERS_$*:%=-G %) $(EQ_BOXES_$*:%=--blackbox %) --remove-port scan_out \
	  --findings $(EQUIVALENCE)/$*/ref.findings -o $(EQUIVALENCE)/$*/ref.v $(EQ_RTL))

# stages and hints, from a synthesis that must give the flow's netlist
	@$(call eq_step,$(EQUIVALENCE)/$*/synth.log,SYNTH_TOP=$* SYNTH_RTL="$(EQ_RTL)" SYNTH_SDC=$(EQ_SDC_$*) \
	  SYNTH_OUT=$(EQUIVALENCE)/$*/synth SYNTH_PARAMETERS="$(EQ_PARAMETERS_$*)" SYNTH_BLACKBOXES="$(EQ_BOXES_$*)" \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) THREADS=$(EQ_THREADS) \
	  PLATFORM_DIR=$(EQ_PLATFORM) SIGNOFF_MODE=func EQ_HINTS=$(EQUIVALENCE)/$*/in/hints \
	  gatesyn tools/eq_synth.tcl)
	@cmp -s $(EQUIVALENCE)/$*/synth/synth.v $(EQ_FLOW)/$*/synth.v || \
	  { echo "equivalence-$*: synthesis now differs from $(EQ_FLOW)/$*/synth.v"; exit 1; }

# scan outputs off both sides, and the cut box pins
	@$(PYTHON) tools/eq_cut_ports.py $(EQUIVALENCE)/$*/netlist.v $(EQUIVALENCE)/$*/in/net.v --output scan_out $(EQ_CUT_$*)
	@$(PYTHON) tools/eq_cut_ports.py $(EQUIVALENCE)/$*/ref.v $(EQUIVALENCE)/$*/in/ref.v $(EQ_CUT_$*)
	@$(PYTHON) tools/eq_cut_ports.py $(EQUIVALENCE)/$*/ref.v.boxes $(EQUIVALENCE)/$*/in/ref.v.boxes $(EQ_CUT_$*)
	@$(if $(EQ_CUT_$*),for stage in $(EQUIVALENCE)/$*/in/hints/*.v; do \
	  $(PYTHON) tools/eq_cut_ports.py $$stage $$stage $(EQ_CUT_$*) || exit 1; done)

# proof
	@sed -e 's|@TOP@|$*|' -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e 's|@THREADS@|$(EQ_THREADS)|' \
	  -e 's|@BUDGET@|$(EQ_BUDGET)|' tools/eq_job.yaml > $(EQUIVALENCE)/$*/job.yaml
	@$(call eq_prove,$(EQUIVALENCE)/$*)
	@grep -q '^exit 0$$' $(EQUIVALENCE)/$*/run.log

# One gate changed in a copy of the partition netlist must fail the proof
# with a difference, not merely leave it open.
equivalence-fault: equivalence-teq_partition tests/faults/equivalence_swap_gate.sed
	@rm -rf $(EQUIVALENCE)/fault && mkdir -p $(EQUIVALENCE)/fault/in
	@cp -r $(addprefix $(EQUIVALENCE)/teq_partition/in/,ref.v ref.v.boxes hints) $(EQUIVALENCE)/fault/in/
	@cp $(EQUIVALENCE)/teq_partition/job.yaml $(EQUIVALENCE)/fault/job.yaml
	sed -f tests/faults/equivalence_swap_gate.sed $(EQUIVALENCE)/teq_partition/in/net.v > $(EQUIVALENCE)/fault/in/net.v
	@diff $(EQUIVALENCE)/teq_partition/in/net.v $(EQUIVALENCE)/fault/in/net.v | grep '^>'
	@test "$$(diff $(EQUIVALENCE)/teq_partition/in/net.v $(EQUIVALENCE)/fault/in/net.v | grep -c '^>')" = 1
	@$(call eq_prove,$(EQUIVALENCE)/fault)
	@grep -h 'Found difference' $(EQUIVALENCE)/fault/run.log | sed 's/^.*\[eqcheck\] //' | head -3
	@grep -q '^exit 1$$' $(EQUIVALENCE)/fault/run.log
	@echo "equivalence-fault: the changed gate fails the proof, as it must"

.DEFAULT_GOAL := $(EQ_DEFAULT_GOAL)
