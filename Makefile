BUILD ?= build
THREADS ?= 4
SLOTS ?= 8

.PHONY: all ci ci-lock ci-function ci-flow ci-equiv ci-early ci-floorplan ci-scan clean

all: place

include tools/tools.mk
include tb/tb.mk
include protocol/protocol.mk
include flow/flow.mk

SIGNOFF ?= signoff
SIGNOFF_LEVELS := lsu_bank lsu_req hudson_lsu
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants

# the checks that every landing runs
ci: ci-lock ci-function ci-flow ci-equiv ci-early ci-floorplan ci-scan

ci-lock:
	$(SIGNOFF) lock

ci-function:
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) \
	    --out $(BUILD)/signoff/ci-function-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci-function failed at:$$failed"; exit 1; fi

# the bank partition through global placement, failing on unconstrained endpoints, unmatched
# constraints, illegal macros and unconnected supplies
ci-flow:
	$(MAKE) synth-lsu_bank place-lsu_bank

ci-equiv: ci-flow
	$(MAKE) equiv-lsu_bank EQUIV_NETLIST=$(BUILD)/flow/lsu_bank/place.v

ci-early: ci-flow
	$(MAKE) synth-lsu_req synth-hudson_lsu
	$(SIGNOFF) run signoff/lsu_bank.toml --early $(BUILD)/flow/lsu_bank/place.def --out $(BUILD)/signoff/ci-early-lsu_bank
	$(SIGNOFF) run signoff/lsu_req.toml --early $(BUILD)/synth/lsu_req/lsu_req.v --out $(BUILD)/signoff/ci-early-lsu_req
	$(SIGNOFF) run signoff/hudson_lsu.toml --early $(BUILD)/synth/hudson_lsu/hudson_lsu.v --out $(BUILD)/signoff/ci-early-hudson_lsu

ci-floorplan: ci-flow
	$(MAKE) check-floorplan-lsu_bank check-floorplan-bad-case

ci-scan: ci-flow
	$(MAKE) scan-shift-lsu_bank

clean:
	rm -rf $(BUILD)/*
