# Four-state reset check on the RTL and scan shift through the placed
# netlists. Simulation runs poppy, netlists are written by laypnr.
# the including Makefile keeps its own default goal
OWN_DEFAULT_GOAL := $(.DEFAULT_GOAL)

OWN_THREADS ?= 2
OWN_FLOW ?= $(if $(BUILD),$(BUILD),build/flow)
OWN_FLOW_HOME ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
OWN_TIMEOUT ?= 300
# the shift runs about 80 s alone and took past 300 s beside the landing's
# sign-off runs; its limit stops a hang, not a slow machine
SCANSHIFT_TIMEOUT ?= 1800
PYTHON ?= python3

FOURSTATE := build/fourstate
SCANSHIFT := build/scanshift
OWN_RTL := $(sort $(wildcard rtl/*.v))
OWN_RTL_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
STDCELL := $(OWN_FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: own-checks fourstate fourstate-fault scanshift scanshift-chains scanshift-fault

own-checks: fourstate fourstate-fault scanshift scanshift-fault

# $(call fourstate_run,rtl folder,log)
fourstate_run = ls $(1)/*.v > $(2).f && printf '%s\n' $(OWN_RTL_MODELS) tb/fourstate_tb.sv >> $(2).f && \
  { timeout $(OWN_TIMEOUT) poppy sim -f $(2).f --top fourstate_tb --seed 1 --threads $(OWN_THREADS) \
  +stim=tests/cases/workload.stim > $(2) 2>&1; echo "exit $$?" >> $(2); }

# four-state reset check
fourstate: $(OWN_RTL) $(OWN_RTL_MODELS) tb/fourstate_tb.sv tests/cases/workload.stim
	@mkdir -p $(FOURSTATE)
	$(call fourstate_run,rtl,$(FOURSTATE)/rtl.log)
	@grep -v '^ *Time:' $(FOURSTATE)/rtl.log | grep -E 'FOURSTATE|unknown:|run:|reset|exit'
	@grep -q '^exit 0$$' $(FOURSTATE)/rtl.log && grep -q 'FOURSTATE PASS' $(FOURSTATE)/rtl.log

# A control register without its reset must make the check fail, and the
# failure must name the output behind it.
fourstate-fault: $(OWN_RTL) tb/fourstate_tb.sv tests/faults/fourstate_readout_reset.patch
	rm -rf $(FOURSTATE)/fault && mkdir -p $(FOURSTATE)/fault
	cp -r rtl $(FOURSTATE)/fault/rtl
	patch -s -p1 -d $(FOURSTATE)/fault < tests/faults/fourstate_readout_reset.patch
	$(call fourstate_run,$(FOURSTATE)/fault/rtl,$(FOURSTATE)/fault.log)
	@grep -v '^ *Time:' $(FOURSTATE)/fault.log | grep -E 'FOURSTATE|unknown:|exit'
	@! grep -q '^exit 0$$' $(FOURSTATE)/fault.log && grep -q 'FOURSTATE FAIL: u_part[0-7].dcs_valid' $(FOURSTATE)/fault.log
	@echo "fourstate-fault: the patched readout fails the check, as it must"

# netlists of the placed levels
$(SCANSHIFT)/%.v: $(OWN_FLOW)/%/6_placed.odb
	@mkdir -p $(SCANSHIFT)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(SCANSHIFT)/write_$*.tcl
	laypnr -threads $(OWN_THREADS) -no_splash -exit $(SCANSHIFT)/write_$*.tcl > $(SCANSHIFT)/write_$*.log 2>&1

# The kit's behavioural cells are for the RVT flavour; the netlists use LVT
# and SLVT, so they are renamed into one copy a flavour. The UDPs are left
# out because the flops and latches come from tb/models.
$(SCANSHIFT)/cells/cells_%.v:
	@mkdir -p $(@D)
	cat $(STDCELL)/asap7sc7p5t_AO_RVT_TT_201020.v $(STDCELL)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	  $(STDCELL)/asap7sc7p5t_OA_RVT_TT_201020.v $(STDCELL)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(STDCELL)/empty.v \
	  | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

SCAN_MODELS := $(SCANSHIFT)/cells/cells_L.v $(SCANSHIFT)/cells/cells_SL.v \
  tb/models/SDFHx1_ASAP7_75t_L.v tb/models/SDFHx2_ASAP7_75t_L.v tb/models/SDFHx3_ASAP7_75t_L.v \
  tb/models/DLLx1_ASAP7_75t_L.v tb/models/ICGx1_ASAP7_75t_L.v \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

# $(call chain_trace,partition netlist,top netlist,folder)
chain_trace = $(PYTHON) tb/scan_chains.py --partition $(1) --top $(2) \
  --report $(3)/chains.rpt --include $(3)/scan_chains.svh

# $(call shift_run,partition netlist,top netlist,folder)
shift_run = printf '%s\n' $(SCAN_MODELS) $(1) $(2) tb/scan_shift_tb.sv > $(3)/shift.f && \
  { timeout $(SCANSHIFT_TIMEOUT) poppy sim -nospecify +incdir+$(3) -f $(3)/shift.f --top scan_shift_tb --seed 1 \
  --threads $(OWN_THREADS) > $(3)/shift.log 2>&1; echo "exit $$?" >> $(3)/shift.log; }

# chains traced in both netlists, every flop counted
scanshift-chains: $(SCANSHIFT)/teq_partition.v $(SCANSHIFT)/zigzag_teq.v
	$(call chain_trace,$(SCANSHIFT)/teq_partition.v,$(SCANSHIFT)/zigzag_teq.v,$(SCANSHIFT))

# shift through the eight top chains, partitions as netlists inside the top
scanshift: scanshift-chains $(SCAN_MODELS) tb/scan_shift_tb.sv
	$(call shift_run,$(SCANSHIFT)/teq_partition.v,$(SCANSHIFT)/zigzag_teq.v,$(SCANSHIFT))
	@grep -v '^ *Time:' $(SCANSHIFT)/shift.log | grep -E 'SCANSHIFT|^chain|exit'
	@grep -q '^exit 0$$' $(SCANSHIFT)/shift.log && grep -q 'SCANSHIFT PASS' $(SCANSHIFT)/shift.log

# One link cut in a copy of the partition netlist must fail both the trace
# and the shift, which expects the lengths of the intact netlist.
scanshift-fault: scanshift-chains $(SCAN_MODELS) tb/scan_shift_tb.sv \
  tests/faults/scanshift_cut_link.sed
	rm -rf $(SCANSHIFT)/fault && mkdir -p $(SCANSHIFT)/fault
	sed -f tests/faults/scanshift_cut_link.sed $(SCANSHIFT)/teq_partition.v > $(SCANSHIFT)/fault/teq_partition.v
	@test "$$(diff $(SCANSHIFT)/teq_partition.v $(SCANSHIFT)/fault/teq_partition.v | grep -c '^>')" = 1
	@! $(call chain_trace,$(SCANSHIFT)/fault/teq_partition.v,$(SCANSHIFT)/zigzag_teq.v,$(SCANSHIFT)/fault) \
	  > $(SCANSHIFT)/fault/trace.log
	@grep -E 'FAIL|on chains' $(SCANSHIFT)/fault/chains.rpt | head -5
	cp $(SCANSHIFT)/scan_chains.svh $(SCANSHIFT)/fault/scan_chains.svh
	$(call shift_run,$(SCANSHIFT)/fault/teq_partition.v,$(SCANSHIFT)/zigzag_teq.v,$(SCANSHIFT)/fault)
	@grep -v '^ *Time:' $(SCANSHIFT)/fault/shift.log | grep -E 'SCANSHIFT|^chain|exit' | head -12
	@! grep -q '^exit 0$$' $(SCANSHIFT)/fault/shift.log && grep -q 'SCANSHIFT FAIL' $(SCANSHIFT)/fault/shift.log
	@echo "scanshift-fault: the cut chain fails the trace and the shift, as it must"

.DEFAULT_GOAL := $(OWN_DEFAULT_GOAL)

# The queue case runs in poppy, since the sign-off command's bench runs are
# all taken; on a copy of the RTL whose extrinsics queue count ignores a
# burst start it must fail.
QUEUE := build/queue
QUEUE_MUTANT := s/if (queue_push \&\& !burst_start) begin/if (queue_push) begin/
.PHONY: queue-case queue-case-fault
queue-case: $(OWN_RTL) tb/zigzag_tb.sv tests/cases/queue.stim tests/cases/queue.exp
	@mkdir -p $(QUEUE)
	timeout $(OWN_TIMEOUT) poppy sim -f tb/zigzag_tb.f --top zigzag_tb --seed 1 --threads $(OWN_THREADS) \
	  +test=queue +cases=tests/cases > $(QUEUE)/rtl.log 2>&1; echo "exit $$?" >> $(QUEUE)/rtl.log
	@grep -E 'BENCH|exit' $(QUEUE)/rtl.log
	@grep -q '^exit 0$$' $(QUEUE)/rtl.log && grep -q 'BENCH PASS' $(QUEUE)/rtl.log

queue-case-fault: $(OWN_RTL) tb/zigzag_tb.sv tests/cases/queue.stim tests/cases/queue.exp
	rm -rf $(QUEUE)/fault && mkdir -p $(QUEUE)/fault
	cp -r rtl $(QUEUE)/fault/rtl
	sed -i '$(QUEUE_MUTANT)' $(QUEUE)/fault/rtl/teq_soft_store.v
	@! cmp -s rtl/teq_soft_store.v $(QUEUE)/fault/rtl/teq_soft_store.v || { echo "FAIL queue case fault: the mutant was not applied"; exit 1; }
	sed 's|^rtl/|$(QUEUE)/fault/rtl/|' tb/zigzag_tb.f > $(QUEUE)/fault/files.f
	timeout $(OWN_TIMEOUT) poppy sim -f $(QUEUE)/fault/files.f --top zigzag_tb --seed 1 --threads $(OWN_THREADS) \
	  +test=queue +cases=tests/cases > $(QUEUE)/fault.log 2>&1; echo "exit $$?" >> $(QUEUE)/fault.log
	@grep -E 'BENCH|exit' $(QUEUE)/fault.log | tail -3
	@grep -q '^exit 1$$' $(QUEUE)/fault.log && ! grep -q 'BENCH PASS' $(QUEUE)/fault.log
	@echo "queue-case-fault: the extrinsics queue count mutant fails the queue case, as it must"
