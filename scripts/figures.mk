FIGURES_OUT := $(BUILD)/flat
FIGURE_LEVELS := lsu_bank lsu_req hudson_lsu

# The layout stage that the figures read at each level. A level that is not routed yet can be
# read at placement (FIGURES_STAGE_hudson_lsu=place): flat timing then has no parasitics for it
# and the clock figures estimate its wires, with an ideal clock where no tree is built.
FIGURES_STAGE_lsu_bank ?= final
FIGURES_STAGE_lsu_req ?= final
FIGURES_STAGE_hudson_lsu ?= final

# each level's parasitics: the finish stage's own, or else an extraction of its final layout
figures_spef = $(if $(filter final,$(FIGURES_STAGE_$(1))),$(if $(wildcard $(FLOW_OUT)/$(1)/$(1)_ss.spef),$(FLOW_OUT)/$(1)/$(1)_@CORNER@.spef,$(FIGURES_OUT)/$(1).spef))
figures_def = $(FLOW_OUT)/$(1)/$(FIGURES_STAGE_$(1)).def

.PHONY: figures flat-timing clock-figures layout-figures figures-bad-case
.PHONY: $(addprefix flat-timing-,func shift) $(addprefix clock-figures-,$(FIGURE_LEVELS)) $(addprefix layout-figures-,$(FIGURE_LEVELS))

figures: flat-timing clock-figures layout-figures

$(FIGURES_OUT)/%.spef: $(FLOW_OUT)/%/final.def scripts/extract_spef.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@LEVEL=$* THREADS=$(THREADS) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< SPEF=$@ BLOCK_LEFS="$(BLOCK_LEFS_$*)" \
	  $(PNR_RUN) -exit scripts/extract_spef.tcl < /dev/null > $(FIGURES_OUT)/extract_$*.log 2>&1 || \
	  { tail -5 $(FIGURES_OUT)/extract_$*.log; rm -f $@; exit 1; }
	@echo "extracted $@"

# flat timing of the whole design: the top's netlist with each partition's own netlist and parasitics
# under its instances, in both modes, each in a session of its own
FLAT_NETLISTS ?= $(foreach level,hudson_lsu lsu_req lsu_bank,$(FLOW_OUT)/$(level)/$(FIGURES_STAGE_$(level)).v)
FLAT_PARASITICS ?= $(strip $(if $(call figures_spef,hudson_lsu),=$(call figures_spef,hudson_lsu)) \
  $(if $(call figures_spef,lsu_req),u_req=$(call figures_spef,lsu_req)) \
  $(if $(call figures_spef,lsu_bank),$(foreach bank,0 1 2 3,u_bank$(bank)=$(call figures_spef,lsu_bank))))
FLAT_EXTRACTIONS = $(sort $(filter $(FIGURES_OUT)/%.spef,$(foreach entry,$(FLAT_PARASITICS),$(lastword $(subst =, ,$(entry))))))

define flat_mode
flat-timing-$(1): $$(FLAT_EXTRACTIONS)
	@mkdir -p $(FIGURES_OUT)
	@rm -f $(FIGURES_OUT)/flat_timing_$(1).txt
	@LSU_MODE=$(1) THREADS=1 FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP=hudson_lsu \
	  FLAT_PARTITIONS="u_req u_bank0 u_bank1 u_bank2 u_bank3" FLAT_NETLISTS="$$(FLAT_NETLISTS)" \
	  FLAT_PARASITICS="$$(FLAT_PARASITICS)" FLAT_SDC="$(SDC_hudson_lsu)" FLAT_OUT=$(FIGURES_OUT)/flat_timing_$(1).txt \
	  $$(PNR_RUN) -exit scripts/flat_timing.tcl < /dev/null > $(FIGURES_OUT)/flat_timing_$(1).log 2>&1 || \
	  { tail -3 $(FIGURES_OUT)/flat_timing_$(1).log; exit 1; }
endef
$(foreach mode,func shift,$(eval $(call flat_mode,$(mode))))

flat-timing: flat-timing-func flat-timing-shift
	@cat $(FIGURES_OUT)/flat_timing_func.txt $(FIGURES_OUT)/flat_timing_shift.txt > $(FIGURES_OUT)/flat_timing.txt
	@grep -v -E "crossing_[0-9]" $(FIGURES_OUT)/flat_timing.txt

# clock-pin slew, skew and insertion delay at the port registers of each level, at SS
define clock_level
clock-figures-$(1): $$(filter $(FIGURES_OUT)/%.spef,$$(call figures_spef,$(1)))
	@mkdir -p $(FIGURES_OUT)
	@rm -f $(FIGURES_OUT)/clock_$(1).txt
	@LEVEL=$(1) DEF=$$(call figures_def,$(1)) PARASITICS=$$(or $$(subst @CORNER@,ss,$$(call figures_spef,$(1))),placement) \
	  SDC="$$(SDC_$(1))" BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$$(BLOCK_LIBS_$(1))" OUT=$(FIGURES_OUT)/clock_$(1).txt \
	  FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  $$(PNR_RUN) -exit scripts/clock_figures.tcl < /dev/null > $(FIGURES_OUT)/clock_$(1).log 2>&1 || \
	  { grep "^clock_figures:" $(FIGURES_OUT)/clock_$(1).log || tail -3 $(FIGURES_OUT)/clock_$(1).log; exit 1; }
endef
$(foreach level,$(FIGURE_LEVELS),$(eval $(call clock_level,$(level))))

clock-figures: $(addprefix clock-figures-,$(FIGURE_LEVELS))
	@python3 scripts/clock_figures.py --limits-dir signoff --signoff $(SIGNOFF) \
	  --out $(FIGURES_OUT)/clock_figures.txt $(foreach level,$(FIGURE_LEVELS),$(FIGURES_OUT)/clock_$(level).txt)

# utilization, channels between the partitions and SLVT share of each level's layout; every level is
# measured before a miss fails the target
layout_run = LEVEL=$(1) DEF=$(call figures_def,$(1)) OUT=$(FIGURES_OUT)/layout_$(1).txt FLOW_DIR=flow \
  PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(BLOCK_LEFS_$(1))" $(OPENROAD) -exit -no_init -threads 1 scripts/layout_figures.tcl \
  > $(FIGURES_OUT)/layout_$(1).log 2>&1; status=$$?; grep -E "^$(1) |^layout_figures" $(FIGURES_OUT)/layout_$(1).log; \
  [ $$status -eq 0 ]

$(addprefix layout-figures-,$(FIGURE_LEVELS)): layout-figures-%:
	@mkdir -p $(FIGURES_OUT)
	@$(call layout_run,$*)

layout-figures:
	@mkdir -p $(FIGURES_OUT)
	@failed=""; \
	$(foreach level,$(FIGURE_LEVELS),{ $(call layout_run,$(level)); } || failed="$$failed $(level)";) \
	python3 scripts/count_cells.py --slvt-max 25 $(foreach level,$(FIGURE_LEVELS),$(call figures_def,$(level))) || failed="$$failed slvt"; \
	if [ -n "$$failed" ]; then echo "layout figures miss at:$$failed"; exit 1; fi

# every script must fail on a missing or broken input
FIGURES_BAD := $(FIGURES_OUT)/bad_case
figures-bad-case:
	@mkdir -p $(FIGURES_BAD)
	@echo "not a parasitics file" > $(FIGURES_BAD)/broken.spef
	@if LSU_MODE=func FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP=hudson_lsu FLAT_NETLISTS=$(FIGURES_BAD)/missing.v \
	  FLAT_SDC="$(SDC_hudson_lsu)" FLAT_OUT=$(FIGURES_BAD)/flat.txt \
	  $(PNR_RUN) -exit scripts/flat_timing.tcl < /dev/null > $(FIGURES_BAD)/flat_missing.log 2>&1; then \
	  echo "flat_timing passed without its netlist"; exit 1; fi
	@grep -q "^flat_timing: missing input" $(FIGURES_BAD)/flat_missing.log || { echo "flat_timing gave no reason"; exit 1; }
	@if LSU_MODE=func FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP=two_flops FLAT_NETLISTS=tests/cases/figures/two_flops.v \
	  FLAT_PARASITICS="=$(FIGURES_BAD)/broken.spef" FLAT_SDC="$(SDC_lsu_bank)" FLAT_OUT=$(FIGURES_BAD)/flat.txt \
	  $(PNR_RUN) -exit scripts/flat_timing.tcl < /dev/null > $(FIGURES_BAD)/flat_spef.log 2>&1; then \
	  echo "flat_timing passed on a broken parasitics file"; exit 1; fi
	@grep -q "^flat_timing: .* is not a SPEF file" $(FIGURES_BAD)/flat_spef.log || { echo "flat_timing gave no reason"; exit 1; }
	@if LSU_MODE=func FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP=two_flops FLAT_NETLISTS=tests/cases/figures/two_flops.v \
	  FLAT_SDC=tests/cases/figures/two_flops_tight.sdc FLAT_OUT=$(FIGURES_BAD)/flat_tight.txt \
	  $(PNR_RUN) -exit scripts/flat_timing.tcl < /dev/null > $(FIGURES_BAD)/flat_tight.log 2>&1; then \
	  echo "flat_timing passed a design that misses setup"; exit 1; fi
	@grep -q "^flat_timing: mode func misses setup" $(FIGURES_BAD)/flat_tight.log || { echo "flat_timing did not judge the miss"; tail -3 $(FIGURES_BAD)/flat_tight.log; exit 1; }
	@if LEVEL=lsu_bank DEF=$(FIGURES_BAD)/missing.def PARASITICS=placement SDC="$(SDC_lsu_bank)" OUT=$(FIGURES_BAD)/clock.txt \
	  FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) -exit scripts/clock_figures.tcl < /dev/null > $(FIGURES_BAD)/clock.log 2>&1; then \
	  echo "clock_figures passed without its layout"; exit 1; fi
	@grep -q "^clock_figures: missing input" $(FIGURES_BAD)/clock.log || { echo "clock_figures gave no reason"; exit 1; }
	@printf 'level lsu_bank\nclock clk kind flops clock_pins 10 port_pins 2 slew_max_ps none\n' > $(FIGURES_BAD)/clock_lsu_bank.txt
	@if python3 scripts/clock_figures.py --signoff $(SIGNOFF) $(FIGURES_BAD)/clock_lsu_bank.txt > $(FIGURES_BAD)/clock_report.log 2>&1; then \
	  echo "clock_figures.py passed an unreadable figure"; exit 1; fi
	@if LEVEL=lsu_bank DEF=tests/cases/check_floorplan/bad_lsu_bank.def SETTINGS_DIR=tests/cases/check_floorplan \
	  OUT=$(FIGURES_BAD)/layout.txt FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -exit -no_init -threads 1 scripts/layout_figures.tcl > $(FIGURES_BAD)/layout.log 2>&1; then \
	  echo "layout_figures passed a layout off its utilization target"; exit 1; fi
	@grep -q "^layout_figures lsu_bank: 1 figures miss" $(FIGURES_BAD)/layout.log || { echo "layout_figures did not run to its end"; exit 1; }
	@if python3 scripts/count_cells.py --slvt-max 25 tests/cases/figures/slvt_heavy.def > $(FIGURES_BAD)/slvt.log 2>&1; then \
	  echo "count_cells passed a layout with too many SLVT cells"; exit 1; fi
	@grep -q "SLVT share" $(FIGURES_BAD)/slvt.log || { echo "count_cells gave no reason"; exit 1; }
	@echo "figures-bad-case: every script failed on its bad input"
