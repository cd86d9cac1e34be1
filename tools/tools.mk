SYNTH_CMD ?= gatesyn
PNR_CMD ?= laypnr
EQUIV_CMD ?= eqcheck
POPPY_CMD ?= poppy

# repair commands of the ECO stage on a routed layout, for the partitions and for the top
ECO_REPAIR ?= tools/hooks/eco_repair.tcl
ECO_REPAIR_TOP ?= tools/hooks/eco_repair_top.tcl
ECO_ROUTE ?= tools/hooks/eco_route.tcl
# sourced by both repair hooks and by the top's last slew fixes
ECO_SHARED ?= tools/hooks/eco_slew.tcl
ECO_FIX_SLEW ?= tools/hooks/eco_fix_slew.tcl
# setup repair after the top's clock tree
CTS_REPAIR_TOP ?= tools/hooks/cts_repair_top.tcl
# driver sizing on the global routes, for a level that asks for sizes alone
ROUTE_REPAIR ?= tools/hooks/route_repair.tcl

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

# the ECO revision's patch logic for the routed request partition, each ECO mapped on its own; the
# store priority term sits in the release loop and takes the fastest flavour alone
PATCH_FLAVOURS_store_priority := SL
PATCH_FLAVOURS_one_slot := R L SL

$(BUILD)/eco/patch/%_patch.v: eco/%_patch.sv tools/patch_synth.tcl
	mkdir -p $(@D)
	$(SYNTH_CMD) tools/patch_synth.tcl $*_patch $@ $< "$(PATCH_FLAVOURS_$*)" > $(@D)/$*.log 2>&1 || { tail -30 $(@D)/$*.log; exit 1; }

# shift test of a placed level: every chain at once with scan_en held at 1, the kit's RVT models
# (wrapped for the other flavours) and the project's own models of the clock gate and SRAMs. The top
# runs with its placed partitions, whose chains sit at the top scan bits that lsu_pkg sets.
# SHIFT_NETLISTS and SHIFT_CHAINS put other netlists and chain lists in place of the placed ones.
SHIFT_OUT := $(BUILD)/scan_shift
SHIFT_KIT_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SHIFT_SIM_MODELS := $(wildcard sim/*.sv)

SHIFT_NETLISTS_lsu_bank = $(FLOW_OUT)/lsu_bank/place.v
SHIFT_NETLISTS_lsu_req = $(FLOW_OUT)/lsu_req/place.v
SHIFT_NETLISTS_hudson_lsu = $(foreach level,hudson_lsu lsu_req lsu_bank,$(FLOW_OUT)/$(level)/place.v)
SHIFT_CHAINS_lsu_bank = $(FLOW_OUT)/lsu_bank/scan_chains.txt
SHIFT_CHAINS_lsu_req = $(FLOW_OUT)/lsu_req/scan_chains.txt
SHIFT_CHAINS_hudson_lsu = $(FLOW_OUT)/hudson_lsu/scan_chains.txt $(FLOW_OUT)/lsu_req/scan_chains.txt@8 \
  $(foreach bit,40 56 72 88,$(FLOW_OUT)/lsu_bank/scan_chains.txt@$(bit))

.PHONY: $(addprefix scan-shift-,$(LEVELS))

scan-shift-hudson_lsu: place-lsu_req place-lsu_bank

define scan_shift_level
scan-shift-$(1): place-$(1)
	mkdir -p $(SHIFT_OUT)/$(1)
	python3 scripts/scan_shift.py --top $(1) --netlists $$(or $$(SHIFT_NETLISTS),$$(SHIFT_NETLISTS_$(1))) \
	  --chains $$(or $$(SHIFT_CHAINS),$$(SHIFT_CHAINS_$(1))) --models $$(SHIFT_KIT_MODELS) --out $(SHIFT_OUT)/$(1)
	$(POPPY_CMD) sim $(SHIFT_SIM_MODELS) $(SHIFT_OUT)/$(1)/flavours.v $$(or $$(SHIFT_NETLISTS),$$(SHIFT_NETLISTS_$(1))) \
	  $(SHIFT_OUT)/$(1)/scan_shift_tb.sv $$(addprefix -v ,$$(SHIFT_KIT_MODELS)) --top scan_shift_tb -nospecify --threads $(THREADS) \
	  > $(SHIFT_OUT)/$(1)/sim.log 2>&1 || { tail -25 $(SHIFT_OUT)/$(1)/sim.log; exit 1; }
	grep "^SCAN SHIFT PASS" $(SHIFT_OUT)/$(1)/sim.log
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift_level,$(level))))
include tools/poppy.mk
