GATESIM_OUT = $(BUILD)/gatesim
GATESIM_KIT_MODELS = $(SHIFT_KIT_MODELS)
GATESIM_SIM_MODELS := $(wildcard sim/*.sv)
GATESIM_THREADS ?= 2

# four-state reset check: every register and SRAM word starts unknown, and each run of a level prints its
# outputs every clk cycle for scripts/reset_check.py to judge
RESET_CHECK_OUT = $(GATESIM_OUT)/reset_check
RESET_CHECK_LEVELS := lsu_bank lsu_req hudson_lsu

RESET_CHECK_STAGES_lsu_bank ?= synth place final
RESET_CHECK_STAGES_lsu_req ?= synth place
RESET_CHECK_STAGES_hudson_lsu ?= synth place

RESET_CHECK_RUNS_lsu_bank := core
RESET_CHECK_RUNS_lsu_req := both core_first apb_first
RESET_CHECK_RUNS_hudson_lsu := both core_first apb_first

# the top runs on its partitions' netlists of the same stage
RESET_CHECK_NETLISTS_lsu_bank_synth = $(SYNTH_OUT)/lsu_bank/lsu_bank.v
RESET_CHECK_NETLISTS_lsu_bank_place = $(FLOW_OUT)/lsu_bank/place.v
RESET_CHECK_NETLISTS_lsu_bank_final = $(FLOW_OUT)/lsu_bank/final.v
RESET_CHECK_NETLISTS_lsu_req_synth = $(SYNTH_OUT)/lsu_req/lsu_req.v
RESET_CHECK_NETLISTS_lsu_req_place = $(FLOW_OUT)/lsu_req/place.v
RESET_CHECK_NETLISTS_hudson_lsu_synth = $(foreach level,hudson_lsu lsu_req lsu_bank,$(SYNTH_OUT)/$(level)/$(level).v)
RESET_CHECK_NETLISTS_hudson_lsu_place = $(foreach level,hudson_lsu lsu_req lsu_bank,$(FLOW_OUT)/$(level)/place.v)

.PHONY: $(addprefix reset-check-,$(RESET_CHECK_LEVELS)) reset-check-bad-case gatesim-ones

reset-check-lsu_bank: synth-lsu_bank place-lsu_bank finish-lsu_bank
reset-check-lsu_req: synth-lsu_req place-lsu_req
reset-check-hudson_lsu: $(foreach level,$(RESET_CHECK_LEVELS),synth-$(level) place-$(level))

# netlists are copied first, so a build that rewrites them meanwhile cannot mix two versions
define reset_check_stage
.PHONY: reset-check-$(1)-$(2)
reset-check-$(1)-$(2):
	@rm -rf $(RESET_CHECK_OUT)/$(1)-$(2)
	@mkdir -p $(RESET_CHECK_OUT)/$(1)-$(2)/netlists
	@for netlist in $$(RESET_CHECK_NETLISTS_$(1)_$(2)); do \
	  cp $$$$netlist $(RESET_CHECK_OUT)/$(1)-$(2)/netlists/$$$$(basename $$$$(dirname $$$$netlist)).v || exit 1; \
	done
	@cd $(RESET_CHECK_OUT)/$(1)-$(2)/netlists && sha256sum *.v > ../netlists.sha256
	@python3 scripts/reset_check.py wrappers --netlists $(RESET_CHECK_OUT)/$(1)-$(2)/netlists/*.v \
	  --models $$(GATESIM_KIT_MODELS) --out $(RESET_CHECK_OUT)/$(1)-$(2)/flavours.v > /dev/null
	@for run in $(RESET_CHECK_RUNS_$(1)); do \
	  $$(POPPY_CMD) sim $(GATESIM_SIM_MODELS) $(RESET_CHECK_OUT)/$(1)-$(2)/flavours.v \
	    $(RESET_CHECK_OUT)/$(1)-$(2)/netlists/*.v tb/reset_check/$(1)_reset_tb.sv \
	    $$(addprefix -v ,$$(GATESIM_KIT_MODELS)) --top $(1)_reset_tb -nospecify --threads $(GATESIM_THREADS) \
	    +run=$$$$run > $(RESET_CHECK_OUT)/$(1)-$(2)/$$$$run.log 2>&1 \
	    || { grep -v '^SAMPLE' $(RESET_CHECK_OUT)/$(1)-$(2)/$$$$run.log | tail -20; exit 1; }; \
	done
	@echo "$(1) $(2):"
	@python3 scripts/reset_check.py check --top $(1) --netlists $(RESET_CHECK_OUT)/$(1)-$(2)/netlists/*.v \
	  --logs $(foreach run,$(RESET_CHECK_RUNS_$(1)),$(RESET_CHECK_OUT)/$(1)-$(2)/$(run).log) \
	  > $(RESET_CHECK_OUT)/$(1)-$(2)/verdict.txt; status=$$$$?; cat $(RESET_CHECK_OUT)/$(1)-$(2)/verdict.txt; exit $$$$status
endef
$(foreach level,$(RESET_CHECK_LEVELS),$(foreach stage,$(RESET_CHECK_STAGES_$(level)),\
  $(eval $(call reset_check_stage,$(level),$(stage)))))

# every stage runs, and the level fails if any stage does
define reset_check_level
reset-check-$(1):
	@$$(MAKE) --no-print-directory -k -f $$(firstword $$(MAKEFILE_LIST)) \
	  $(foreach stage,$(RESET_CHECK_STAGES_$(1)),reset-check-$(1)-$(stage))
endef
$(foreach level,$(RESET_CHECK_LEVELS),$(eval $(call reset_check_level,$(level))))

# the check must fail on a netlist whose valid comes from a register without reset, and on a log whose
# simulation stopped early
RESET_CHECK_BAD = tests/cases/reset_check
reset-check-bad-case:
	@rm -rf $(RESET_CHECK_OUT)/bad_case
	@mkdir -p $(RESET_CHECK_OUT)/bad_case
	@$(POPPY_CMD) sim $(RESET_CHECK_BAD)/pulse_unit.v $(RESET_CHECK_BAD)/pulse_unit_reset_tb.sv \
	  $(addprefix -v ,$(GATESIM_KIT_MODELS)) --top pulse_unit_reset_tb -nospecify \
	  > $(RESET_CHECK_OUT)/bad_case/core.log 2>&1 || { tail -20 $(RESET_CHECK_OUT)/bad_case/core.log; exit 1; }
	@if python3 scripts/reset_check.py check --top pulse_unit --netlists $(RESET_CHECK_BAD)/pulse_unit.v \
	  --control ready valid --data data --logs $(RESET_CHECK_OUT)/bad_case/core.log \
	  > $(RESET_CHECK_OUT)/bad_case/verdict.txt; then \
	  echo "reset_check passed a valid without reset"; exit 1; \
	fi
	@grep "control X/Z: valid," $(RESET_CHECK_OUT)/bad_case/verdict.txt || \
	  { echo "reset_check failed the bad case for another reason"; cat $(RESET_CHECK_OUT)/bad_case/verdict.txt; exit 1; }
	@grep -v "RESET_CHECK END" $(RESET_CHECK_OUT)/bad_case/core.log > $(RESET_CHECK_OUT)/bad_case/cut.log
	@if python3 scripts/reset_check.py check --top pulse_unit --netlists $(RESET_CHECK_BAD)/pulse_unit.v \
	  --control ready --data valid data --data-x report --logs $(RESET_CHECK_OUT)/bad_case/cut.log \
	  > $(RESET_CHECK_OUT)/bad_case/cut.txt; then \
	  echo "reset_check passed a simulation that did not reach its end"; exit 1; \
	fi
	@grep "did not reach its end" $(RESET_CHECK_OUT)/bad_case/cut.txt

# the bench on the synthesized netlists from an all-ones start, in four states. The kit's flop models keep
# QN as their state, so -initreg 0 starts every register at 1; the SRAM models of sim/ones_start start
# every word at all ones, and the probe fails the run if the outputs do not show 1 before the first edge.
GATESIM_NETLISTS ?= $(foreach level,hudson_lsu lsu_req lsu_bank,$(SYNTH_OUT)/$(level)/$(level).v)
GATESIM_TB_SOURCES ?= tb/lsu_reference.sv tb/hudson_lsu_tb.sv
GATESIM_RUNS ?= $(TB_RUNS)
GATESIM_ONES_OUT = $(GATESIM_OUT)/ones
GATESIM_ONES_MODELS := sim/ICGx1_ASAP7_75t_R.sv $(wildcard sim/ones_start/*.sv)

gatesim-ones: $(foreach level,hudson_lsu lsu_req lsu_bank,synth-$(level))
	@rm -rf $(GATESIM_ONES_OUT)
	@mkdir -p $(GATESIM_ONES_OUT)/netlists $(GATESIM_ONES_OUT)/tb
	@for netlist in $(GATESIM_NETLISTS); do \
	  cp $$netlist $(GATESIM_ONES_OUT)/netlists/$$(basename $$(dirname $$netlist)).v || exit 1; \
	done
	@cp $(GATESIM_TB_SOURCES) $(GATESIM_ONES_OUT)/tb/
	@cd $(GATESIM_ONES_OUT) && sha256sum netlists/*.v tb/*.sv > inputs.sha256
	@python3 scripts/reset_check.py wrappers --netlists $(GATESIM_ONES_OUT)/netlists/*.v \
	  --models $(GATESIM_KIT_MODELS) --out $(GATESIM_ONES_OUT)/flavours.v > /dev/null
	@status=0; for run in $(GATESIM_RUNS); do \
	  args=$$(echo $$run | sed 's/+/ +/g; s/^ //'); \
	  name=$$(echo $$run | sed 's/^+//; s/+/,/g'); \
	  log=$(GATESIM_ONES_OUT)/$$name.log; \
	  start=$$(date +%s); \
	  $(POPPY_CMD) sim rtl/lsu_pkg.sv $(addprefix $(GATESIM_ONES_OUT)/tb/,$(notdir $(GATESIM_TB_SOURCES))) \
	    tb/ones_start_probe.sv $(GATESIM_ONES_MODELS) $(GATESIM_ONES_OUT)/flavours.v $(GATESIM_ONES_OUT)/netlists/*.v \
	    $(addprefix -v ,$(GATESIM_KIT_MODELS)) --top hudson_lsu_tb --top ones_start_probe -nospecify -initreg 0 \
	    --threads $(GATESIM_THREADS) $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  probe=$$(grep -c '^ONES START PASS' $$log); \
	  figures=$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | tr '\n' ' '); \
	  printf "%-20s %5d s  exit %s  start %s  %-12s %s\n" "$$name" $$(( $$(date +%s) - start )) "$$code" \
	    "$$([ $$probe = 1 ] && echo ones || echo NOT-ONES)" "$$last" "$$figures"; \
	  [ $$code = 0 ] && [ $$probe = 1 ] && [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status
