ifndef checks_included
checks_included := 1

# The utilization target is held only with OUTLINE_FROZEN=1, which is set
# from RTL freeze on, because until then the outline follows the cell area.
CHECKS ?= build/checks
OUTLINE_FROZEN ?= 0
CHECK_FLOW ?= flow
PART_LAYERS ?= $(filter SIGNAL_LAYERS=% CLOCK_LAYERS=%,$(PART_ENV))
TOP_LAYERS ?= $(filter SIGNAL_LAYERS=% CLOCK_LAYERS=%,$(TOP_ENV))

# $(call layout_check,script,level,def,layers,name); prints the check's
# lines and fails with it
layout_check = mkdir -p $(dir $(CHECKS)/$(5)) && rm -f $(CHECKS)/$(5).txt && \
  { LEVEL=$(2) DEF=$(3) $(4) PARTITION_LEF=$(PART)/teq_partition.lef FLOW=$(CHECK_FLOW) \
    OUTLINE_FROZEN=$(OUTLINE_FROZEN) RESULTS=$(CHECKS)/$(5).txt \
    $(call layout,$(1),$(CHECKS)/$(5).log); code=$$?; \
    cat $(CHECKS)/$(5).txt 2> /dev/null; \
    if [ $$code -ne 0 ]; then echo "FAIL $(5) exit status $$code, log $(CHECKS)/$(5).log"; fi; \
    [ $$code -eq 0 ]; }

.PHONY: check-floorplan check-layout check-floorplan-faults
check-floorplan:
	@status=0; \
	echo "teq_partition floorplan"; \
	$(call layout_check,checks/floorplan.tcl,teq_partition,$(PART)/6_placed.def,$(PART_LAYERS),floorplan_partition) || status=1; \
	echo "zigzag_teq floorplan"; \
	$(call layout_check,checks/floorplan.tcl,zigzag_teq,$(TOP)/6_placed.def,$(TOP_LAYERS),floorplan_top) || status=1; \
	echo "SLVT share"; \
	$(call layout_check,checks/slvt_share.tcl,teq_partition,$(PART)/6_placed.def,,slvt_partition) || status=1; \
	$(call layout_check,checks/slvt_share.tcl,zigzag_teq,$(TOP)/6_placed.def,,slvt_top) || status=1; \
	exit $$status

# one check on one DEF, for damaged copies
CHECK_SCRIPT ?= checks/floorplan.tcl
CHECK_LEVEL ?= teq_partition
CHECK_DEF ?= $(PART)/6_placed.def
CHECK_NAME ?= layout
CHECK_LAYERS ?= $(if $(filter zigzag_teq,$(CHECK_LEVEL)),$(TOP_LAYERS),$(PART_LAYERS))
check-layout:
	@$(call layout_check,$(CHECK_SCRIPT),$(CHECK_LEVEL),$(CHECK_DEF),$(CHECK_LAYERS),$(CHECK_NAME))

# every check above must fail on a damaged copy
check-floorplan-faults:
	@tests/faults/run_layout_faults.sh

# flat timing of both levels from the sign-off runs' netlists and parasitics
FLAT_PART ?= build/signoff/teq_partition
FLAT_TOP ?= build/signoff/zigzag_teq
FLAT_OUT ?= build/flat

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT); status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  CORNER=$$corner MODE=$$mode PART_DIR=$(FLAT_PART) TOP_DIR=$(FLAT_TOP) TOP_SDC=constraints/zigzag_teq.sdc \
	    $(call layout,checks/flat_timing.tcl,$(FLAT_OUT)/$$mode.$$corner.log) || status=1; \
	  grep -E '^(flat|port|pass|FAIL) ' $(FLAT_OUT)/$$mode.$$corner.log || { echo "FAIL flat timing $$mode $$corner: no figures"; status=1; }; \
	done; done; exit $$status

endif
