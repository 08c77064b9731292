# Release 1.3 is release 1.2 with the patches in eco/ applied, in name
# order, to a copy of the sources in the build folder. The copy's design
# description names the copied files, so the sign-off command reads the
# patched RTL, bench and model from there.
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE := $(RTL) design.json $(wildcard model/*.py) $(wildcard tb/*.sv tb/*.f tb/*.py) $(wildcard tests/cases/*.*)
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

$(eval $(call stamp,$(ECO_DIR)/sources.stamp,$(ECO_BASE) $(ECO_PATCHES) eco/design_paths.py,sources))
$(ECO_DIR)/design.json: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_paths.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

.PHONY: eco-sources
eco-sources: $(ECO_DIR)/design.json

# The patched RTL's synthesis is the reference that the ECO'd top is proved
# against. It is not laid out.
ECO_TOP := $(BUILD)/zigzag_teq_eco
$(eval $(call stamp,$(ECO_TOP)/synth.stamp,$(ECO_DIR)/sources.stamp $(TOP_SDC) tools/synth.tcl,$(TOP_SYNTH_SETTINGS)))
$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.stamp $(ECO_DIR)/design.json
	$(call synthesize,zigzag_teq,$(ECO_RTL),$(TOP_SDC),$(ECO_TOP),,teq_partition)

# the change's own logic in cells, joined to the routed top's registers
ECO_LOGIC := eco/teq_read_clear_logic.v
ECO_LOGIC_SDC := eco/teq_read_clear_logic.sdc
ECO_PORTS := eco/read_clear_ports.txt
$(eval $(call stamp,$(ECO_TOP)/logic.stamp,$(ECO_LOGIC) $(ECO_LOGIC_SDC) tools/eco_synth.tcl,$(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)))
$(ECO_TOP)/logic/synth.v: $(ECO_TOP)/logic.stamp
	$(call synthesize_logic,teq_read_clear_logic,$(ECO_LOGIC),$(ECO_LOGIC_SDC),$(ECO_TOP)/logic)

# The start is the frozen flow's routed top before fill, as DEF for the
# sign-off command's comparison and as the netlist that the change joins.
$(eval $(call stamp,$(ECO_TOP)/start.stamp,$(TOP)/9_route.odb flow/eco_start.tcl,start))
$(ECO_TOP)/start.def $(ECO_TOP)/start.v &: $(ECO_TOP)/start.stamp
	DB_IN=$(TOP)/9_route.odb DEF_OUT=$(ECO_TOP)/start.def VERILOG_OUT=$(ECO_TOP)/start.v \
	  $(call layout,flow/eco_start.tcl,$(ECO_TOP)/start.log)

$(eval $(call stamp,$(ECO_TOP)/netlist.stamp,$(ECO_TOP)/start.v $(ECO_TOP)/logic/synth.v $(ECO_PORTS) flow/eco_netlist.py,u_status.read_clear.))
$(ECO_TOP)/eco.v: $(ECO_TOP)/netlist.stamp
	python3 flow/eco_netlist.py $(ECO_TOP)/start.v $(ECO_TOP)/logic/synth.v $(ECO_PORTS) u_status.read_clear. $@ \
	  > $(ECO_TOP)/netlist.log

# new cells placed and globally routed, then routed in detail and repaired,
# then filled; each on the nets of the change alone
ECO_ENV = $(TOP_ROUTE_ENV) ECO_HOOKS=tools/eco_hooks.tcl REPORTS=$(ECO_TOP)/reports
ECO_COMMON := $(TOP_ROUTE_COMMON) tools/eco_hooks.tcl

$(eval $(call stamp,$(ECO_TOP)/1_place.stamp,$(TOP)/9_route.odb $(ECO_TOP)/eco.v flow/eco_place.tcl $(ECO_COMMON),$(ECO_ENV)))
$(ECO_TOP)/1_place.odb: $(ECO_TOP)/1_place.stamp
	$(ECO_ENV) DB_IN=$(TOP)/9_route.odb ECO_NETLIST=$(ECO_TOP)/eco.v DB_OUT=$@ \
	  $(call layout,flow/eco_place.tcl,$(ECO_TOP)/1_place.log)

$(eval $(call stamp,$(ECO_TOP)/2_route.stamp,$(ECO_TOP)/1_place.odb flow/eco_route.tcl $(ECO_COMMON),$(ECO_ENV)))
$(ECO_TOP)/2_route.odb: $(ECO_TOP)/2_route.stamp
	$(ECO_ENV) DB_IN=$(ECO_TOP)/1_place.odb DB_OUT=$@ $(call layout,flow/eco_route.tcl,$(ECO_TOP)/2_route.log)

$(eval $(call stamp,$(ECO_TOP)/final.stamp,$(ECO_TOP)/2_route.odb flow/final.tcl $(ECO_COMMON),$(ECO_ENV)))
$(ECO_TOP)/final.odb: $(ECO_TOP)/final.stamp
	$(ECO_ENV) DB_IN=$(ECO_TOP)/2_route.odb DB_OUT=$@ $(call layout,flow/final.tcl,$(ECO_TOP)/final.log)
$(ECO_TOP)/final.def $(ECO_TOP)/final.v: $(ECO_TOP)/final.odb

$(eval $(call stamp,$(ECO_TOP)/gds.stamp,$(ECO_TOP)/final.def $(TOP_GDS),gds))
$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.stamp
	$(call stream,$(ECO_TOP)/final.def,zigzag_teq,$(TOP_LEFS),$(TOP_GDS),$@,$(ECO_TOP)/gds.log)

.PHONY: eco eco-route
eco-route: $(ECO_TOP)/2_route.odb
eco: $(ECO_TOP)/final.gds $(ECO_TOP)/synth.v $(ECO_TOP)/start.def

# The ECO'd top's own checks, on its sign-off run beside the partition's.
# Each reuses the release 1.2 check with the ECO'd top's files.
ECO_SIGNOFF ?= build/signoff/zigzag_teq_eco
ECO_CHECKS ?= build/eco_checks
ECO_BUDGET_BASE ?= runs/excerpts/port_budget_check_r5.txt
ECO_HANDOFF ?= build/handoff_eco
ECO_HANDOFF_SETTINGS = HANDOFF=$(ECO_HANDOFF) HANDOFF_LOGS=$(ECO_HANDOFF)_logs HANDOFF_TOP_FLOW=$(ECO_TOP) \
  HANDOFF_TOP_SIGNOFF=$(ECO_SIGNOFF)

.PHONY: eco-handoff eco-handoff-check eco-flat-timing eco-port-budget eco-budget-kept-fault eco-clock-tree \
  eco-ir-sum eco-floorplan eco-fourstate eco-scanshift eco-checks

eco-handoff:
	@$(MAKE) -s handoff $(ECO_HANDOFF_SETTINGS)
eco-handoff-check:
	@$(MAKE) -s handoff-check $(ECO_HANDOFF_SETTINGS)

eco-flat-timing:
	@$(MAKE) -s flat-timing FLAT_PART=$(FLAT_PART) FLAT_TOP=$(ECO_SIGNOFF) FLAT_OUT=$(ECO_CHECKS)/flat

# The budgets that release 1.2 kept must stay kept; those it missed are
# shown with both figures.
eco-port-budget:
	@$(MAKE) -s port-budget FLAT_PART=$(FLAT_PART) FLAT_TOP=$(ECO_SIGNOFF) FLAT_OUT=$(ECO_CHECKS)/flat; \
	test -s $(ECO_CHECKS)/flat/budget_set.txt || { echo "FAIL port budget: no comparison with the set"; exit 1; }; \
	python3 checks/budget_kept.py $(ECO_BUDGET_BASE) $(ECO_CHECKS)/flat/budget_set.txt

eco-budget-kept-fault:
	@mkdir -p $(ECO_CHECKS)/faults; \
	sed -f tests/faults/budget_kept_ext.sed $(ECO_BUDGET_BASE) > $(ECO_CHECKS)/faults/budget_set.txt; \
	! cmp -s $(ECO_BUDGET_BASE) $(ECO_CHECKS)/faults/budget_set.txt && \
	! python3 checks/budget_kept.py $(ECO_BUDGET_BASE) $(ECO_CHECKS)/faults/budget_set.txt > $(ECO_CHECKS)/faults/budget_kept.txt && \
	grep -q '^FAIL ext input least delay: kept' $(ECO_CHECKS)/faults/budget_kept.txt && \
	echo "eco-budget-kept-fault: a budget missed in a damaged copy fails the check, as it must"

eco-clock-tree:
	@$(MAKE) -s clock-tree CLOCK_TREE_PART=$(FLAT_PART) CLOCK_TREE_TOP=$(ECO_SIGNOFF) CLOCK_TREE_OUT=$(ECO_CHECKS)/clock_tree

eco-ir-sum:
	@$(MAKE) -s ir-sum IR_PART=$(FLAT_PART)/report.json IR_TOP=$(ECO_SIGNOFF)/report.json

# floorplan targets and SLVT share on the ECO'd top before fill
eco-floorplan: $(ECO_TOP)/2_route.def
	@status=0; \
	echo "zigzag_teq floorplan after the ECO"; \
	$(call layout_check,checks/floorplan.tcl,zigzag_teq,$(ECO_TOP)/2_route.def,$(TOP_LAYERS),floorplan_eco) || status=1; \
	echo "SLVT share after the ECO"; \
	$(call layout_check,checks/slvt_share.tcl,zigzag_teq,$(ECO_TOP)/2_route.def,,slvt_eco) || status=1; \
	exit $$status
$(ECO_TOP)/2_route.def: $(ECO_TOP)/2_route.odb

# the four-state reset check on the patched RTL
eco-fourstate: $(ECO_DIR)/design.json
	@mkdir -p $(ECO_CHECKS)/fourstate
	@$(call fourstate_run,$(ECO_SRC)/rtl,$(ECO_CHECKS)/fourstate/rtl.log)
	@grep -v '^ *Time:' $(ECO_CHECKS)/fourstate/rtl.log | grep -E 'FOURSTATE|unknown:|run:|reset|exit'
	@grep -q '^exit 0$$' $(ECO_CHECKS)/fourstate/rtl.log && grep -q 'FOURSTATE PASS' $(ECO_CHECKS)/fourstate/rtl.log

# scan shift through every chain of the ECO'd top, the partitions as placed
ECO_SCAN_FLOW := $(ECO_CHECKS)/flow
$(ECO_SCAN_FLOW)/zigzag_teq/6_placed.odb: $(ECO_TOP)/2_route.odb
	@mkdir -p $(@D)
	ln -sfn $(abspath $(PART)) $(ECO_SCAN_FLOW)/teq_partition
	ln -sfn $(abspath $<) $@
eco-scanshift: $(ECO_SCAN_FLOW)/zigzag_teq/6_placed.odb
	@$(MAKE) -s scanshift OWN_FLOW=$(ECO_SCAN_FLOW) SCANSHIFT=$(ECO_CHECKS)/scanshift

eco-checks:
	@status=0; \
	for check in eco-handoff eco-handoff-check eco-flat-timing eco-port-budget eco-budget-kept-fault eco-clock-tree \
	    eco-ir-sum eco-floorplan eco-fourstate eco-scanshift; do \
	  echo "== $$check"; $(MAKE) -s $$check || status=1; \
	done; \
	exit $$status
equivalence-zigzag_teq_eco: $(ECO_DIR)/design.json

# pictures of the ECO'd top: routed, and the window around the new cells
$(eval $(call stamp,$(ECO_TOP)/routed_picture.stamp,$(ECO_TOP)/final.def $(PART)/teq_partition.lef flow/picture.tcl,routed picture))
$(BUILD)/zigzag_teq_eco_routed.png: $(ECO_TOP)/routed_picture.stamp
	DEF=$(ECO_TOP)/final.def LEFS="$(PLATFORM_LEFS) $(PART)/teq_partition.lef" OUT=$@ HIDDEN_LAYERS="$(ROUTED_HIDDEN)" PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(ECO_TOP)/routed_picture.log 2>&1

$(eval $(call stamp,$(ECO_TOP)/eco_picture.stamp,$(ECO_TOP)/2_route.def $(ECO_TOP)/2_route.cells flow/picture_eco.py,eco picture))
$(BUILD)/zigzag_teq_eco_cells.png: $(ECO_TOP)/eco_picture.stamp
	DEF=$(ECO_TOP)/2_route.def NEW_CELLS=$(ECO_TOP)/2_route.cells LEFS="$(PLATFORM_LEFS) $(PART)/teq_partition.lef" OUT=$@ \
	  PICTURE_WIDTH=1000 $(PYTHON_EXE) flow/picture_eco.py > $(ECO_TOP)/eco_picture.log 2>&1
$(ECO_TOP)/2_route.cells: $(ECO_TOP)/2_route.odb

.PHONY: eco-pictures
eco-pictures: $(BUILD)/zigzag_teq_eco_routed.png $(BUILD)/zigzag_teq_eco_cells.png
