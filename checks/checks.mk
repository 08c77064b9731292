ifndef checks_included
checks_included := 1

# The utilization target is held once the outline is frozen, which it is
# from RTL freeze on. OUTLINE_FROZEN=0 reports it without holding it.
CHECKS ?= build/checks
OUTLINE_FROZEN ?= 1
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
	  CORNER=$$corner MODE=$$mode PART_DIR=$(FLAT_PART) TOP_DIR=$(FLAT_TOP) TOP_SDC=constraints/zigzag_teq.sdc TOP_HOOKS=$(TOP_HOOKS) \
	    $(call layout,checks/flat_timing.tcl,$(FLAT_OUT)/$$mode.$$corner.log) || status=1; \
	  grep -E '^(flat|port|pass|FAIL) ' $(FLAT_OUT)/$$mode.$$corner.log || { echo "FAIL flat timing $$mode $$corner: no figures"; status=1; }; \
	done; done; exit $$status

# share of the period that the top takes outside each partition
# interface, and the clock arrival at each copy, from the same runs, held
# against the partition constraint set
PORT_BUDGET_MODES ?= func shift
PORT_BUDGET_CORNERS ?= SS TT FF
PORT_BUDGET_INSTANCES ?= u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7
PORT_BUDGET_SDC ?= constraints/zigzag_teq.sdc
PORT_BUDGET_SET ?= constraints/teq_partition.sdc

.PHONY: port-budget port-budget-faults
port-budget:
	@mkdir -p $(FLAT_OUT); status=0; \
	for mode in $(PORT_BUDGET_MODES); do for corner in $(PORT_BUDGET_CORNERS); do \
	  log=$(FLAT_OUT)/budget.$$mode.$$corner.log; \
	  CORNER=$$corner MODE=$$mode PART_DIR=$(FLAT_PART) TOP_DIR=$(FLAT_TOP) TOP_SDC=$(PORT_BUDGET_SDC) TOP_HOOKS=$(TOP_HOOKS) \
	    INSTANCES="$(PORT_BUDGET_INSTANCES)" $(call layout,checks/port_budget.tcl,$$log); code=$$?; \
	  grep -E '^(clock|tap|share|untimed|pass|FAIL) ' $$log; \
	  if [ $$code -ne 0 ] || ! grep -q "^pass port budget $$mode $$corner$$" $$log; then \
	    status=1; grep -q '^FAIL ' $$log || echo "FAIL port budget $$mode $$corner: exit status $$code, log $$log"; \
	  fi; \
	done; done; \
	python3 checks/budget_compare.py $(FLAT_OUT) $(PORT_BUDGET_SET) > $(FLAT_OUT)/budget_set.txt; code=$$?; \
	cat $(FLAT_OUT)/budget_set.txt; [ $$code -eq 0 ] || status=1; \
	exit $$status

port-budget-faults:
	@FLAT_PART=$(FLAT_PART) FLAT_TOP=$(FLAT_TOP) PORT_BUDGET_FAULTS=$(FLAT_OUT)/budget_faults tests/faults/port_budget_faults.sh

# clock insertion and skew through both levels, from the same runs
CLOCK_TREE_PART ?= $(FLAT_PART)
CLOCK_TREE_TOP ?= $(FLAT_TOP)
CLOCK_TREE_SDC ?= constraints/zigzag_teq.sdc
CLOCK_TREE_CORNERS ?= SS TT FF
CLOCK_TREE_OUT ?= build/clock_tree

.PHONY: clock-tree clock-tree-faults
clock-tree:
	@mkdir -p $(CLOCK_TREE_OUT); status=0; \
	for corner in $(CLOCK_TREE_CORNERS); do \
	  start=$$(date +%s); \
	  CORNER=$$corner PART_DIR=$(CLOCK_TREE_PART) TOP_DIR=$(CLOCK_TREE_TOP) TOP_SDC=$(CLOCK_TREE_SDC) \
	    $(call layout,checks/clock_tree.tcl,$(CLOCK_TREE_OUT)/$$corner.log); code=$$?; \
	  grep -E '^(sinks|unclocked|clock tree|pass|FAIL) ' $(CLOCK_TREE_OUT)/$$corner.log; \
	  echo "clock tree $$corner took $$(( $$(date +%s) - start )) s"; \
	  if [ $$code -ne 0 ] || ! grep -q "^pass clock tree $$corner$$" $(CLOCK_TREE_OUT)/$$corner.log; then \
	    status=1; grep -q '^FAIL ' $(CLOCK_TREE_OUT)/$$corner.log || \
	      echo "FAIL clock tree $$corner: exit status $$code, log $(CLOCK_TREE_OUT)/$$corner.log"; \
	  fi; \
	done; exit $$status

clock-tree-faults:
	@CLOCK_TREE_PART=$(CLOCK_TREE_PART) CLOCK_TREE_FAULTS=$(CLOCK_TREE_OUT)/faults tests/faults/clock_tree_faults.sh

# static IR drop of both levels added rail by rail
IR_PART ?= $(FLAT_PART)/report.json
IR_TOP ?= $(FLAT_TOP)/report.json
IR_OUT ?= build/ir_sum

.PHONY: ir-sum ir-sum-faults
ir-sum:
	@python3 checks/ir_sum.py $(IR_PART) $(IR_TOP)

ir-sum-faults:
	@IR_TOP=$(IR_TOP) IR_FAULTS=$(IR_OUT)/faults python3 tests/faults/ir_sum_faults.py

# No budget that release 1.3 kept may be missed, and the clk pins' edges
# and the scan_out least delay stay within the bounds below: the set's
# early edges, and release 1.3's late edges and scan_out least delay, which
# the set's own bracket and budget no longer reach (Zigzag-TEQ budget
# record, section Release 1.3).
BUDGET_BASE ?= runs/excerpts/port_budget_check_r6.txt
CLOCK_BOUNDS ?= SS:305:368.2 TT:240:289.3 FF:205:244.3 scan_out:-29.2

.PHONY: budget-kept budget-kept-fault clock-bounds clock-bounds-fault
budget-kept:
	@test -s $(FLAT_OUT)/budget_set.txt || { echo "FAIL budget kept: no comparison with the set in $(FLAT_OUT)"; exit 1; }; \
	python3 checks/budget_kept.py $(BUDGET_BASE) $(FLAT_OUT)/budget_set.txt

budget-kept-fault:
	@mkdir -p $(FLAT_OUT)/faults; \
	sed -f tests/faults/budget_kept_ext.sed $(BUDGET_BASE) > $(FLAT_OUT)/faults/budget_kept_set.txt; \
	! cmp -s $(BUDGET_BASE) $(FLAT_OUT)/faults/budget_kept_set.txt && \
	! python3 checks/budget_kept.py $(BUDGET_BASE) $(FLAT_OUT)/faults/budget_kept_set.txt > $(FLAT_OUT)/faults/budget_kept.txt && \
	grep -q '^FAIL ext input least delay: kept' $(FLAT_OUT)/faults/budget_kept.txt && \
	echo "budget-kept-fault: a budget missed in a damaged copy fails the check, as it must"

clock-bounds:
	@test -s $(FLAT_OUT)/budget_set.txt || { echo "FAIL clock bounds: no comparison with the set in $(FLAT_OUT)"; exit 1; }; \
	python3 checks/clock_bounds.py $(FLAT_OUT)/budget_set.txt "$(CLOCK_BOUNDS)"

# the measured comparison with the FF late edge moved past its bound
clock-bounds-fault:
	@test -s $(FLAT_OUT)/budget_set.txt || { echo "FAIL clock bounds fault: no comparison with the set in $(FLAT_OUT)"; exit 1; }; \
	mkdir -p $(FLAT_OUT)/faults; \
	sed -f tests/faults/clock_bounds_late.sed $(FLAT_OUT)/budget_set.txt > $(FLAT_OUT)/faults/clock_bounds_set.txt; \
	! cmp -s $(FLAT_OUT)/budget_set.txt $(FLAT_OUT)/faults/clock_bounds_set.txt && \
	! python3 checks/clock_bounds.py $(FLAT_OUT)/faults/clock_bounds_set.txt "$(CLOCK_BOUNDS)" > $(FLAT_OUT)/faults/clock_bounds.txt && \
	grep -q '^FAIL clk pin FF: .* to 250.0 ps' $(FLAT_OUT)/faults/clock_bounds.txt && \
	echo "clock-bounds-fault: an FF late edge past its bound in a damaged copy fails the check, as it must"

endif
