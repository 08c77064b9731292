# Unit testbenches of the engine, the decoder lane, the partition and the
# top, each on the simulator. A run passes on exit status 0 with its pass line.
UNIT_DEFAULT_GOAL := $(.DEFAULT_GOAL)

UNIT_THREADS ?= 2
UNIT_TIMEOUT ?= 300
UNIT := build/unit

ENGINE_VECTORS := $(sort $(wildcard tests/cases/unit/engine_*.vec))
SISO_VECTORS := $(sort $(wildcard tests/cases/unit/siso_*.vec))
PARTITION_TESTS := basic stream abort errors reset slow

# readout hold and eager starts at each engine count of the accepted range,
# and the other tests at the counts above the default
PARTITION_ENGINE_TESTS := $(foreach t,hold eager,$(foreach n,2 3 4,$(t)_e$(n))) \
  $(foreach t,$(PARTITION_TESTS),$(foreach n,3 4,$(t)_e$(n)))

UNIT_LOGS := $(patsubst tests/cases/unit/%.vec,$(UNIT)/%.log,$(ENGINE_VECTORS) $(SISO_VECTORS)) \
  $(patsubst tests/cases/unit/%.vec,$(UNIT)/%_stalls.log,$(ENGINE_VECTORS)) \
  $(patsubst %,$(UNIT)/partition_%.log,$(PARTITION_TESTS) $(PARTITION_ENGINE_TESTS)) $(UNIT)/top_smoke.log

# $(call unit_run,bench,log,plusargs)
unit_run = mkdir -p $(UNIT) && \
  { timeout $(UNIT_TIMEOUT) poppy sim -f tb/unit/$(1)_tb.f --top $(1)_tb --seed 1 \
  --threads $(UNIT_THREADS) $(3) > $(2) 2>&1; echo "exit $$?" >> $(2); }

# $(call unit_passed,log,pass line)
unit_passed = grep -q '^exit 0$$' $(1) && grep -q '$(2)' $(1)

.PHONY: unit unit-fault FORCE

unit: $(UNIT_LOGS)
	@failed=0; \
	for log in $(UNIT_LOGS); do \
	  case $$log in \
	    */engine_*) line='engine_tb: 1 passed, 0 failed' ;; \
	    */siso_*) line='siso_tb: PASS' ;; \
	    */partition_*) line='BENCH PASS' ;; \
	    */top_smoke*) line='top_smoke_tb: PASS' ;; \
	  esac; \
	  if grep -q '^exit 0$$' $$log && grep -q "$$line" $$log; then \
	    echo "pass  $$(basename $$log .log)"; \
	  else \
	    echo "FAIL  $$(basename $$log .log), see $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "unit: $$failed of $(words $(UNIT_LOGS)) runs failed"; \
	test $$failed -eq 0

# Every run is made again on each call and writes its log whatever the
# outcome, so that the summary above judges all of them and no stale log
# stands in for a run.
$(UNIT)/engine_%.log: tests/cases/unit/engine_%.vec FORCE
	$(call unit_run,engine,$@,+vec=$<)

# the same jobs under random store and output stalls, with one reset cut
# into the first job
ENGINE_STALLS := +seed=7 +grant=60 +ready=60 +block=25 +midreset=30

$(UNIT)/engine_%_stalls.log: tests/cases/unit/engine_%.vec FORCE
	$(call unit_run,engine,$@,+vec=$< $(ENGINE_STALLS))

$(UNIT)/siso_%.log: tests/cases/unit/siso_%.vec FORCE
	$(call unit_run,siso,$@,+vec=$<)

$(UNIT)/partition_%.log: FORCE
	$(call unit_run,partition,$@,+test=$*)

$(foreach t,$(PARTITION_ENGINE_TESTS),$(eval $(UNIT)/partition_$(t).log: FORCE ; \
  $$(call unit_run,partition,$$@,+test=$(firstword $(subst _e, ,$(t))) -G ENGINES=$(lastword $(subst _e, ,$(t))))))

$(UNIT)/top_smoke.log: FORCE
	$(call unit_run,top_smoke,$@,)

# One expected word changed in a copy of a decoder vector file must fail
# the decoder lane bench, at that word.
unit-fault: tests/faults/unit_expected_word.awk tests/cases/unit/siso_clean.vec
	rm -rf $(UNIT)/fault && mkdir -p $(UNIT)/fault
	awk -f tests/faults/unit_expected_word.awk tests/cases/unit/siso_clean.vec > $(UNIT)/fault/siso_clean.vec
	@test "$$(diff tests/cases/unit/siso_clean.vec $(UNIT)/fault/siso_clean.vec | grep -c '^>')" = 1
	$(call unit_run,siso,$(UNIT)/fault/siso_clean.log,+vec=$(UNIT)/fault/siso_clean.vec)
	@grep -E 'got|siso_tb:|^exit' $(UNIT)/fault/siso_clean.log | head -4
	@! { $(call unit_passed,$(UNIT)/fault/siso_clean.log,siso_tb: PASS); }
	@grep -q 'codeword 0 word 0: got' $(UNIT)/fault/siso_clean.log
	@echo "unit-fault: the changed word fails the decoder lane bench, as it must"
	$(MAKE) -s unit-rtl-fault FAULT_PATCH=soft_store_hold_staged FAULT_TEST=hold
	$(MAKE) -s unit-rtl-fault FAULT_PATCH=slots_room_receiving FAULT_TEST=eager
	$(MAKE) -s unit-top-fault FAULT_PATCH=collector_ready_stale

# A copy of the RTL with one mend taken back must fail the partition test
# that covers it, at every engine count.
FAULT_PATCH ?=
FAULT_TEST ?=

.PHONY: unit-rtl-fault unit-top-fault

unit-rtl-fault: tests/faults/$(FAULT_PATCH).patch tb/unit/partition_tb.f
	rm -rf $(UNIT)/$(FAULT_PATCH) && mkdir -p $(UNIT)/$(FAULT_PATCH)
	cp -r rtl $(UNIT)/$(FAULT_PATCH)/rtl
	patch -s -p1 -d $(UNIT)/$(FAULT_PATCH) < tests/faults/$(FAULT_PATCH).patch
	sed 's|^rtl/|$(UNIT)/$(FAULT_PATCH)/rtl/|' tb/unit/partition_tb.f > $(UNIT)/$(FAULT_PATCH)/partition_tb.f
	@for n in 2 3 4; do \
	  log=$(UNIT)/$(FAULT_PATCH)/$(FAULT_TEST)_e$$n.log; \
	  { timeout $(UNIT_TIMEOUT) poppy sim -f $(UNIT)/$(FAULT_PATCH)/partition_tb.f --top partition_tb --seed 1 \
	    --threads $(UNIT_THREADS) +test=$(FAULT_TEST) -G ENGINES=$$n > $$log 2>&1; echo "exit $$?" >> $$log; }; \
	  if grep -q '^exit 0$$' $$log && grep -q 'BENCH PASS' $$log; then \
	    echo "unit-rtl-fault: $(FAULT_PATCH) passes $(FAULT_TEST) at $$n engines"; exit 1; \
	  fi; \
	  grep -q 'BENCH FAIL' $$log || { echo "unit-rtl-fault: $(FAULT_TEST) at $$n engines did not run to its end"; exit 1; }; \
	  echo "unit-rtl-fault: $(FAULT_PATCH) fails $(FAULT_TEST) at $$n engines: $$(grep -m1 'ERROR' $$log | cut -c1-120)"; \
	done

# the top's bench on a copy with the collector's mend taken back
unit-top-fault: tests/faults/$(FAULT_PATCH).patch tb/unit/top_smoke_tb.f
	rm -rf $(UNIT)/$(FAULT_PATCH) && mkdir -p $(UNIT)/$(FAULT_PATCH)
	cp -r rtl $(UNIT)/$(FAULT_PATCH)/rtl
	patch -s -p1 -d $(UNIT)/$(FAULT_PATCH) < tests/faults/$(FAULT_PATCH).patch
	sed 's|^rtl/|$(UNIT)/$(FAULT_PATCH)/rtl/|' tb/unit/top_smoke_tb.f > $(UNIT)/$(FAULT_PATCH)/top_smoke_tb.f
	{ timeout $(UNIT_TIMEOUT) poppy sim -f $(UNIT)/$(FAULT_PATCH)/top_smoke_tb.f --top top_smoke_tb --seed 1 \
	  --threads $(UNIT_THREADS) > $(UNIT)/$(FAULT_PATCH)/top_smoke.log 2>&1; echo "exit $$?" >> $(UNIT)/$(FAULT_PATCH)/top_smoke.log; }
	@! { $(call unit_passed,$(UNIT)/$(FAULT_PATCH)/top_smoke.log,top_smoke_tb: PASS); }
	@grep -q 'take while not ready' $(UNIT)/$(FAULT_PATCH)/top_smoke.log
	@echo "unit-top-fault: $(FAULT_PATCH) fails the top bench: $$(grep -m1 'take while not ready' $(UNIT)/$(FAULT_PATCH)/top_smoke.log | cut -c1-120)"

.DEFAULT_GOAL := $(UNIT_DEFAULT_GOAL)
