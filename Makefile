include tools/tools.mk

BUILD ?= build/flow
PART := $(BUILD)/teq_partition
TOP := $(BUILD)/zigzag_teq

RTL ?= $(sort $(wildcard rtl/*.v))
# Two engines a partition come nearest the planned 38,000 cells.
ENGINES ?= 2
PART_SDC := constraints/teq_partition.sdc
TOP_SDC := constraints/zigzag_teq.sdc

PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# The fakerams have no layout and stay empty cells in the GDS.
PLATFORM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

PART_DENSITY ?= 0.70
TOP_DENSITY ?= 0.60

.PHONY: all synth partition views top pictures partition-final top-final clean FORCE
.DELETE_ON_ERROR:
all: top views pictures
synth: $(PART)/synth.v $(TOP)/synth.v
partition: $(PART)/6_placed.odb
views: $(PART)/teq_partition.lef $(PART)/teq_partition_slow.lib $(PART)/teq_partition_typical.lib \
  $(PART)/teq_partition_fast.lib
top: $(TOP)/6_placed.odb
partition-final: $(PART)/final.gds views
top-final: $(TOP)/final.gds
pictures: $(BUILD)/teq_partition.png $(BUILD)/zigzag_teq.png $(BUILD)/teq_partition_routed.png \
  $(BUILD)/zigzag_teq_routed.png

# A stage runs again when the stamp of its inputs changes. The stamp holds
# the hash of each input file and the stage's settings, and is rewritten
# only when that content differs, so dates alone never start a stage.
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
PART_SYNTH_SETTINGS := ENGINES=$(ENGINES) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)
$(eval $(call stamp,$(PART)/synth.stamp,$(RTL) $(PART_SDC) tools/synth.tcl,$(PART_SYNTH_SETTINGS)))
$(PART)/synth.v: $(PART)/synth.stamp
	$(call synthesize,teq_partition,$(RTL),$(PART_SDC),$(PART),ENGINES=$(ENGINES),)

TOP_SYNTH_SETTINGS := $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)
$(eval $(call stamp,$(TOP)/synth.stamp,$(RTL) $(TOP_SDC) tools/synth.tcl,$(TOP_SYNTH_SETTINGS)))
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,zigzag_teq,$(RTL),$(TOP_SDC),$(TOP),,teq_partition)

# partition layout
PART_ENV = SDC=$(PART_SDC) NETLIST=$(PART)/synth.v REPORTS=$(PART)/reports \
  SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 SIGNOFF_MODE=func
PART_COMMON := flow/setup.tcl $(LAYOUT_HOOKS) $(PART_SDC)

$(eval $(call stamp,$(PART)/1_floorplan.stamp,$(PART)/synth.v flow/floorplan_partition.tcl $(PART_COMMON),$(PART_ENV)))
$(PART)/1_floorplan.odb: $(PART)/1_floorplan.stamp
	$(PART_ENV) DB_OUT=$@ $(call layout,flow/floorplan_partition.tcl,$(PART)/1_floorplan.log)

$(eval $(call stamp,$(PART)/2_grid.stamp,$(PART)/1_floorplan.odb flow/grid_partition.tcl $(PART_COMMON),$(PART_ENV)))
$(PART)/2_grid.odb: $(PART)/2_grid.stamp
	$(PART_ENV) DB_IN=$(PART)/1_floorplan.odb DB_OUT=$@ $(call layout,flow/grid_partition.tcl,$(PART)/2_grid.log)

$(eval $(call stamp,$(PART)/3_scan.stamp,$(PART)/2_grid.odb flow/scan_swap.tcl $(PART_COMMON),$(PART_ENV)))
$(PART)/3_scan.odb: $(PART)/3_scan.stamp
	$(PART_ENV) DB_IN=$(PART)/2_grid.odb DB_OUT=$@ $(call layout,flow/scan_swap.tcl,$(PART)/3_scan.log)

$(eval $(call stamp,$(PART)/4_global.stamp,$(PART)/3_scan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/stitch_partition.tcl $(PART_COMMON),$(PART_ENV) $(PART_DENSITY)))
$(PART)/4_global.odb: $(PART)/4_global.stamp
	$(PART_ENV) DB_IN=$(PART)/3_scan.odb DB_OUT=$@ STITCH=stitch_partition.tcl PLACE_DENSITY=$(PART_DENSITY) \
	  $(call layout,flow/global_place.tcl,$(PART)/4_global.log)

$(eval $(call stamp,$(PART)/5_repair.stamp,$(PART)/4_global.odb flow/repair.tcl $(PART_COMMON),$(PART_ENV)))
$(PART)/5_repair.odb: $(PART)/5_repair.stamp
	$(PART_ENV) DB_IN=$(PART)/4_global.odb DB_OUT=$@ $(call layout,flow/repair.tcl,$(PART)/5_repair.log)

$(eval $(call stamp,$(PART)/6_placed.stamp,$(PART)/5_repair.odb flow/detail_place.tcl $(PART_COMMON),$(PART_ENV)))
$(PART)/6_placed.odb: $(PART)/6_placed.stamp
	$(PART_ENV) DB_IN=$(PART)/5_repair.odb DB_OUT=$@ $(call layout,flow/detail_place.tcl,$(PART)/6_placed.log)

# partition clock tree, routing and fill, timed at the slow and fast
# corners. The hold margin leaves room for the 4 to 6 ps that flat timing
# across the levels loses inside a block.
PART_ROUTE_ENV = $(PART_ENV) CORNERS='SS FF' HOLD_MARGIN=10 CLOCK_SKEW=40 CLOCK_SLEW=60 CLOCK_REPAIR=0
PART_ROUTE_COMMON := $(PART_COMMON) flow/reports.tcl $(LAYOUT_HOOKS)

$(eval $(call stamp,$(PART)/7_cts.stamp,$(PART)/6_placed.odb flow/clock_partition.tcl $(PART_ROUTE_COMMON),$(PART_ROUTE_ENV)))
$(PART)/7_cts.odb: $(PART)/7_cts.stamp
	$(PART_ROUTE_ENV) DB_IN=$(PART)/6_placed.odb DB_OUT=$@ $(call layout,flow/clock_partition.tcl,$(PART)/7_cts.log)

$(eval $(call stamp,$(PART)/8_groute.stamp,$(PART)/7_cts.odb flow/global_route.tcl $(PART_ROUTE_COMMON),$(PART_ROUTE_ENV)))
$(PART)/8_groute.odb: $(PART)/8_groute.stamp
	$(PART_ROUTE_ENV) DB_IN=$(PART)/7_cts.odb DB_OUT=$@ $(call layout,flow/global_route.tcl,$(PART)/8_groute.log)

$(eval $(call stamp,$(PART)/9_route.stamp,$(PART)/8_groute.odb flow/detail_route.tcl $(PART_ROUTE_COMMON),$(PART_ROUTE_ENV)))
$(PART)/9_route.odb: $(PART)/9_route.stamp
	$(PART_ROUTE_ENV) DB_IN=$(PART)/8_groute.odb DB_OUT=$@ $(call layout,flow/detail_route.tcl,$(PART)/9_route.log)

$(eval $(call stamp,$(PART)/final.stamp,$(PART)/9_route.odb flow/final.tcl $(PART_ROUTE_COMMON),$(PART_ROUTE_ENV)))
$(PART)/final.odb: $(PART)/final.stamp
	$(PART_ROUTE_ENV) DB_IN=$(PART)/9_route.odb DB_OUT=$@ $(call layout,flow/final.tcl,$(PART)/final.log)
$(PART)/final.def $(PART)/final.v: $(PART)/final.odb

PART_LEFS := $(PLATFORM_LEFS)
PART_GDS := $(PLATFORM_GDS)
$(eval $(call stamp,$(PART)/gds.stamp,$(PART)/final.def $(PART_GDS),gds))
$(PART)/final.gds: $(PART)/gds.stamp
	$(call stream,$(PART)/final.def,teq_partition,$(PART_LEFS),$(PART_GDS),$@,$(PART)/gds.log)

# Views for the top: the LEF of the routed partition, and one Liberty view
# a corner (slow, typical, fast), each from its own session and from the
# constraints without their driving cells.
$(eval $(call stamp,$(PART)/views_sdc.stamp,$(PART_SDC),views))
$(PART)/views.sdc: $(PART)/views_sdc.stamp
	grep -v set_driving_cell $(PART_SDC) > $@

VIEW_INPUTS := $(PART)/final.odb $(PART)/views.sdc flow/views.tcl flow/setup.tcl $(LAYOUT_HOOKS)
$(eval $(call stamp,$(PART)/lef.stamp,$(VIEW_INPUTS),lef))
$(PART)/teq_partition.lef: $(PART)/lef.stamp
	DB_IN=$(PART)/final.odb VIEW=lef OUT=$@ SDC=$(PART)/views.sdc SIGNOFF_MODE=func \
	  $(call layout,flow/views.tcl,$(PART)/view_lef.log)

$(eval $(call stamp,$(PART)/slow.stamp,$(VIEW_INPUTS),slow SS))
$(PART)/teq_partition_slow.lib: $(PART)/slow.stamp
	DB_IN=$(PART)/final.odb VIEW=liberty CORNER=SS OUT=$@ SDC=$(PART)/views.sdc SIGNOFF_MODE=func \
	  $(call layout,flow/views.tcl,$(PART)/view_slow.log)

$(eval $(call stamp,$(PART)/typical.stamp,$(VIEW_INPUTS),typical TT))
$(PART)/teq_partition_typical.lib: $(PART)/typical.stamp
	DB_IN=$(PART)/final.odb VIEW=liberty CORNER=TT OUT=$@ SDC=$(PART)/views.sdc SIGNOFF_MODE=func \
	  $(call layout,flow/views.tcl,$(PART)/view_typical.log)

$(eval $(call stamp,$(PART)/fast.stamp,$(VIEW_INPUTS),fast FF))
$(PART)/teq_partition_fast.lib: $(PART)/fast.stamp
	DB_IN=$(PART)/final.odb VIEW=liberty CORNER=FF OUT=$@ SDC=$(PART)/views.sdc SIGNOFF_MODE=func \
	  $(call layout,flow/views.tcl,$(PART)/view_fast.log)

# Budget views for closing the top: each corner's view with its port arcs
# moved to the partition set's budgets, one for early and one for late
# analysis, against the top's functional clock.
BUDGET_VIEW_SETTINGS := PERIOD=888 SETUP_UNCERTAINTY=27 HOLD_UNCERTAINTY=8
define budget_view
$$(eval $$(call stamp,$(PART)/budget_$(1).stamp,$(PART)/teq_partition_$(1).lib $(PART)/teq_partition_$(1).insertion $(PART_SDC) flow/budget_view.py,$(BUDGET_VIEW_SETTINGS)))
$(PART)/teq_partition_budget_$(1)_min.lib $(PART)/teq_partition_budget_$(1)_max.lib &: $(PART)/budget_$(1).stamp
	$(BUDGET_VIEW_SETTINGS) CORNER=$$(LIBERTY_CORNER_$(1)) python3 flow/budget_view.py $(PART)/teq_partition_$(1).lib $(PART)/teq_partition_$(1).insertion \
	  $(PART_SDC) $(PART)/teq_partition_budget_$(1)_min.lib $(PART)/teq_partition_budget_$(1)_max.lib > $(PART)/budget_$(1).log
endef
$(foreach name,slow typical fast,$(eval $(call budget_view,$(name))))
$(foreach name,slow typical fast,$(PART)/teq_partition_$(name).insertion): $(PART)/teq_partition_%.insertion: $(PART)/teq_partition_%.lib
BUDGET_VIEWS := $(foreach name,slow fast,$(foreach analysis,min max,$(PART)/teq_partition_budget_$(name)_$(analysis).lib))

# top layout, with the partitions as macros; the partitions' clk pins hang
# on a tree of their own whose taps are PIN_TAP_CELL
PIN_TAP_CELL ?= BUFx10_ASAP7_75t_L
PIN_BRANCH_CELL ?= BUFx16f_ASAP7_75t_L
PIN_ROOT_CELL ?= BUFx16f_ASAP7_75t_L
PIN_SPACING ?= 4
PIN_BRANCH_SHARE ?= 0.55
SCAN_HOLD_CELL ?= HB3xp67_ASAP7_75t_L
TOP_ENV = SDC=$(TOP_SDC) NETLIST=$(TOP)/synth.v REPORTS=$(TOP)/reports \
  PARTITION_LEF=$(PART)/teq_partition.lef PARTITION_VIEWS=$(PART)/teq_partition \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 SIGNOFF_MODE=func PIN_TAP_CELL=$(PIN_TAP_CELL) PIN_BRANCH_CELL=$(PIN_BRANCH_CELL) \
  PIN_ROOT_CELL=$(PIN_ROOT_CELL) PIN_SPACING=$(PIN_SPACING) PIN_BRANCH_SHARE=$(PIN_BRANCH_SHARE) \
  SCAN_HOLD_CELL=$(SCAN_HOLD_CELL)
TOP_COMMON := flow/setup.tcl $(LAYOUT_HOOKS) $(TOP_SDC) $(PART)/teq_partition.lef $(PART)/teq_partition_slow.lib

$(eval $(call stamp,$(TOP)/1_floorplan.stamp,$(TOP)/synth.v flow/floorplan_top.tcl $(TOP_COMMON),$(TOP_ENV)))
$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.stamp
	$(TOP_ENV) DB_OUT=$@ $(call layout,flow/floorplan_top.tcl,$(TOP)/1_floorplan.log)

$(eval $(call stamp,$(TOP)/2_grid.stamp,$(TOP)/1_floorplan.odb flow/grid_top.tcl $(TOP_COMMON),$(TOP_ENV)))
$(TOP)/2_grid.odb: $(TOP)/2_grid.stamp
	$(TOP_ENV) DB_IN=$(TOP)/1_floorplan.odb DB_OUT=$@ $(call layout,flow/grid_top.tcl,$(TOP)/2_grid.log)

$(eval $(call stamp,$(TOP)/3_scan.stamp,$(TOP)/2_grid.odb flow/scan_swap.tcl $(TOP_COMMON),$(TOP_ENV)))
$(TOP)/3_scan.odb: $(TOP)/3_scan.stamp
	$(TOP_ENV) DB_IN=$(TOP)/2_grid.odb DB_OUT=$@ $(call layout,flow/scan_swap.tcl,$(TOP)/3_scan.log)

$(eval $(call stamp,$(TOP)/4_global.stamp,$(TOP)/3_scan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/stitch_top.tcl $(TOP_COMMON),$(TOP_ENV) $(TOP_DENSITY)))
$(TOP)/4_global.odb: $(TOP)/4_global.stamp
	$(TOP_ENV) DB_IN=$(TOP)/3_scan.odb DB_OUT=$@ STITCH=stitch_top.tcl PLACE_DENSITY=$(TOP_DENSITY) \
	  $(call layout,flow/global_place.tcl,$(TOP)/4_global.log)

$(eval $(call stamp,$(TOP)/5_repair.stamp,$(TOP)/4_global.odb flow/repair.tcl $(TOP_COMMON),$(TOP_ENV)))
$(TOP)/5_repair.odb: $(TOP)/5_repair.stamp
	$(TOP_ENV) DB_IN=$(TOP)/4_global.odb DB_OUT=$@ $(call layout,flow/repair.tcl,$(TOP)/5_repair.log)

$(eval $(call stamp,$(TOP)/6_placed.stamp,$(TOP)/5_repair.odb flow/detail_place.tcl $(TOP_COMMON),$(TOP_ENV)))
$(TOP)/6_placed.odb: $(TOP)/6_placed.stamp
	$(TOP_ENV) DB_IN=$(TOP)/5_repair.odb DB_OUT=$@ $(call layout,flow/detail_place.tcl,$(TOP)/6_placed.log)

# top clock tree on the planned trunk, routing and fill. Each group of the
# top's registers may get a latency against the partitions' mean register
# arrival at SS; release 1.4 builds them all at 0, since latencies on purpose
# cost more clock power than the hold buffers they save. Clock gates with
# many registers get a larger cell, and hold is padded to a margin that
# covers the flow's extraction reading the tree faster than sign-off's
# (Zigzag-TEQ plan, section Clock, reset, scan and modes).
TOP_HOOKS ?= tools/top_hooks.tcl
CLOCK_GROUP_LATENCY ?= capture 0 launch 0 both 0 gated 0 other 0
TOP_CLOCK_SKEW ?= 40
TOP_CLOCK_SLEW ?= 60
TOP_HOLD_MARGIN ?= 3
CLOCK_GATE_LOADS ?= 16
CLOCK_GATE_CELL ?= ICGx5_ASAP7_75t_L
CLOCK_SETTINGS = CLOCK_GROUP_LATENCY='$(CLOCK_GROUP_LATENCY)' \
  CLOCK_GATE_LOADS=$(CLOCK_GATE_LOADS) CLOCK_GATE_CELL=$(CLOCK_GATE_CELL)
TOP_ROUTE_ENV = $(TOP_ENV) CORNERS='SS FF' HOLD_MARGIN=$(TOP_HOLD_MARGIN) SETUP_MARGIN=5 CLOCK_SKEW=$(TOP_CLOCK_SKEW) CLOCK_SLEW=$(TOP_CLOCK_SLEW) \
  PARTITION_BUDGET_VIEWS=$(PART)/teq_partition_budget TOP_HOOKS=$(TOP_HOOKS)
TOP_ROUTE_COMMON := $(TOP_COMMON) $(PART)/teq_partition_fast.lib $(BUDGET_VIEWS) flow/reports.tcl $(LAYOUT_HOOKS) $(TOP_HOOKS)

$(eval $(call stamp,$(TOP)/7_cts.stamp,$(TOP)/6_placed.odb flow/clock_top.tcl flow/clock_groups.tcl $(TOP_ROUTE_COMMON),$(TOP_ROUTE_ENV) $(CLOCK_SETTINGS)))
$(TOP)/7_cts.odb: $(TOP)/7_cts.stamp
	$(TOP_ROUTE_ENV) $(CLOCK_SETTINGS) DB_IN=$(TOP)/6_placed.odb DB_OUT=$@ $(call layout,flow/clock_top.tcl,$(TOP)/7_cts.log)

$(eval $(call stamp,$(TOP)/8_groute.stamp,$(TOP)/7_cts.odb flow/global_route_top.tcl $(TOP_ROUTE_COMMON),$(TOP_ROUTE_ENV)))
$(TOP)/8_groute.odb: $(TOP)/8_groute.stamp
	$(TOP_ROUTE_ENV) DB_IN=$(TOP)/7_cts.odb DB_OUT=$@ $(call layout,flow/global_route_top.tcl,$(TOP)/8_groute.log)

$(eval $(call stamp,$(TOP)/9_route.stamp,$(TOP)/8_groute.odb flow/detail_route_top.tcl flow/signoff_rc.tcl flow/extract_rc.tcl $(TOP_ROUTE_COMMON),$(TOP_ROUTE_ENV)))
$(TOP)/9_route.odb: $(TOP)/9_route.stamp
	$(TOP_ROUTE_ENV) DB_IN=$(TOP)/8_groute.odb DB_OUT=$@ $(call layout,flow/detail_route_top.tcl,$(TOP)/9_route.log)

# the last hold misses of the routed top in its own extraction, by ECO
HOLD_ECO_MARGIN ?= 1
$(eval $(call stamp,$(TOP)/9_eco.stamp,$(TOP)/9_route.odb flow/hold_eco.tcl flow/signoff_rc.tcl flow/signoff_hold.tcl flow/hold_ends.tcl flow/extract_rc.tcl $(TOP_ROUTE_COMMON),$(TOP_ROUTE_ENV) $(HOLD_ECO_MARGIN)))
$(TOP)/9_eco.odb: $(TOP)/9_eco.stamp
	$(TOP_ROUTE_ENV) HOLD_ECO_MARGIN=$(HOLD_ECO_MARGIN) DB_IN=$(TOP)/9_route.odb DB_OUT=$@ \
	  $(call layout,flow/hold_eco.tcl,$(TOP)/9_eco.log)

# the smaller hold cell on the scan links whose setup share binds, named
# from the port budget check of run R9 (Zigzag-TEQ run record, section
# Release 1.6 (R9))
SCAN_TRIM_PARTS ?= u_part3
SCAN_TRIM_CELL ?= HB1xp67_ASAP7_75t_L
SCAN_TRIM_SETTINGS = SCAN_TRIM_PARTS='$(SCAN_TRIM_PARTS)' SCAN_TRIM_CELL=$(SCAN_TRIM_CELL)
$(eval $(call stamp,$(TOP)/9_trim.stamp,$(TOP)/9_eco.odb flow/scan_trim.tcl flow/signoff_rc.tcl flow/signoff_hold.tcl flow/hold_ends.tcl flow/extract_rc.tcl $(TOP_ROUTE_COMMON),$(TOP_ROUTE_ENV) $(SCAN_TRIM_SETTINGS)))
$(TOP)/9_trim.odb: $(TOP)/9_trim.stamp
	$(TOP_ROUTE_ENV) $(SCAN_TRIM_SETTINGS) DB_IN=$(TOP)/9_eco.odb DB_OUT=$@ \
	  $(call layout,flow/scan_trim.tcl,$(TOP)/9_trim.log)

$(eval $(call stamp,$(TOP)/final.stamp,$(TOP)/9_trim.odb flow/final.tcl $(TOP_ROUTE_COMMON),$(TOP_ROUTE_ENV)))
$(TOP)/final.odb: $(TOP)/final.stamp
	$(TOP_ROUTE_ENV) DB_IN=$(TOP)/9_trim.odb DB_OUT=$@ $(call layout,flow/final.tcl,$(TOP)/final.log)
$(TOP)/final.def $(TOP)/final.v: $(TOP)/final.odb

TOP_LEFS := $(PLATFORM_LEFS) $(PART)/teq_partition.lef
TOP_GDS := $(PLATFORM_GDS) $(PART)/final.gds
$(eval $(call stamp,$(TOP)/gds.stamp,$(TOP)/final.def $(TOP_GDS),gds))
$(TOP)/final.gds: $(TOP)/gds.stamp
	$(call stream,$(TOP)/final.def,zigzag_teq,$(TOP_LEFS),$(TOP_GDS),$@,$(TOP)/gds.log)

# pictures of the placed and routed levels, drawn by OpenROAD from the DEF
PLACED_HIDDEN := M2 M5 M6 M7 M8 M9
ROUTED_HIDDEN := M8 M9
$(eval $(call stamp,$(PART)/picture.stamp,$(PART)/6_placed.def flow/picture.tcl,picture))
$(BUILD)/teq_partition.png: $(PART)/picture.stamp
	DEF=$(PART)/6_placed.def LEFS="$(PLATFORM_LEFS)" OUT=$@ HIDDEN_LAYERS="$(PLACED_HIDDEN)" PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(PART)/picture.log 2>&1

# The placed top is drawn by KLayout instead, with the spine's cells coloured
# by unit, because OpenROAD colours instances only in an open window.
$(eval $(call stamp,$(TOP)/picture.stamp,$(TOP)/6_placed.def $(PART)/teq_partition.lef flow/picture_units.py,picture))
$(BUILD)/zigzag_teq.png: $(TOP)/picture.stamp
	DEF=$(TOP)/6_placed.def LEFS="$(PLATFORM_LEFS) $(PART)/teq_partition.lef" OUT=$@ PICTURE_WIDTH=1600 \
	  $(PYTHON_EXE) flow/picture_units.py > $(TOP)/picture.log 2>&1

$(eval $(call stamp,$(PART)/routed_picture.stamp,$(PART)/final.def flow/picture.tcl,routed picture))
$(BUILD)/teq_partition_routed.png: $(PART)/routed_picture.stamp
	DEF=$(PART)/final.def LEFS="$(PLATFORM_LEFS)" OUT=$@ HIDDEN_LAYERS="$(ROUTED_HIDDEN)" PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(PART)/routed_picture.log 2>&1

$(eval $(call stamp,$(TOP)/routed_picture.stamp,$(TOP)/final.def $(PART)/teq_partition.lef flow/picture.tcl,routed picture))
$(BUILD)/zigzag_teq_routed.png: $(TOP)/routed_picture.stamp
	DEF=$(TOP)/final.def LEFS="$(PLATFORM_LEFS) $(PART)/teq_partition.lef" OUT=$@ HIDDEN_LAYERS="$(ROUTED_HIDDEN)" PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(TOP)/routed_picture.log 2>&1

$(PART)/6_placed.def: $(PART)/6_placed.odb
$(TOP)/6_placed.def: $(TOP)/6_placed.odb

clean:
	rm -rf $(PART) $(TOP) $(BUILD)/teq_partition.png $(BUILD)/zigzag_teq.png \
	  $(BUILD)/teq_partition_routed.png $(BUILD)/zigzag_teq_routed.png

# own checks, equivalence and unit benches
include checks/checks.mk
include tools/own_checks.mk
include tools/equivalence.mk
include tools/unit.mk
include flow/handoff.mk
include runs/runs.mk

# Every level from a clean build to GDS, the sign-off command on both
# levels, the hand-off views read back, and the project's own checks. The
# job counts keep each run within the machine's 47 GB, which the top's run
# passed at the default count, one job a core.
PARTITION_SIGNOFF_JOBS ?= 8
TOP_SIGNOFF_JOBS ?= 6
.PHONY: signoff release test
# Each whole run writes its figures to runs/signoff.csv, which later runs
# and the release bars compare with.
signoff: partition-final top-final
	@status=0; \
	signoff run signoff/teq_partition.toml --record -j $(PARTITION_SIGNOFF_JOBS) || status=1; \
	signoff run signoff/zigzag_teq.toml --record -j $(TOP_SIGNOFF_JOBS) || status=1; \
	for check in handoff handoff-check flat-timing port-budget budget-kept clock-bounds clock-tree ir-sum \
	    check-floorplan fourstate scanshift equivalence unit; do \
	  $(MAKE) -s $$check || status=1; \
	done; \
	exit $$status

# the checks of a landing
test:
	tests/check.sh

# the release bars of both levels, after make signoff and a commit of the
# figures that it recorded, so that the hand-off manifest, written afresh
# here, names a commit without changes
release:
	@test -z "$$(git status --porcelain --untracked-files=no)" || \
	  { echo "FAIL release: the tree has uncommitted changes; commit the sign-off record (runs/signoff.csv) first"; exit 1; }
	@$(MAKE) -s handoff
	@status=0; \
	signoff run signoff/teq_partition.toml --release -j $(PARTITION_SIGNOFF_JOBS) --out build/release/teq_partition || status=1; \
	signoff run signoff/zigzag_teq.toml --release -j $(TOP_SIGNOFF_JOBS) --out build/release/zigzag_teq || status=1; \
	exit $$status
