SYNTH_CMD ?= gatesyn
PNR_CMD ?= laypnr
EQUIV_CMD ?= eqcheck
POPPY_CMD ?= poppy

LEVELS := lsu_bank lsu_req hudson_lsu
SYNTH_RTL ?= rtl/lsu_pkg.sv $(filter-out rtl/lsu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_OUT := $(BUILD)/synth
EQUIV_OUT := $(BUILD)/equiv

.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS))

synth: $(addprefix synth-,$(LEVELS))
	python3 scripts/count_cells.py --slvt-max 25 $(foreach level,$(LEVELS),$(SYNTH_OUT)/$(level)/$(level).v)

# each level alone at the slow corner; the top keeps its partitions as boxes
define synth_level
synth-$(1): $(SYNTH_OUT)/$(1)/$(1).v
	python3 scripts/count_cells.py --slvt-max 25 $$<

$(SYNTH_OUT)/$(1)/$(1).v: $(SYNTH_RTL) constraints/$(1).sdc constraints/port_drivers.sdc tools/synth.tcl
	rm -rf $$(@D)
	mkdir -p $$(@D)
	LSU_MODE=func $(SYNTH_CMD) tools/synth.tcl $(1) $$(@D) $(THREADS) $(SLOTS) $(SYNTH_RTL) > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $$(@D)/synth.log

# EQUIV_NETLIST puts a later netlist of the level in place of the synthesized one
equiv-$(1): $(SYNTH_OUT)/$(1)/$(1).v
	mkdir -p $(EQUIV_OUT)
	SYNTH_CMD=$(SYNTH_CMD) EQUIV_CMD=$(EQUIV_CMD) tools/equiv.sh $(1) $$(or $$(EQUIV_NETLIST),$(SYNTH_OUT)/$(1)/$(1).v) $(SYNTH_OUT)/$(1)/stages $(EQUIV_OUT)/$(1) $(THREADS) $(SLOTS) $(SYNTH_RTL) > $(EQUIV_OUT)/$(1).log 2>&1 || { tail -30 $(EQUIV_OUT)/$(1).log; exit 1; }
	tail -1 $(EQUIV_OUT)/$(1).log
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))
