# run records: where the top's hold buffers sit, and the paths behind the
# release figures, from a finished build
RUNS_OUT ?= build/runs
HOLD_BUFFERS_DB ?= $(TOP)/final.odb
FLAT_PATHS_CORNERS ?= SS FF
FLAT_PATHS_INPUTS ?= u_part3/rst_n u_part3/blk_abort u_part1/ext_gnt u_part5/scan_in[1]
FLAT_PATHS_OUTPUTS ?= u_part0/dcs_data[13] u_part0/ext_data[20] u_part0/lms_data[8] u_part1/sts_turnaround[1]
TOP_PATHS_DB ?= $(TOP)/final.odb

# $(call run_record,name,command); prints the record and fails with it
run_record = mkdir -p $(RUNS_OUT) && rm -f $(RUNS_OUT)/$(1).txt && \
  { $(2); code=$$?; cat $(RUNS_OUT)/$(1).txt 2> /dev/null; grep '^FAIL ' $(RUNS_OUT)/$(1).log; \
    if [ $$code -ne 0 ] || ! grep -q '^pass ' $(RUNS_OUT)/$(1).log; then \
      echo "FAIL $(1): exit status $$code, log $(RUNS_OUT)/$(1).log"; exit 1; fi; }

.PHONY: hold-buffers flat-paths top-paths
hold-buffers:
	@$(call run_record,hold_buffers,DB=$(HOLD_BUFFERS_DB) RESULTS=$(RUNS_OUT)/hold_buffers.txt \
	  $(call layout,runs/hold_buffers.tcl,$(RUNS_OUT)/hold_buffers.log))

flat-paths:
	@for corner in $(FLAT_PATHS_CORNERS); do \
	  $(call run_record,flat_paths_$$corner,CORNER=$$corner PART_DIR=$(FLAT_PART) TOP_DIR=$(FLAT_TOP) \
	    TOP_SDC=$(TOP_SDC) PORTS='$(FLAT_PATHS_INPUTS)' OUTPUTS='$(FLAT_PATHS_OUTPUTS)' \
	    RESULTS=$(RUNS_OUT)/flat_paths_$$corner.txt \
	    $(call layout,runs/flat_paths.tcl,$(RUNS_OUT)/flat_paths_$$corner.log)) || exit 1; \
	done

top-paths:
	@$(call run_record,top_paths,$(TOP_ROUTE_ENV) REPORTS=$(RUNS_OUT) DB_IN=$(TOP_PATHS_DB) \
	  PORTS='$(FLAT_PATHS_INPUTS) $(FLAT_PATHS_OUTPUTS)' RESULTS=$(RUNS_OUT)/top_paths.txt \
	  $(call layout,runs/top_paths.tcl,$(RUNS_OUT)/top_paths.log))

# each group of clock sinks against the clock plan's windows, flat at
# every corner, on the sign-off runs
CLOCK_GROUP_CORNERS ?= SS TT FF
.PHONY: clock-groups
clock-groups:
	@mkdir -p $(RUNS_OUT); status=0; for corner in $(CLOCK_GROUP_CORNERS); do \
	  CORNER=$$corner PART_DIR=$(FLAT_PART) TOP_DIR=$(FLAT_TOP) TOP_SDC=$(TOP_SDC) WINDOWS=checks/clock_windows.txt \
	    $(call layout,checks/clock_groups.tcl,$(RUNS_OUT)/clock_groups_$$corner.log) || status=1; \
	  grep -E '^(reference|group|pass|FAIL) ' $(RUNS_OUT)/clock_groups_$$corner.log || { echo "FAIL clock groups $$corner: no figures"; status=1; }; \
	done; exit $$status

# a routed stage's netlist and parasitics, extracted as the sign-off command
# does (via resistances included), so that the flat checks above can judge a trial before sign-off
TRIAL_DB ?= $(TOP)/9_route.odb
TRIAL_OUT ?= build/trial
.PHONY: trial-parasitics
trial-parasitics:
	@mkdir -p $(TRIAL_OUT)
	@$(TOP_ENV) DB_IN=$(TRIAL_DB) OUT=$(TRIAL_OUT) $(call layout,runs/trial_netlist.tcl,$(TRIAL_OUT)/netlist.log)
	@EXTRACT_LEFS="$(PLATFORM_LEFS) $(PART)/teq_partition.lef" EXTRACT_DEF=$(TRIAL_OUT)/layout/final.def \
	  EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_SPEF=$(TRIAL_OUT)/parasitics/SS.spef \
	  openroad -no_splash -threads $(THREADS) -exit flow/extract_rc.tcl > $(TRIAL_OUT)/parasitics.log 2>&1
	@test -s $(TRIAL_OUT)/parasitics/SS.spef || { echo "FAIL trial parasitics: see $(TRIAL_OUT)"; exit 1; }
	@cp $(TRIAL_OUT)/parasitics/SS.spef $(TRIAL_OUT)/parasitics/TT.spef
	@cp $(TRIAL_OUT)/parasitics/SS.spef $(TRIAL_OUT)/parasitics/FF.spef

# the flow's timing of a routed top against a sign-off run of it: clock
# arrival at each copy's clk pin, flat, and the worst ends of the top's own
# registers and ports. EXTRACTION=signoff reads the sign-off command's
# extraction, own the router's, file the SPEF in CORRELATION_SPEF.
# SHARED_INPUTS=apart, as the top's routed stages run, times the inputs of a
# gate that one net drives one by one, as the sign-off timer does;
# together is the router's own way.
CORRELATION_DB ?= $(TOP)/final.odb
CORRELATION_SIGNOFF ?= build/signoff/zigzag_teq
CORRELATION_FLAT_PART ?= $(FLAT_PART)
CORRELATION_PART ?= $(PART)
CORRELATION_SPEF ?=
EXTRACTION ?= signoff
SHARED_INPUTS ?= apart
CORRELATION_NAME ?= correlation_$(EXTRACTION)$(if $(filter together,$(SHARED_INPUTS)),_together)
CORRELATION_OUT ?= $(RUNS_OUT)/$(CORRELATION_NAME)
CORRELATION_CORNERS := SS TT FF
CORRELATION_ENV = SDC=$(TOP_SDC) CORNERS='SS FF' TOP_HOOKS=$(TOP_HOOKS) REPORTS=$(CORRELATION_OUT) OUT=$(CORRELATION_OUT) \
  PARTITION_LEF=$(CORRELATION_PART)/teq_partition.lef PARTITION_BUDGET_VIEWS=$(CORRELATION_PART)/teq_partition_budget \
  DB_IN=$(CORRELATION_DB) EXTRACTION=$(EXTRACTION) SPEF=$(CORRELATION_SPEF) SHARED_INPUTS=$(SHARED_INPUTS) \
  SIGNOFF_SETUP=$(CORRELATION_SIGNOFF)/timing/func/SS/sta.tsv SIGNOFF_HOLD=$(CORRELATION_SIGNOFF)/timing/func/FF/sta.tsv

# $(call correlation_pins,side,top folder)
correlation_pins = for corner in $(CORRELATION_CORNERS); do \
    CORNER=$$corner MODE=func PART_DIR=$(CORRELATION_FLAT_PART) TOP_DIR=$(2) TOP_SDC=$(TOP_SDC) \
      $(call layout,checks/port_budget.tcl,$(CORRELATION_OUT)/pins/$(1).$$corner.log) || true; \
  done

.PHONY: correlation
correlation:
	@rm -rf $(CORRELATION_OUT)/pins $(CORRELATION_OUT)/slacks.txt && mkdir -p $(CORRELATION_OUT)/pins
	@$(call run_record,$(CORRELATION_NAME),{ { $(CORRELATION_ENV) \
	    $(call layout,runs/correlation.tcl,$(CORRELATION_OUT)/session.log) || \
	    { grep -h '^FAIL ' $(CORRELATION_OUT)/session.log || echo "FAIL correlation: flow session failed in $(CORRELATION_OUT)/session.log"; false; }; } && \
	  $(call correlation_pins,flow,$(CORRELATION_OUT)) && \
	  $(call correlation_pins,signoff,$(CORRELATION_SIGNOFF)) && \
	  python3 runs/correlation.py $(CORRELATION_OUT) $(CORRELATION_SIGNOFF) \
	    $(RUNS_OUT)/$(CORRELATION_NAME)_table.txt $(RUNS_OUT)/$(CORRELATION_NAME).txt; } \
	  > $(RUNS_OUT)/$(CORRELATION_NAME).log 2>&1)
