HANDOFF ?= build/handoff
HANDOFF_LOGS ?= build/handoff_logs
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_MODES ?= func shift
HANDOFF_PART := $(HANDOFF)/teq_partition
HANDOFF_TOP := $(HANDOFF)/zigzag_teq
# the top's layout and sign-off run
HANDOFF_TOP_FLOW ?= $(TOP)
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/zigzag_teq
FLOW_DIR_teq_partition = $(PART)
FLOW_DIR_zigzag_teq = $(HANDOFF_TOP_FLOW)
LIBERTY_NAMES := slow typical fast
LIBERTY_CORNER_slow := SS
LIBERTY_CORNER_typical := TT
LIBERTY_CORNER_fast := FF

HANDOFF_FILES := $(HANDOFF_PART)/teq_partition.gds $(HANDOFF_TOP)/zigzag_teq.gds \
  $(HANDOFF_PART)/teq_partition.lef $(foreach name,$(LIBERTY_NAMES),$(HANDOFF_PART)/teq_partition_$(name).lib) \
  $(foreach level,teq_partition zigzag_teq,$(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level).pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level).$(corner).spef \
      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level).$(mode).$(corner).sdc)) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level).$(mode).sdc))

.PHONY: handoff handoff-check handoff-faults
handoff: $(HANDOFF)/MANIFEST.txt

# the manifest is written afresh on every call, since the commit and the
# state of the tree can change without any view changing
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) flow/manifest.py FORCE
	python3 flow/manifest.py --root $(HANDOFF) --out $@ $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES))

# layouts, abstract and timing views as the flow wrote them
$(HANDOFF_PART)/teq_partition.gds: $(PART)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_TOP)/zigzag_teq.gds: $(HANDOFF_TOP_FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_PART)/teq_partition.lef: $(PART)/teq_partition.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_PART)/teq_partition_%.lib: $(PART)/teq_partition_%.lib
	@mkdir -p $(@D)
	cp $< $@

# netlists from the final databases, with and without supplies
$(HANDOFF_PART)/teq_partition.v $(HANDOFF_PART)/teq_partition.pg.v &: $(PART)/final.odb flow/handoff_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	DB_IN=$< OUT=$(HANDOFF_PART)/teq_partition.v OUT_SUPPLY=$(HANDOFF_PART)/teq_partition.pg.v \
	  $(call layout,flow/handoff_netlist.tcl,$(HANDOFF_LOGS)/netlist_teq_partition.log)
$(HANDOFF_TOP)/zigzag_teq.v $(HANDOFF_TOP)/zigzag_teq.pg.v &: $(HANDOFF_TOP_FLOW)/final.odb flow/handoff_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	DB_IN=$< OUT=$(HANDOFF_TOP)/zigzag_teq.v OUT_SUPPLY=$(HANDOFF_TOP)/zigzag_teq.pg.v \
	  $(call layout,flow/handoff_netlist.tcl,$(HANDOFF_LOGS)/netlist_zigzag_teq.log)

# parasitics as the sign-off run extracted them
$(HANDOFF_PART)/teq_partition.%.spef: $(HANDOFF_SIGNOFF)/teq_partition/parasitics/%.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_TOP)/zigzag_teq.%.spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(@D)
	cp $< $@

# Constraints of each level, mode and corner as plain SDC, written from
# the final layout with its extracted wires, and of each mode with the
# reference pins kept. The top is timed against the partition's views of
# the same corner. The level's own constraints are read in OpenROAD's
# timer, as sign-off reads them, since the layout tool times a reference
# pin differently.
TOP_VIEWS := $(foreach name,$(LIBERTY_NAMES),$(HANDOFF_PART)/teq_partition_$(name).lib)

# OpenROAD's timer takes the clock gates' GCLK arcs, which the kit makes
# conditional on (ENA) + (!ENA * SE), as off while scan_en is held at 1, so
# in shift mode no clock passed a gate. Its sessions read a copy of the
# platform whose sequential libraries leave that condition out, as the
# sign-off runs' own copies do.
TIMER_PLATFORM := $(HANDOFF_LOGS)/platform
$(TIMER_PLATFORM)/lib/NLDM/.done:
	rm -rf $(TIMER_PLATFORM)
	mkdir -p $(@D)
	ln -s $(PLATFORM_DIR)/lef $(TIMER_PLATFORM)/lef
	for file in $(PLATFORM_DIR)/lib/NLDM/*; do ln -s $$file $(@D)/; done
	for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*.lib; do \
	  rm $(@D)/$$(basename $$file); \
	  sed '/timing_type : combinational/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $$file > $(@D)/$$(basename $$file); \
	done
	touch $@
timer = THREADS=$(THREADS) PLATFORM_DIR=$(TIMER_PLATFORM) openroad -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# $(call handoff_sdc,level,mode,corner,sdc,prerequisites,settings)
define handoff_sdc
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc $(if $(filter SS,$(3)),$(HANDOFF)/$(1)/$(1).$(2).sdc) &: $(FLOW_DIR_$(1))/final.def $(4) \
  $(HANDOFF)/$(1)/$(1).$(3).spef flow/handoff_sdc.tcl flow/port_slack.tcl $(TIMER_PLATFORM)/lib/NLDM/.done $(5)
	@mkdir -p $(HANDOFF_LOGS)
	LEVEL=$(1) MODE=$(2) CORNER=$(3) DEF_IN=$(FLOW_DIR_$(1))/final.def SDC=$(4) SPEF=$(HANDOFF)/$(1)/$(1).$(3).spef \
	  OUT=$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc $(if $(filter SS,$(3)),REFERENCE_OUT=$(HANDOFF)/$(1)/$(1).$(2).sdc) \
	  FIGURES=$(HANDOFF_LOGS)/$(1).$(2).$(3).slack $(6) \
	  $$(call timer,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/sdc_$(1).$(2).$(3).log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc,teq_partition,$(mode),$(corner),$(PART_SDC),,)) \
  $(eval $(call handoff_sdc,zigzag_teq,$(mode),$(corner),$(TOP_SDC),$(TOP_VIEWS) $(HANDOFF_PART)/teq_partition.lef,PARTITION_VIEWS=$(HANDOFF_PART)/teq_partition PARTITION_LEF=$(HANDOFF_PART)/teq_partition.lef))))

# Read-back: each view once in the layout tool, as a chip team would read
# it, and the files with reference pins in OpenROAD's timer, whose reading
# of them sign-off takes. A view fails on a warning while it is read, on a
# missing file and on the session's own checks.
HANDOFF_CHECK_FILES ?= $(HANDOFF)
HANDOFF_CHECK_LOGS ?= $(HANDOFF_LOGS)/check
HANDOFF_TOP_DEF ?= $(HANDOFF_TOP_FLOW)/final.def

# $(call readback,view,level,file,log,settings,inputs[,runner])
readback = { $(5) LEVEL=$(2) VIEW=$(1) FILE=$(3) INPUTS="$(6)" $(call $(or $(7),layout),flow/handoff_check.tcl,$(4)); code=$$?; \
  grep -E '^(pass|FAIL|slack) ' $(4); \
  if [ $$code -ne 0 ] && ! grep -q '^FAIL' $(4); then echo "FAIL $(2) $(1) $(notdir $(3)): exit status $$code, log $(4)"; fi; \
  warnings=$$(sed -n '/^view begin$$/,/^view end$$/p' $(4) | grep -c -E '^\[(WARNING|ERROR)'); \
  if [ $$warnings -ne 0 ]; then sed -n '/^view begin$$/,/^view end$$/p' $(4) | grep -m 3 -E '^\[(WARNING|ERROR)'; \
    echo "FAIL $(2) $(1) $(notdir $(3)): $$warnings warnings, log $(4)"; code=1; fi; \
  [ $$code -eq 0 ] && grep -q '^pass ' $(4); }

CHECK_PART := $(HANDOFF_CHECK_FILES)/teq_partition
CHECK_TOP := $(HANDOFF_CHECK_FILES)/zigzag_teq

handoff-check: $(TIMER_PLATFORM)/lib/NLDM/.done
	@mkdir -p $(HANDOFF_CHECK_LOGS); status=0; \
	echo "checksums"; \
	if ! (cd $(HANDOFF_CHECK_FILES) && awk '$$1 !~ /^#/ && NF >= 2 && $$1 != "sha256" { print $$1 "  " $$2 }' MANIFEST.txt | sha256sum --check --quiet --strict); then \
	  echo "FAIL manifest: a file is missing or differs"; status=1; fi; \
	$(call readback,lef,teq_partition,$(CHECK_PART)/teq_partition.lef,$(HANDOFF_CHECK_LOGS)/lef.log,CORNER=TT PARTITION_LEF=$(CHECK_PART)/teq_partition.lef LIBERTY=$(CHECK_PART)/teq_partition_typical.lib DEF=$(HANDOFF_TOP_DEF),$(CHECK_PART)/teq_partition_typical.lib $(HANDOFF_TOP_DEF)) || status=1; \
	$(foreach name,$(LIBERTY_NAMES),$(call readback,liberty,teq_partition,$(CHECK_PART)/teq_partition_$(name).lib,$(HANDOFF_CHECK_LOGS)/liberty_$(name).log,CORNER=$(LIBERTY_CORNER_$(name)) PARTITION_LEF=$(CHECK_PART)/teq_partition.lef,$(CHECK_PART)/teq_partition.lef) || status=1;) \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call readback,spef,teq_partition,$(CHECK_PART)/teq_partition.$(corner).spef,$(HANDOFF_CHECK_LOGS)/spef_teq_partition.$(corner).log,CORNER=$(corner) NETLIST=$(CHECK_PART)/teq_partition.v,$(CHECK_PART)/teq_partition.v) || status=1; \
	  $(call readback,spef,zigzag_teq,$(CHECK_TOP)/zigzag_teq.$(corner).spef,$(HANDOFF_CHECK_LOGS)/spef_zigzag_teq.$(corner).log,CORNER=$(corner) NETLIST=$(CHECK_TOP)/zigzag_teq.v PARTITION_LEF=$(CHECK_PART)/teq_partition.lef PARTITION_VIEWS=$(CHECK_PART)/teq_partition,$(CHECK_TOP)/zigzag_teq.v $(CHECK_PART)/teq_partition.lef) || status=1; \
	  $(foreach mode,$(HANDOFF_MODES), \
	    $(call readback,sdc,teq_partition,$(CHECK_PART)/teq_partition.$(mode).$(corner).sdc,$(HANDOFF_CHECK_LOGS)/sdc_teq_partition.$(mode).$(corner).log,CORNER=$(corner) NETLIST=$(CHECK_PART)/teq_partition.v SPEF=$(CHECK_PART)/teq_partition.$(corner).spef FIGURES=$(HANDOFF_LOGS)/teq_partition.$(mode).$(corner).slack,$(CHECK_PART)/teq_partition.v $(CHECK_PART)/teq_partition.$(corner).spef $(HANDOFF_LOGS)/teq_partition.$(mode).$(corner).slack) || status=1; \
	    $(call readback,sdc,zigzag_teq,$(CHECK_TOP)/zigzag_teq.$(mode).$(corner).sdc,$(HANDOFF_CHECK_LOGS)/sdc_zigzag_teq.$(mode).$(corner).log,CORNER=$(corner) NETLIST=$(CHECK_TOP)/zigzag_teq.v SPEF=$(CHECK_TOP)/zigzag_teq.$(corner).spef PARTITION_LEF=$(CHECK_PART)/teq_partition.lef PARTITION_VIEWS=$(CHECK_PART)/teq_partition FIGURES=$(HANDOFF_LOGS)/zigzag_teq.$(mode).$(corner).slack,$(CHECK_TOP)/zigzag_teq.v $(CHECK_TOP)/zigzag_teq.$(corner).spef $(CHECK_PART)/teq_partition.lef $(HANDOFF_LOGS)/zigzag_teq.$(mode).$(corner).slack) || status=1;)) \
	$(foreach mode,$(HANDOFF_MODES), \
	  $(call readback,sdc,teq_partition,$(CHECK_PART)/teq_partition.$(mode).sdc,$(HANDOFF_CHECK_LOGS)/sdc_teq_partition.$(mode).log,REFERENCE=1 CORNER=SS NETLIST=$(CHECK_PART)/teq_partition.v SPEF=$(CHECK_PART)/teq_partition.SS.spef FIGURES=$(HANDOFF_LOGS)/teq_partition.$(mode).SS.slack,$(CHECK_PART)/teq_partition.v $(CHECK_PART)/teq_partition.SS.spef $(HANDOFF_LOGS)/teq_partition.$(mode).SS.slack,timer) || status=1; \
	  $(call readback,sdc,zigzag_teq,$(CHECK_TOP)/zigzag_teq.$(mode).sdc,$(HANDOFF_CHECK_LOGS)/sdc_zigzag_teq.$(mode).log,REFERENCE=1 CORNER=SS NETLIST=$(CHECK_TOP)/zigzag_teq.v SPEF=$(CHECK_TOP)/zigzag_teq.SS.spef PARTITION_LEF=$(CHECK_PART)/teq_partition.lef PARTITION_VIEWS=$(CHECK_PART)/teq_partition FIGURES=$(HANDOFF_LOGS)/zigzag_teq.$(mode).SS.slack,$(CHECK_TOP)/zigzag_teq.v $(CHECK_TOP)/zigzag_teq.SS.spef $(CHECK_PART)/teq_partition.lef $(HANDOFF_LOGS)/zigzag_teq.$(mode).SS.slack,timer) || status=1;) \
	if [ $$status -eq 0 ]; then echo "pass handoff-check"; else echo "FAIL handoff-check"; fi; \
	exit $$status

# the read-back must fail on damaged copies of the views
handoff-faults:
	@HANDOFF=$(HANDOFF) HANDOFF_LOGS=$(HANDOFF_LOGS) tests/faults/handoff_faults.sh
