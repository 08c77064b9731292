include tools/tools.mk

BUILD ?= build/flow
PART := $(BUILD)/teq_partition
TOP := $(BUILD)/zigzag_teq

RTL ?= $(sort $(wildcard rtl/*.v))
# Two engines a partition come nearest the planned 38,000 cells.
ENGINES ?= 2
PART_SDC := constraints/teq_partition.sdc
TOP_SDC := constraints/zigzag_teq.sdc

PART_DENSITY ?= 0.70
TOP_DENSITY ?= 0.60

.PHONY: all synth partition views top pictures clean FORCE
.DELETE_ON_ERROR:
all: top views pictures
synth: $(PART)/synth.v $(TOP)/synth.v
partition: $(PART)/6_placed.odb
views: $(PART)/teq_partition.lef $(PART)/teq_partition_slow.lib $(PART)/teq_partition_typical.lib \
  $(PART)/teq_partition_fast.lib
top: $(TOP)/6_placed.odb
pictures: $(BUILD)/teq_partition.png $(BUILD)/zigzag_teq.png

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
PART_COMMON := flow/setup.tcl $(PART_SDC)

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

# Views for the top: the LEF of the placed partition, and one Liberty view
# a corner (slow, typical, fast), each from its own session and from the
# constraints without their driving cells.
$(eval $(call stamp,$(PART)/views_sdc.stamp,$(PART_SDC),views))
$(PART)/views.sdc: $(PART)/views_sdc.stamp
	grep -v set_driving_cell $(PART_SDC) > $@

VIEW_INPUTS := $(PART)/6_placed.odb $(PART)/views.sdc flow/views.tcl flow/setup.tcl
$(eval $(call stamp,$(PART)/lef.stamp,$(VIEW_INPUTS),lef))
$(PART)/teq_partition.lef: $(PART)/lef.stamp
	DB_IN=$(PART)/6_placed.odb VIEW=lef OUT=$@ SDC=$(PART)/views.sdc SIGNOFF_MODE=func \
	  $(call layout,flow/views.tcl,$(PART)/view_lef.log)

$(eval $(call stamp,$(PART)/slow.stamp,$(VIEW_INPUTS),slow SS))
$(PART)/teq_partition_slow.lib: $(PART)/slow.stamp
	DB_IN=$(PART)/6_placed.odb VIEW=liberty CORNER=SS OUT=$@ SDC=$(PART)/views.sdc SIGNOFF_MODE=func \
	  $(call layout,flow/views.tcl,$(PART)/view_slow.log)

$(eval $(call stamp,$(PART)/typical.stamp,$(VIEW_INPUTS),typical TT))
$(PART)/teq_partition_typical.lib: $(PART)/typical.stamp
	DB_IN=$(PART)/6_placed.odb VIEW=liberty CORNER=TT OUT=$@ SDC=$(PART)/views.sdc SIGNOFF_MODE=func \
	  $(call layout,flow/views.tcl,$(PART)/view_typical.log)

$(eval $(call stamp,$(PART)/fast.stamp,$(VIEW_INPUTS),fast FF))
$(PART)/teq_partition_fast.lib: $(PART)/fast.stamp
	DB_IN=$(PART)/6_placed.odb VIEW=liberty CORNER=FF OUT=$@ SDC=$(PART)/views.sdc SIGNOFF_MODE=func \
	  $(call layout,flow/views.tcl,$(PART)/view_fast.log)

# top layout, with the partitions as macros
TOP_ENV = SDC=$(TOP_SDC) NETLIST=$(TOP)/synth.v REPORTS=$(TOP)/reports \
  PARTITION_LEF=$(PART)/teq_partition.lef PARTITION_LIB=$(PART)/teq_partition_slow.lib \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 SIGNOFF_MODE=func
TOP_COMMON := flow/setup.tcl $(TOP_SDC) $(PART)/teq_partition.lef $(PART)/teq_partition_slow.lib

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

# pictures of the placed levels, drawn by OpenROAD from the DEF
$(eval $(call stamp,$(PART)/picture.stamp,$(PART)/6_placed.def flow/picture.tcl,picture))
$(BUILD)/teq_partition.png: $(PART)/picture.stamp
	DEF=$(PART)/6_placed.def LEFS="$(PLATFORM_LEFS)" OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(PART)/picture.log 2>&1

$(eval $(call stamp,$(TOP)/picture.stamp,$(TOP)/6_placed.def $(PART)/teq_partition.lef flow/picture.tcl,picture))
$(BUILD)/zigzag_teq.png: $(TOP)/picture.stamp
	DEF=$(TOP)/6_placed.def LEFS="$(PLATFORM_LEFS) $(PART)/teq_partition.lef" OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(TOP)/picture.log 2>&1

$(PART)/6_placed.def: $(PART)/6_placed.odb
$(TOP)/6_placed.def: $(TOP)/6_placed.odb

PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

clean:
	rm -rf $(PART) $(TOP) $(BUILD)/teq_partition.png $(BUILD)/zigzag_teq.png
