FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
FLOW_OUT := $(BUILD)/flow
FLOW_LEVELS := lsu_bank lsu_req hudson_lsu

# Each level's thread count is fixed, because the placer and router give other results at another count.
FLOW_THREADS_lsu_bank := 4
FLOW_THREADS_lsu_req := 7
FLOW_THREADS_hudson_lsu := 8

NETLIST_lsu_bank ?= $(BUILD)/synth/lsu_bank/lsu_bank.v
NETLIST_lsu_req ?= $(BUILD)/synth/lsu_req/lsu_req.v
NETLIST_hudson_lsu ?= $(BUILD)/synth/hudson_lsu/hudson_lsu.v

# the flow's constraints, and the same without the port drivers for the partitions' timing views
SDC_lsu_bank ?= constraints/lsu_bank.sdc constraints/port_drivers.sdc
SDC_lsu_req ?= constraints/lsu_req.sdc constraints/port_drivers.sdc
SDC_hudson_lsu ?= constraints/hudson_lsu.sdc constraints/port_drivers.sdc
MODEL_SDC_lsu_bank ?= constraints/lsu_bank.sdc
MODEL_SDC_lsu_req ?= constraints/lsu_req.sdc

# partitions seen from above: abstracts after the floorplan, timing views after placement
BLOCK_LEFS_lsu_req := $(FLOW_OUT)/lsu_bank/lsu_bank.lef
BLOCK_LEFS_hudson_lsu := $(FLOW_OUT)/lsu_bank/lsu_bank.lef $(FLOW_OUT)/lsu_req/lsu_req.lef
BLOCK_LIBS_hudson_lsu := $(FLOW_OUT)/lsu_bank/lsu_bank_@CORNER@.lib $(FLOW_OUT)/lsu_req/lsu_req_@CORNER@.lib

# The bank reads its own outline alone, so a change in the top's arrangement leaves its stages as
# they are; the request partition's pins follow the banks' places, so it reads the top's as well.
OUTLINE_lsu_bank := partition_outlines.tcl
OUTLINE_lsu_req := top_outline.tcl
OUTLINE_hudson_lsu := top_outline.tcl
OUTLINE_FILES_lsu_bank := flow/partition_outlines.tcl
OUTLINE_FILES_lsu_req := flow/partition_outlines.tcl flow/top_outline.tcl
OUTLINE_FILES_hudson_lsu := flow/partition_outlines.tcl flow/top_outline.tcl
FLOORPLAN_EXTRA_hudson_lsu := flow/top_blocks.tcl flow/pdn_top.tcl flow/top_edges.tcl

FLOORPLAN_SCRIPTS := $(addprefix flow/,read_lef.tcl read_liberty.tcl floorplan.tcl \
  scan_swap.tcl pins.tcl macro_row.tcl pdn_partition.tcl)
PLACE_SCRIPTS := $(addprefix flow/,read_liberty.tcl place.tcl scan_stitch.tcl)
MODEL_SCRIPTS := $(addprefix flow/,read_liberty.tcl model.tcl)
IMAGE_SCRIPTS := $(addprefix flow/,read_lef.tcl image.tcl)

STAGE = flow/stage.sh
PNR_RUN = $(if $(PNR_CMD),$(PNR_CMD),$(error PNR_CMD is not set; the tool settings in tools/ define it))

.PHONY: $(foreach level,$(FLOW_LEVELS),floorplan-$(level) place-$(level) model-$(level) image-$(level) check-floorplan-$(level))
.PHONY: floorplan images final-images check-floorplan-bad-case

# each level's floorplan reads its netlist, which synthesis writes unless another is named
$(foreach level,$(FLOW_LEVELS),$(eval floorplan-$(level): $(NETLIST_$(level))))
floorplan-lsu_req: floorplan-lsu_bank
floorplan-hudson_lsu: model-lsu_bank model-lsu_req

define flow_level
floorplan-$(1):
	@LSU_MODE=layout THREADS=$(FLOW_THREADS_$(1)) OUTLINE=$(OUTLINE_$(1)) LEVEL=$(1) OUT=$$(FLOW_OUT)/$(1) FLOW_DIR=flow PLATFORM_DIR=$$(PLATFORM_DIR) \
	  NETLIST=$$(NETLIST_$(1)) SDC="$$(SDC_$(1))" BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$$(BLOCK_LIBS_$(1))" \
	  $$(STAGE) $$(FLOW_OUT)/$(1)/floorplan.sha256 \
	  "$$(NETLIST_$(1)) $$(SDC_$(1)) $(FLOORPLAN_SCRIPTS) $$(FLOORPLAN_EXTRA_$(1)) $$(OUTLINE_FILES_$(1)) flow/$(1).tcl $$(BLOCK_LEFS_$(1)) $$(subst @CORNER@,ss,$$(BLOCK_LIBS_$(1)))" \
	  "$$(FLOW_OUT)/$(1)/floorplan.odb $$(FLOW_OUT)/$(1)/floorplan.def" \
	  $$(PNR_RUN) flow/floorplan.tcl

place-$(1): floorplan-$(1)
	@LSU_MODE=layout THREADS=$(FLOW_THREADS_$(1)) OUTLINE=$(OUTLINE_$(1)) LEVEL=$(1) OUT=$$(FLOW_OUT)/$(1) FLOW_DIR=flow PLATFORM_DIR=$$(PLATFORM_DIR) \
	  SDC="$$(SDC_$(1))" BLOCK_LIBS="$$(BLOCK_LIBS_$(1))" \
	  $$(STAGE) $$(FLOW_OUT)/$(1)/place.sha256 \
	  "$$(FLOW_OUT)/$(1)/floorplan.odb $$(SDC_$(1)) $(PLACE_SCRIPTS) $$(OUTLINE_FILES_$(1)) flow/$(1).tcl $$(subst @CORNER@,ss,$$(BLOCK_LIBS_$(1)))" \
	  "$$(FLOW_OUT)/$(1)/place.odb $$(FLOW_OUT)/$(1)/place.def $$(FLOW_OUT)/$(1)/place.v $$(FLOW_OUT)/$(1)/scan_chains.txt" \
	  $$(PNR_RUN) flow/place.tcl

image-$(1): place-$(1)
	@LEVEL=$(1) DEF=$$(FLOW_OUT)/$(1)/place.def IMAGE=doc/images/$(1)_place.png FLOW_DIR=flow \
	  PLATFORM_DIR=$$(PLATFORM_DIR) BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" QT_QPA_PLATFORM=offscreen \
	  $$(STAGE) $$(FLOW_OUT)/$(1)/image.sha256 \
	  "$$(FLOW_OUT)/$(1)/place.def $(IMAGE_SCRIPTS) $$(BLOCK_LEFS_$(1))" \
	  "doc/images/$(1)_place.png" \
	  sh -c 'mkdir -p doc/images && exec $$(OPENROAD) -exit -no_init -threads 1 flow/image.tcl'

# the routed layout, with its wires
final-image-$(1):
	@LEVEL=$(1) DEF=$$(FLOW_OUT)/$(1)/final.def IMAGE=doc/images/$(1)_final.png FLOW_DIR=flow \
	  PLATFORM_DIR=$$(PLATFORM_DIR) BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" QT_QPA_PLATFORM=offscreen \
	  $$(STAGE) $$(FLOW_OUT)/$(1)/final_image.sha256 \
	  "$$(FLOW_OUT)/$(1)/final.def $(IMAGE_SCRIPTS) $$(BLOCK_LEFS_$(1))" \
	  "doc/images/$(1)_final.png" \
	  sh -c 'mkdir -p doc/images && exec $$(OPENROAD) -exit -no_init -threads 1 flow/image.tcl'

check-floorplan-$(1): place-$(1)
	@LEVEL=$(1) DEF=$$(FLOW_OUT)/$(1)/place.def OUT=$$(FLOW_OUT)/$(1) FLOW_DIR=flow PLATFORM_DIR=$$(PLATFORM_DIR) \
	  BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" $$(OPENROAD) -exit -no_init -threads 1 scripts/check_floorplan.tcl
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# Timing views of a partition at the three corners that sign-off reads, each in a session of its own,
# with the abstract. They come from the routed layout and its extracted parasitics. MODEL_FROM_LEVEL=place
# takes the placed layout instead (estimated wires, ideal clock) while the partition is not routed yet,
# and the rule says which one the levels above get.
MODEL_FROM_lsu_bank ?= final
MODEL_FROM_lsu_req ?= final

define flow_model
model-$(1): $(if $(filter place,$(MODEL_FROM_$(1))),place-$(1),finish-$(1))
	@echo "model-$(1): views of the $(if $(filter place,$(MODEL_FROM_$(1))),placed,routed) layout ($(MODEL_FROM_$(1)).odb)"
	@for corner in SS TT FF; do \
	  view=$$$$(echo $$$$corner | tr A-Z a-z); \
	  LSU_MODE=layout THREADS=$(FLOW_THREADS_$(1)) OUTLINE=$(OUTLINE_$(1)) LEVEL=$(1) OUT=$$(FLOW_OUT)/$(1) FLOW_DIR=flow PLATFORM_DIR=$$(PLATFORM_DIR) CORNER=$$$$corner \
	    MODEL_SDC="$$(MODEL_SDC_$(1))" MODEL_FROM=$(MODEL_FROM_$(1)) \
	    $$(STAGE) $$(FLOW_OUT)/$(1)/model_$$$$corner.sha256 \
	    "$$(FLOW_OUT)/$(1)/$(MODEL_FROM_$(1)).odb $(if $(filter final,$(MODEL_FROM_$(1))),$$(FLOW_OUT)/$(1)/$(1)_$$$$view.spef) $$(MODEL_SDC_$(1)) $(MODEL_SCRIPTS)" \
	    "$$(FLOW_OUT)/$(1)/$(1)_$$$$view.lib" \
	    $$(PNR_RUN) flow/model.tcl || exit 1; \
	done
endef
$(foreach level,lsu_bank lsu_req,$(eval $(call flow_model,$(level))))

# The flops' mean clock arrival inside each routed partition at SS and FF, which the top's tree
# balances its own registers against.
define flow_latency
latency-$(1): finish-$(1)
	@for corner in SS FF; do \
	  view=$$$$(echo $$$$corner | tr A-Z a-z); \
	  LSU_MODE=layout THREADS=$(FLOW_THREADS_$(1)) LEVEL=$(1) OUT=$$(FLOW_OUT)/$(1) FLOW_DIR=flow PLATFORM_DIR=$$(PLATFORM_DIR) CORNER=$$$$corner \
	    MODEL_SDC="$$(MODEL_SDC_$(1))" \
	    $$(STAGE) $$(FLOW_OUT)/$(1)/latency_$$$$corner.sha256 \
	    "$$(FLOW_OUT)/$(1)/final.odb $$(FLOW_OUT)/$(1)/$(1)_$$$$view.spef $$(MODEL_SDC_$(1)) flow/read_liberty.tcl flow/latency.tcl" \
	    "$$(FLOW_OUT)/$(1)/$(1)_$$$$view.latency" \
	    $$(PNR_RUN) flow/latency.tcl || exit 1; \
	done
endef
$(foreach level,lsu_bank lsu_req,$(eval $(call flow_latency,$(level))))
BLOCK_LATENCY_hudson_lsu := $(FLOW_OUT)/lsu_bank/lsu_bank_@CORNER@.latency $(FLOW_OUT)/lsu_req/lsu_req_@CORNER@.latency

# the partitions from placement to GDS: clock tree, routing, fill and the merged layout
PARTITIONS := lsu_bank lsu_req
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: $(foreach level,$(PARTITIONS),cts-$(level) route-$(level) eco-$(level) finish-$(level) latency-$(level))

define flow_partition
cts-$(1): place-$(1)
	@LSU_MODE=layout THREADS=$(FLOW_THREADS_$(1)) OUTLINE=$(OUTLINE_$(1)) LEVEL=$(1) OUT=$$(FLOW_OUT)/$(1) FLOW_DIR=flow PLATFORM_DIR=$$(PLATFORM_DIR) \
	  SDC="$$(SDC_$(1))" \
	  $$(STAGE) $$(FLOW_OUT)/$(1)/cts.sha256 \
	  "$$(FLOW_OUT)/$(1)/place.odb $$(SDC_$(1)) flow/read_corners.tcl $$(OUTLINE_FILES_$(1)) flow/cts.tcl flow/$(1).tcl" \
	  "$$(FLOW_OUT)/$(1)/cts.odb" \
	  $$(PNR_RUN) flow/cts.tcl

route-$(1): cts-$(1)
	@LSU_MODE=layout THREADS=$(FLOW_THREADS_$(1)) OUTLINE=$(OUTLINE_$(1)) LEVEL=$(1) OUT=$$(FLOW_OUT)/$(1) FLOW_DIR=flow PLATFORM_DIR=$$(PLATFORM_DIR) \
	  SDC="$$(SDC_$(1))" ROUTE_REPAIR=$$(ROUTE_REPAIR) \
	  $$(STAGE) $$(FLOW_OUT)/$(1)/route.sha256 \
	  "$$(FLOW_OUT)/$(1)/cts.odb $$(SDC_$(1)) flow/read_corners.tcl $$(OUTLINE_FILES_$(1)) flow/route.tcl flow/$(1).tcl $$(ROUTE_REPAIR)" \
	  "$$(FLOW_OUT)/$(1)/route.odb" \
	  $$(PNR_RUN) flow/route.tcl

# timing repair on the routed layout's extracted wires, with the touched nets routed again
eco-$(1): route-$(1)
	@LSU_MODE=layout THREADS=$(FLOW_THREADS_$(1)) OUTLINE=$(OUTLINE_$(1)) LEVEL=$(1) OUT=$$(FLOW_OUT)/$(1) FLOW_DIR=flow PLATFORM_DIR=$$(PLATFORM_DIR) \
	  SDC="$$(SDC_$(1))" \
	  ECO_REPAIR=$$(ECO_REPAIR) ECO_ROUTE=$$(ECO_ROUTE) ECO_SLEW=$$(ECO_SHARED) $$(STAGE) $$(FLOW_OUT)/$(1)/eco.sha256 \
	  "$$(FLOW_OUT)/$(1)/route.odb $$(SDC_$(1)) flow/read_corners.tcl $$(OUTLINE_FILES_$(1)) flow/eco.tcl flow/$(1).tcl $$(ECO_REPAIR) $$(ECO_ROUTE) $$(ECO_SHARED)" \
	  "$$(FLOW_OUT)/$(1)/eco.odb" \
	  $$(PNR_RUN) flow/eco.tcl

finish-$(1): eco-$(1)
	@LSU_MODE=layout THREADS=$(FLOW_THREADS_$(1)) OUTLINE=$(OUTLINE_$(1)) LEVEL=$(1) OUT=$$(FLOW_OUT)/$(1) FLOW_DIR=flow PLATFORM_DIR=$$(PLATFORM_DIR) \
	  SDC="$$(SDC_$(1))" FINISH_FROM=eco \
	  $$(STAGE) $$(FLOW_OUT)/$(1)/finish.sha256 \
	  "$$(FLOW_OUT)/$(1)/eco.odb $$(SDC_$(1)) flow/read_corners.tcl $$(OUTLINE_FILES_$(1)) flow/finish.tcl flow/$(1).tcl" \
	  "$$(FLOW_OUT)/$(1)/final.odb $$(FLOW_OUT)/$(1)/final.def $$(FLOW_OUT)/$(1)/final.v $$(foreach view,ss tt ff,$$(FLOW_OUT)/$(1)/$(1)_$$(view).spef)" \
	  $$(PNR_RUN) flow/finish.tcl
	@LEVEL=$(1) PLATFORM_DIR=$$(PLATFORM_DIR) \
	  $$(STAGE) $$(FLOW_OUT)/$(1)/gds.sha256 \
	  "$$(FLOW_OUT)/$(1)/final.def flow/gds.py $$(GDS_LEFS) $$(GDS_CELLS)" \
	  "$$(FLOW_OUT)/$(1)/$(1).gds" \
	  $$(KLAYOUT_PYTHON) flow/gds.py --def $$(FLOW_OUT)/$(1)/final.def --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $$(GDS_LEFS) --gds $$(GDS_CELLS) --allow-empty 'fake*' --out $$(FLOW_OUT)/$(1)/$(1).gds
endef
$(foreach level,$(PARTITIONS),$(eval $(call flow_partition,$(level))))

# the top from placement to GDS on the partitions' views, its layout merged with theirs
TOP_OUT := $(FLOW_OUT)/hudson_lsu
TOP_STAGE_ENV = LSU_MODE=layout THREADS=$(FLOW_THREADS_hudson_lsu) OUTLINE=$(OUTLINE_hudson_lsu) LEVEL=hudson_lsu OUT=$(TOP_OUT) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  SDC="$(SDC_hudson_lsu)" BLOCK_LIBS="$(BLOCK_LIBS_hudson_lsu)" BLOCK_LATENCY="$(BLOCK_LATENCY_hudson_lsu)"
TOP_STAGE_INPUTS := $(SDC_hudson_lsu) flow/read_corners.tcl $(OUTLINE_FILES_hudson_lsu) flow/hudson_lsu.tcl \
  $(foreach view,ss ff,$(subst @CORNER@,$(view),$(BLOCK_LIBS_hudson_lsu)))
TOP_BLOCK_GDS := $(foreach level,$(PARTITIONS),$(FLOW_OUT)/$(level)/$(level).gds)

.PHONY: cts-hudson_lsu route-hudson_lsu eco-hudson_lsu eco-fix-hudson_lsu finish-hudson_lsu

# The clock at each partition's pin plus its view's insertion delay, against the top's registers, at SS
# and FF in a session each: $(1) is the stage's database, $(2) the parasitics it adds.
top_balance = for corner in SS FF; do \
	  view=$$(echo $$corner | tr A-Z a-z); \
	  $(TOP_STAGE_ENV) CORNER=$$corner BALANCE_FROM=$(1) \
	    $(STAGE) $(TOP_OUT)/$(1)_balance_$$corner.sha256 \
	    "$(TOP_OUT)/$(1).odb $(2) $(SDC_hudson_lsu) flow/read_liberty.tcl flow/clock_balance.tcl $(subst @CORNER@,$$view,$(BLOCK_LIBS_hudson_lsu) $(BLOCK_LATENCY_hudson_lsu))" \
	    "$(TOP_OUT)/reports/$(1)_clock_balance_$$view.rpt" \
	    $(PNR_RUN) flow/clock_balance.tcl || exit 1; \
	done

cts-hudson_lsu: place-hudson_lsu latency-lsu_bank latency-lsu_req
	@$(TOP_STAGE_ENV) CTS_REPAIR=$(CTS_REPAIR_TOP) $(STAGE) $(TOP_OUT)/cts.sha256 \
	  "$(TOP_OUT)/place.odb $(TOP_STAGE_INPUTS) flow/cts_top.tcl $(CTS_REPAIR_TOP) $(subst @CORNER@,ss,$(BLOCK_LATENCY_hudson_lsu))" \
	  "$(TOP_OUT)/cts.odb" \
	  $(PNR_RUN) flow/cts_top.tcl
	@$(call top_balance,cts)

route-hudson_lsu: cts-hudson_lsu
	@$(TOP_STAGE_ENV) $(STAGE) $(TOP_OUT)/route.sha256 \
	  "$(TOP_OUT)/cts.odb $(TOP_STAGE_INPUTS) flow/route.tcl" \
	  "$(TOP_OUT)/route.odb" \
	  $(PNR_RUN) flow/route.tcl

# timing repair on the routed top's extracted wires, as at the partitions
eco-hudson_lsu: route-hudson_lsu
	@$(TOP_STAGE_ENV) ECO_REPAIR=$(ECO_REPAIR_TOP) ECO_ROUTE=$(ECO_ROUTE) ECO_SLEW=$(ECO_SHARED) $(STAGE) $(TOP_OUT)/eco.sha256 \
	  "$(TOP_OUT)/route.odb $(TOP_STAGE_INPUTS) flow/eco.tcl $(ECO_REPAIR_TOP) $(ECO_ROUTE) $(ECO_SHARED)" \
	  "$(TOP_OUT)/eco.odb" \
	  $(PNR_RUN) flow/eco.tcl

# the last fixes on the repaired top: pins still over the slew limit, then the router's violations
eco-fix-hudson_lsu: eco-hudson_lsu
	@$(TOP_STAGE_ENV) ECO_FIX_SLEW=$(ECO_FIX_SLEW) $(STAGE) $(TOP_OUT)/eco_fix.sha256 \
	  "$(TOP_OUT)/eco.odb $(TOP_STAGE_INPUTS) flow/eco_fix.tcl $(ECO_FIX_SLEW) $(ECO_SHARED)" \
	  "$(TOP_OUT)/eco_fix.odb" \
	  $(PNR_RUN) flow/eco_fix.tcl

finish-hudson_lsu: eco-fix-hudson_lsu
	@$(TOP_STAGE_ENV) FINISH_FROM=eco_fix $(STAGE) $(TOP_OUT)/finish.sha256 \
	  "$(TOP_OUT)/eco_fix.odb $(TOP_STAGE_INPUTS) flow/finish.tcl" \
	  "$(TOP_OUT)/final.odb $(TOP_OUT)/final.def $(TOP_OUT)/final.v $(foreach view,ss tt ff,$(TOP_OUT)/hudson_lsu_$(view).spef)" \
	  $(PNR_RUN) flow/finish.tcl
	@LEVEL=hudson_lsu PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(BLOCK_LEFS_hudson_lsu)" \
	  $(STAGE) $(TOP_OUT)/gds.sha256 \
	  "$(TOP_OUT)/final.def flow/gds.py $(GDS_LEFS) $(BLOCK_LEFS_hudson_lsu) $(GDS_CELLS) $(TOP_BLOCK_GDS)" \
	  "$(TOP_OUT)/hudson_lsu.gds" \
	  $(KLAYOUT_PYTHON) flow/gds.py --def $(TOP_OUT)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) $(BLOCK_LEFS_hudson_lsu) --gds $(GDS_CELLS) --blocks $(TOP_BLOCK_GDS) --allow-empty 'fake*' \
	  --out $(TOP_OUT)/hudson_lsu.gds
	@$(call top_balance,final,$(TOP_OUT)/hudson_lsu_$$view.spef)

floorplan: $(foreach level,$(FLOW_LEVELS),floorplan-$(level))
place: $(foreach level,$(FLOW_LEVELS),place-$(level))
images: $(foreach level,$(FLOW_LEVELS),image-$(level))
final-images: $(foreach level,$(FLOW_LEVELS),final-image-$(level))

check-floorplan: $(foreach level,$(FLOW_LEVELS),check-floorplan-$(level))

# the check must fail on a layout and settings that break every rule it holds
check-floorplan-bad-case:
	@mkdir -p $(FLOW_OUT)
	@if LEVEL=lsu_bank DEF=tests/cases/check_floorplan/bad_lsu_bank.def SETTINGS_DIR=tests/cases/check_floorplan PENDING=/dev/null \
	  SCAN_CHAINS=tests/cases/check_floorplan/scan_chains.txt \
	  FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init -threads 1 scripts/check_floorplan.tcl \
	  > $(FLOW_OUT)/check_floorplan_bad_case.log 2>&1; then \
	  echo "check_floorplan passed a layout that breaks its rules"; exit 1; \
	fi
	@grep "^check_floorplan lsu_bank: [0-9]* failures" $(FLOW_OUT)/check_floorplan_bad_case.log || \
	  { echo "check_floorplan did not run to its end on the bad case"; tail -5 $(FLOW_OUT)/check_floorplan_bad_case.log; exit 1; }
