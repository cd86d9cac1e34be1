BUILD ?= build
THREADS ?= 4
SLOTS ?= 8

.PHONY: all ci ci-lock ci-function ci-function-eco ci-flow ci-equiv ci-early ci-floorplan ci-scan signoff clean

all: place

include tools/tools.mk
include tb/tb.mk
include protocol/protocol.mk
include flow/flow.mk
include scripts/figures.mk
include eco/eco.mk

# the SRAMs' Liberty with the kit's placeholder energies removed, so that each SRAM's power is the
# specification's 1.5 mW alone; sign-off reads these
POWER_VIEWS := $(foreach macro,fakeregfile_128x64 fakeram7_128x64,$(BUILD)/powerviews/$(macro).lib)

.PHONY: power-views check-power-sources

power-views: $(POWER_VIEWS)

$(BUILD)/powerviews/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/sram_power_views.py
	python3 scripts/sram_power_views.py --out $(@D) $<

# the top's supply sources in its sign-off configuration against the outline and grid
check-power-sources:
	python3 scripts/top_power_sources.py --check signoff/hudson_lsu.toml

SIGNOFF ?= signoff
SIGNOFF_LEVELS := lsu_bank lsu_req hudson_lsu
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# the checks that every landing runs
ci: ci-lock ci-function ci-function-eco ci-flow ci-equiv ci-early ci-floorplan ci-scan check-power-sources count-eco-bad-case

ci-lock:
	$(SIGNOFF) lock

ci-function: power-views
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) \
	    --out $(BUILD)/signoff/ci-function-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci-function failed at:$$failed"; exit 1; fi

# the ECO revision's bench, coverage and mutants on its patched sources
ci-function-eco: eco-src power-views
	$(SIGNOFF) run signoff/lsu_req-eco.toml $(ECO_SIGNOFF_VARS) -j $(THREADS) --only $(CI_FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/ci-function-lsu_req-eco

# the bank partition through global placement, failing on unconstrained endpoints, unmatched
# constraints, illegal macros and unconnected supplies
ci-flow:
	$(MAKE) synth-lsu_bank place-lsu_bank

ci-equiv: ci-flow
	$(MAKE) equiv-lsu_bank EQUIV_NETLIST=$(BUILD)/flow/lsu_bank/place.v

ci-early: ci-flow power-views
	$(MAKE) synth-lsu_req synth-hudson_lsu
	$(SIGNOFF) run signoff/lsu_bank.toml --early $(BUILD)/flow/lsu_bank/place.def --out $(BUILD)/signoff/ci-early-lsu_bank
	$(SIGNOFF) run signoff/lsu_req.toml --early $(BUILD)/synth/lsu_req/lsu_req.v --out $(BUILD)/signoff/ci-early-lsu_req
	$(SIGNOFF) run signoff/hudson_lsu.toml --early $(BUILD)/synth/hudson_lsu/hudson_lsu.v --out $(BUILD)/signoff/ci-early-hudson_lsu

ci-floorplan: ci-flow
	$(MAKE) check-floorplan-lsu_bank check-floorplan-bad-case figures-bad-case

ci-scan: ci-flow
	$(MAKE) scan-shift-lsu_bank

# Every level of both revisions from the checkout to GDS, each whole sign-off run in turn, then the
# project's own checks. It runs outside CI. The sign-off runs wait for one another and for their own
# level's layout, not for the others', so under make -j the partitions' runs go on while the top is laid
# out. A run that fails does not stop the runs after it; the last step names every run and check that
# did not pass, and then exits 1.
SIGNOFF_RUNS := lsu_bank-base lsu_req-base lsu_bank-eco lsu_req-eco hudson_lsu-base hudson_lsu-eco
SIGNOFF_STATUS := $(BUILD)/signoff/status
SIGNOFF_OWN_CHECKS := flat-timing flat-timing-eco check-floorplan layout-figures clock-figures \
  scan-shift-hudson_lsu scan-shift-eco count-eco equiv-eco \
  reset-check-lsu_bank-final reset-check-lsu_req-place reset-check-hudson_lsu-place \
  reset-check-lsu_req-eco reset-check-hudson_lsu-eco

# what each run reads, and the run before it
SIGNOFF_NEEDS_lsu_bank-base := power-views synth-lsu_bank finish-lsu_bank
SIGNOFF_NEEDS_lsu_req-base := power-views synth-lsu_req finish-lsu_req signoff-lsu_bank-base
SIGNOFF_NEEDS_lsu_bank-eco := power-views eco-src patch-lsu_bank signoff-lsu_req-base
SIGNOFF_NEEDS_lsu_req-eco := power-views synth-eco patch-lsu_req patch-chains signoff-lsu_bank-eco
SIGNOFF_NEEDS_hudson_lsu-base := power-views synth-hudson_lsu model-lsu_bank model-lsu_req finish-hudson_lsu \
  signoff-lsu_req-eco
SIGNOFF_NEEDS_hudson_lsu-eco := power-views eco-revision signoff-hudson_lsu-base

.PHONY: $(addprefix signoff-,$(SIGNOFF_RUNS))

# $(1) is the level, $(2) the revision; the run's exit status goes to the status folder
define signoff_level_run
signoff-$(1)-$(2): $$(SIGNOFF_NEEDS_$(1)-$(2))
	@mkdir -p $$(SIGNOFF_STATUS)
	@rm -f $$(SIGNOFF_STATUS)/$(1)-$(2)
	@echo "signoff run: $(1)-$(2)"
	@{ $$(SIGNOFF) run signoff/$(1)$(if $(filter eco,$(2)),-eco).toml $(if $(filter eco,$(2)),$$(ECO_SIGNOFF_VARS)) -j $$(THREADS); \
	  echo $$$$? > $$(SIGNOFF_STATUS)/$(1)-$(2); } 2>&1 | tee $$(SIGNOFF_STATUS)/$(1)-$(2).log
endef
$(foreach level,$(SIGNOFF_LEVELS),$(foreach revision,base eco,$(eval $(call signoff_level_run,$(level),$(revision)))))

signoff: $(addprefix signoff-,$(SIGNOFF_RUNS))
	@failed=""; \
	for run in $(SIGNOFF_RUNS); do \
	  [ "$$(cat $(SIGNOFF_STATUS)/$$run 2>/dev/null)" = 0 ] || failed="$$failed $$run"; \
	done; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed at:$$failed"; exit 1; fi; \
	echo "make signoff: every level of both revisions passed"

clean:
	rm -rf $(BUILD)/*
