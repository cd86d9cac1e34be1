# The ECO revision: the base design with ECO A (store priority) and ECO B (one slot per bank access).
# Its RTL and bench are the committed ones with the patches applied to a copy. Its request partition
# is the routed base layout with the patch logic added by script; the banks and the top's own layout
# are the base ones, and the top's GDS takes the patched partition.
ECO_OUT := $(BUILD)/eco
ECO_SRC := $(ECO_OUT)/src
ECO_FLOW := $(ECO_OUT)/flow
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SYNTH_RTL))
ECO_REQ := $(ECO_FLOW)/lsu_req
ECO_TOP := $(ECO_FLOW)/hudson_lsu
ECO_PATCH_NETLISTS := $(ECO_OUT)/patch/store_priority_patch.v $(ECO_OUT)/patch/one_slot_patch.v

# the revision's sign-off runs read these paths in place of the base ones
ECO_SIGNOFF_VARS := -D revision=eco -D source=$(ECO_SRC) -D synth=$(ECO_OUT)/synth -D layout=$(ECO_FLOW)

.PHONY: eco-src synth-eco patch-lsu_req patch-views patch-chains patch-lsu_bank patch-hudson_lsu eco-revision

eco-revision: patch-hudson_lsu patch-chains synth-eco

eco-src: $(ECO_SRC)/stamp

# Design files name their sources from the project's root, so the copies name the patched ones.
$(ECO_SRC)/stamp: $(ECO_PATCHES) $(SYNTH_RTL) $(wildcard tb/*.sv sim/*.sv designs/*.json) design.json scripts/eco_sources.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb sim designs design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_sources.py $(ECO_SRC)
	touch $@

synth-eco: eco-src
	$(MAKE) synth-lsu_req SYNTH_OUT=$(ECO_OUT)/synth SYNTH_RTL="$(ECO_RTL)"

# the patch logic on the routed partition, then fill, extraction and GDS as for the base
patch-lsu_req: $(ECO_PATCH_NETLISTS) finish-lsu_req
	@mkdir -p $(ECO_REQ)
	@LSU_MODE=func THREADS=$(FLOW_THREADS_lsu_req) OUTLINE=$(OUTLINE_lsu_req) LEVEL=lsu_req OUT=$(ECO_REQ) BASE=$(FLOW_OUT)/lsu_req \
	  FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) SDC="$(SDC_lsu_req)" PATCH_NETLISTS="$(ECO_PATCH_NETLISTS)" \
	  $(STAGE) $(ECO_REQ)/patch.sha256 \
	  "$(FLOW_OUT)/lsu_req/final.odb $(ECO_PATCH_NETLISTS) $(SDC_lsu_req) flow/read_corners.tcl $(OUTLINE_FILES_lsu_req) flow/eco_patch.tcl flow/lsu_req.tcl" \
	  "$(ECO_REQ)/patch.odb $(ECO_REQ)/chain_inserts.txt" \
	  $(PNR_RUN) flow/eco_patch.tcl
	@LSU_MODE=func THREADS=$(FLOW_THREADS_lsu_req) OUTLINE=$(OUTLINE_lsu_req) LEVEL=lsu_req OUT=$(ECO_REQ) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC="$(SDC_lsu_req)" FINISH_FROM=patch \
	  $(STAGE) $(ECO_REQ)/finish.sha256 \
	  "$(ECO_REQ)/patch.odb $(SDC_lsu_req) flow/read_corners.tcl $(OUTLINE_FILES_lsu_req) flow/finish.tcl flow/lsu_req.tcl" \
	  "$(ECO_REQ)/final.odb $(ECO_REQ)/final.def $(ECO_REQ)/final.v $(foreach view,ss tt ff,$(ECO_REQ)/lsu_req_$(view).spef)" \
	  $(PNR_RUN) flow/finish.tcl
	@LEVEL=lsu_req PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(STAGE) $(ECO_REQ)/gds.sha256 \
	  "$(ECO_REQ)/final.def flow/gds.py $(GDS_LEFS) $(GDS_CELLS)" \
	  "$(ECO_REQ)/lsu_req.gds" \
	  $(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_REQ)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fake*' --out $(ECO_REQ)/lsu_req.gds

# timing views and abstract of the patched partition, a corner to a session
patch-views: patch-lsu_req
	@for corner in SS TT FF; do \
	  view=$$(echo $$corner | tr A-Z a-z); \
	  LSU_MODE=layout THREADS=$(FLOW_THREADS_lsu_req) OUTLINE=$(OUTLINE_lsu_req) LEVEL=lsu_req OUT=$(ECO_REQ) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner \
	    MODEL_SDC="$(MODEL_SDC_lsu_req)" MODEL_FROM=final \
	    $(STAGE) $(ECO_REQ)/model_$$corner.sha256 \
	    "$(ECO_REQ)/final.odb $(ECO_REQ)/lsu_req_$$view.spef $(MODEL_SDC_lsu_req) $(MODEL_SCRIPTS)" \
	    "$(ECO_REQ)/lsu_req_$$view.lib" \
	    $(PNR_RUN) flow/model.tcl || exit 1; \
	done

# chain list of the patched partition: each new flop follows the base flop it was placed beside
patch-chains: patch-lsu_req scripts/eco_chains.py
	python3 scripts/eco_chains.py --chains $(FLOW_OUT)/lsu_req/scan_chains.txt --inserts $(ECO_REQ)/chain_inserts.txt \
	  --out $(ECO_REQ)/scan_chains.txt

# The bank's layout and views are the base ones, copied so that the revision's runs find every level
# in one place.
patch-lsu_bank: finish-lsu_bank model-lsu_bank
	@mkdir -p $(ECO_FLOW)/lsu_bank
	cp $(foreach file,final.def lsu_bank.gds lsu_bank.lef lsu_bank_ss.lib lsu_bank_tt.lib lsu_bank_ff.lib,$(FLOW_OUT)/lsu_bank/$(file)) $(ECO_FLOW)/lsu_bank/

# The top's layout is the base one: its GDS is merged again with the patched partition.
patch-hudson_lsu: patch-views patch-lsu_bank finish-hudson_lsu
	@mkdir -p $(ECO_TOP)
	cp $(TOP_OUT)/final.def $(ECO_TOP)/
	@LEVEL=hudson_lsu PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(STAGE) $(ECO_TOP)/gds.sha256 \
	  "$(TOP_OUT)/final.def flow/gds.py $(GDS_LEFS) $(ECO_REQ)/lsu_req.lef $(FLOW_OUT)/lsu_bank/lsu_bank.lef $(GDS_CELLS) $(FLOW_OUT)/lsu_bank/lsu_bank.gds $(ECO_REQ)/lsu_req.gds" \
	  "$(ECO_TOP)/hudson_lsu.gds" \
	  $(KLAYOUT_PYTHON) flow/gds.py --def $(TOP_OUT)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) $(FLOW_OUT)/lsu_bank/lsu_bank.lef $(ECO_REQ)/lsu_req.lef --gds $(GDS_CELLS) \
	  --blocks $(FLOW_OUT)/lsu_bank/lsu_bank.gds $(ECO_REQ)/lsu_req.gds --allow-empty 'fake*' \
	  --out $(ECO_TOP)/hudson_lsu.gds

# the project's own checks on the revision's request partition and top
.PHONY: equiv-eco scan-shift-eco count-eco flat-timing-eco

equiv-eco: synth-eco patch-lsu_req
	$(MAKE) equiv-lsu_req SYNTH_OUT=$(ECO_OUT)/synth SYNTH_RTL="$(ECO_RTL)" EQUIV_NETLIST=$(ECO_REQ)/final.v EQUIV_OUT=$(ECO_OUT)/equiv

scan-shift-eco: patch-chains
	$(MAKE) scan-shift-lsu_req SHIFT_OUT=$(ECO_OUT)/scan_shift SHIFT_NETLISTS=$(ECO_REQ)/final.v SHIFT_CHAINS=$(ECO_REQ)/scan_chains.txt
	$(MAKE) scan-shift-hudson_lsu SHIFT_OUT=$(ECO_OUT)/scan_shift \
	  SHIFT_NETLISTS="$(FLOW_OUT)/hudson_lsu/place.v $(ECO_REQ)/final.v $(FLOW_OUT)/lsu_bank/place.v" \
	  SHIFT_CHAINS="$(FLOW_OUT)/hudson_lsu/scan_chains.txt $(ECO_REQ)/scan_chains.txt@8 $(foreach bit,40 56 72 88,$(FLOW_OUT)/lsu_bank/scan_chains.txt@$(bit))"

count-eco: patch-lsu_req scripts/eco_count.py
	python3 scripts/eco_count.py --base $(FLOW_OUT)/lsu_req/final.def --patched $(ECO_REQ)/final.def

# The ECO terms may spend the release loop's 100 ps reserve, so here the loop has only to meet the period.
flat-timing-eco: patch-lsu_req finish-hudson_lsu
	$(MAKE) flat-timing FIGURES_OUT=$(ECO_OUT)/flat LOOP_MARGIN_PS=0 \
	  FLAT_NETLISTS="$(FLOW_OUT)/hudson_lsu/final.v $(ECO_REQ)/final.v $(FLOW_OUT)/lsu_bank/final.v" \
	  FLAT_PARASITICS="=$(FLOW_OUT)/hudson_lsu/hudson_lsu_@CORNER@.spef u_req=$(ECO_REQ)/lsu_req_@CORNER@.spef $(foreach bank,0 1 2 3,u_bank$(bank)=$(FLOW_OUT)/lsu_bank/lsu_bank_@CORNER@.spef)"

# four-state reset check of the patched partition alone and under the top
RESET_CHECK_NETLISTS_lsu_req_eco = $(ECO_REQ)/final.v
RESET_CHECK_NETLISTS_hudson_lsu_eco = $(FLOW_OUT)/hudson_lsu/place.v $(ECO_REQ)/final.v $(FLOW_OUT)/lsu_bank/place.v
$(eval $(call reset_check_stage,lsu_req,eco))
$(eval $(call reset_check_stage,hudson_lsu,eco))

# the count must fail on a patch with a cell of no ECO, a removed and a moved base cell, and an empty ECO
count-eco-bad-case:
	@mkdir -p $(BUILD)
	@if python3 scripts/eco_count.py --base tests/cases/eco_count/base.def --patched tests/cases/eco_count/patched.def \
	  --max-moved 0 > $(BUILD)/eco_count_bad_case.log 2>&1; then \
	  echo "eco_count passed a patch that breaks its limits"; exit 1; fi
	@for reason in "belong to no ECO" "base cells removed" "base cells moved, over 0" "ECO B adds no cell"; do \
	  grep -q "$$reason" $(BUILD)/eco_count_bad_case.log || { echo "eco_count missed: $$reason"; exit 1; }; \
	done
	@echo "eco_count failed the bad case on all four faults"
