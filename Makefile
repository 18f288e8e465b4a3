# ---------------------------------------------------------------
# Makefile   Magpie-PDR flow through placement
# ---------------------------------------------------------------
SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

DESIGN_TOP := magpie_pdr
BUILD      := build/flow
STAMPS     := $(BUILD)/stamps
REPORTS    := $(BUILD)/reports
LOGS       := $(BUILD)/logs

RTL        := rtl/magpie_pkg.sv $(filter-out rtl/magpie_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC        := $(sort $(wildcard constraints/*.sdc))
LIBRARIES  := flow/libraries.tcl flow/checks.tcl
LAYERS     := flow/layers.tcl
MODES      := func mbist shift
REPORTED   := func mbist

export DESIGN_TOP
export FLOW_DIR        := $(BUILD)
export FLOW_THREADS    := 8
export CLOCK_PERIOD_PS := 7270
export RTL_FILES       := $(RTL)

OPENROAD := openroad -no_init -exit
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# ---------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------
# A stamp is rewritten only when the hash of its file changes, so a
# stage reruns on new content and never on a new date alone.
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

# Runs one stage into its log, records its time and fails on an SDC
# name that matches nothing, which OpenSTA only warns about.
define run_stage
	@mkdir -p $(REPORTS) $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ! { $(2); } > $(LOGS)/$(1).log 2>&1; then tail -20 $(LOGS)/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtime.txt
	@if grep -E "STA-[0-9]+\].* not found|^Warning: .* not found" $(LOGS)/$(1).log; then \
	  echo "$(1): an SDC name matches nothing"; exit 1; fi
endef

# ---------------------------------------------------------------
# Stages
# ---------------------------------------------------------------
$(BUILD)/synth.v: $(call stamp,$(RTL) flow/synth.tcl)
	$(call run_stage,synth,yosys -c flow/synth.tcl)

$(BUILD)/floorplan.odb: $(call stamp,$(BUILD)/synth.v flow/floorplan.tcl $(LIBRARIES))
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/scan.odb: $(call stamp,$(BUILD)/floorplan.odb flow/scan.tcl $(LIBRARIES))
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/pdn.odb: $(call stamp,$(BUILD)/scan.odb flow/pdn.tcl $(LIBRARIES))
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/global_place.odb: $(call stamp,$(BUILD)/pdn.odb flow/global_place.tcl $(LIBRARIES) $(LAYERS) $(SDC))
	$(call run_stage,global_place,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/buffers.odb: $(call stamp,$(BUILD)/global_place.odb flow/buffer_trees.tcl $(LIBRARIES))
	$(call run_stage,buffer_trees,INPUT_DB=$(BUILD)/global_place.odb OUTPUT_DB=$@ $(OPENROAD) flow/buffer_trees.tcl)

$(BUILD)/chains.odb: $(call stamp,$(BUILD)/buffers.odb flow/scan_chains.tcl flow/scan_order.tcl $(LIBRARIES) $(LAYERS) $(SDC))
	$(call run_stage,scan_chains,INPUT_DB=$(BUILD)/buffers.odb OUTPUT_DB=$@ $(OPENROAD) flow/scan_chains.tcl)

$(BUILD)/spares.odb: $(call stamp,$(BUILD)/chains.odb flow/spares.tcl $(LIBRARIES))
	$(call run_stage,spares,INPUT_DB=$(BUILD)/chains.odb OUTPUT_DB=$@ $(OPENROAD) flow/spares.tcl)

$(BUILD)/detail_place.odb: $(call stamp,$(BUILD)/spares.odb flow/detail_place.tcl $(LIBRARIES))
	$(call run_stage,detail_place,INPUT_DB=$(BUILD)/spares.odb $(OPENROAD) flow/detail_place.tcl)

$(BUILD)/resized.odb: $(call stamp,$(BUILD)/detail_place.odb flow/repair_timing.tcl $(LIBRARIES) $(SDC))
	$(call run_stage,repair_timing,$(OPENROAD) flow/repair_timing.tcl)

# ---------------------------------------------------------------
# Constraint checks and reports
# ---------------------------------------------------------------
$(REPORTS)/check_setup_%.txt: $(call stamp,$(BUILD)/global_place.odb flow/check_sdc.tcl $(LIBRARIES) $(SDC))
	$(call run_stage,check_sdc_$*,MODE=$* STAGE=global_place $(OPENROAD) flow/check_sdc.tcl)

# An endpoint fails only when no mode times it
$(REPORTS)/unconstrained.txt: $(MODES:%=$(REPORTS)/check_setup_%.txt)
	@sort $(REPORTS)/unconstrained_$(firstword $(MODES)).txt > $@
	@for mode in $(wordlist 2,9,$(MODES)); do \
	  sort $(REPORTS)/unconstrained_$$mode.txt | comm -12 $@ - > $@.next; mv $@.next $@; done
	@if [ -s $@ ]; then echo "endpoints unconstrained in every mode:"; head $@; rm $@; exit 1; fi
	@echo "every endpoint is timed in some mode"

$(REPORTS)/timing_%.txt: $(call stamp,$(BUILD)/resized.odb flow/report_timing.tcl $(LIBRARIES) $(SDC))
	$(call run_stage,timing_$*,MODE=$* $(OPENROAD) flow/report_timing.tcl)

$(REPORTS)/clock_gating.txt: $(call stamp,$(BUILD)/resized.odb flow/clock_gating.tcl)
	$(call run_stage,clock_gating,$(OPENROAD) flow/clock_gating.tcl)

$(REPORTS)/floorplan_%.txt: $(call stamp,$(BUILD)/%.odb $(BUILD)/floorplan.odb $(BUILD)/chains.chains.txt scripts/check_floorplan.tcl)
	$(call run_stage,check_floorplan_$*,CHECK_DB=$(BUILD)/$*.odb $(OPENROAD) scripts/check_floorplan.tcl)
	@cp $(LOGS)/check_floorplan_$*.log $@

$(BUILD)/detail_place.png: $(call stamp,$(BUILD)/detail_place.odb flow/picture.py)
	@echo "read_db $(BUILD)/detail_place.odb; write_def $(BUILD)/detail_place.def" > $(BUILD)/write_def.tcl
	$(call run_stage,picture,$(OPENROAD) $(BUILD)/write_def.tcl && klayout -zz -r flow/picture.py \
	  -rd def_file=$(BUILD)/detail_place.def -rd png_file=$@ -rd png_width=2400 -rd png_height=1600 \
	  -rd layer_map=$(PLATFORM)/sg13g2.map -rd layer_props=$(PLATFORM)/sg13g2.lyp \
	  -rd cell_layouts="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
	  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds" \
	  -rd lefs="$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef")

# ---------------------------------------------------------------
# Targets
# ---------------------------------------------------------------
.PHONY: synth floorplan scan pdn global_place buffer_trees scan_chains spares detail_place repair_timing ci ci-function ci-lint ci-flow ci-early \
        place picture model bench clean FORCE

synth:        $(BUILD)/synth.v
floorplan:    $(BUILD)/floorplan.odb
scan:         $(BUILD)/scan.odb
pdn:          $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
buffer_trees: $(BUILD)/buffers.odb
scan_chains:  $(BUILD)/chains.odb
spares:       $(BUILD)/spares.odb
detail_place: $(BUILD)/detail_place.odb
repair_timing: $(BUILD)/resized.odb
picture:      $(BUILD)/detail_place.png

# The small picture of the README, committed under runs/
runs/place.png: $(BUILD)/detail_place.png
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/detail_place.def -rd png_file=$@ \
	  -rd png_width=900 -rd png_height=600 -rd layer_map=$(PLATFORM)/sg13g2.map -rd layer_props=$(PLATFORM)/sg13g2.lyp \
	  -rd cell_layouts="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
	  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds" \
	  -rd lefs="$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"

ci-flow: $(BUILD)/detail_place.odb $(REPORTS)/unconstrained.txt $(REPORTS)/floorplan_detail_place.txt

place: $(BUILD)/resized.odb $(REPORTED:%=$(REPORTS)/timing_%.txt) $(REPORTS)/clock_gating.txt \
       $(REPORTS)/floorplan_resized.txt
	@for mode in $(REPORTED); do echo "$$mode"; grep -h "negative slack" $(REPORTS)/timing_$$mode.txt; done
	@grep -h "^share" $(REPORTS)/clock_gating.txt

model:
	$(MAKE) -C model

# ---------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------
# Every step runs even when an earlier one fails, and the target
# fails if any did.
CI_STEPS := ci-function ci-lint ci-flow ci-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/magpie_pdr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-lint:
	python3 scripts/check_index.py

ci-early: $(BUILD)/detail_place.odb
	signoff run signoff/magpie_pdr.toml --early $(BUILD)/detail_place.odb --out build/signoff/early

bench:
	signoff run signoff/magpie_pdr.toml --only lock,design,bench --out build/signoff/bench

clean:
	rm -rf $(BUILD)

FORCE:

# ---------------------------------------------------------------
# Clock tree and global route
# ---------------------------------------------------------------
CORNERS := flow/corners.tcl flow/checks.tcl

$(BUILD)/cts.odb: $(call stamp,$(BUILD)/resized.odb flow/cts.tcl flow/clock_trim.tcl $(LIBRARIES) $(LAYERS) $(SDC))
	$(call run_stage,cts,INPUT_DB=$(BUILD)/resized.odb OUTPUT_DB=$@ $(OPENROAD) flow/cts.tcl)

# The chains are ordered again on the legal places of the built tree,
# and the chain list is written again for the database that goes on
$(BUILD)/reorder.odb: $(call stamp,$(BUILD)/cts.odb flow/scan_reorder.tcl flow/scan_order.tcl $(LIBRARIES) $(LAYERS) $(SDC))
	$(call run_stage,scan_reorder,INPUT_DB=$(BUILD)/cts.odb OUTPUT_DB=$@ $(OPENROAD) flow/scan_reorder.tcl)

$(BUILD)/post_cts.odb: $(call stamp,$(BUILD)/reorder.odb flow/post_cts.tcl flow/port_buffers.tcl $(CORNERS) $(LAYERS) $(SDC))
	$(call run_stage,post_cts,INPUT_DB=$(BUILD)/reorder.odb OUTPUT_DB=$@ $(OPENROAD) flow/post_cts.tcl)

# The router's overflow tables are taken from its log, and the stage
# fails while the last one has overflow left
$(BUILD)/shift_hold.odb: $(call stamp,$(BUILD)/post_cts.odb flow/shift_hold.tcl $(CORNERS) $(LAYERS) $(SDC))
	$(call run_stage,shift_hold,INPUT_DB=$(BUILD)/post_cts.odb OUTPUT_DB=$@ $(OPENROAD) flow/shift_hold.tcl)

$(BUILD)/global_route.odb: $(call stamp,$(BUILD)/shift_hold.odb flow/global_route.tcl flow/clock_trim.tcl flow/port_buffers.tcl flow/eco_common.tcl flow/macro_antenna.txt flow/clock_detours.tcl flow/clock_detours.txt scripts/check_clock_detours.py $(CORNERS) $(LAYERS) $(SDC))
	$(call run_stage,global_route,INPUT_DB=$(BUILD)/shift_hold.odb OUTPUT_DB=$@ $(OPENROAD) flow/global_route.tcl)
	@sed -n '/Final congestion report/,/^Total/p' $(LOGS)/global_route.log > $(REPORTS)/overflow.txt
	@test -s $(REPORTS)/overflow.txt || { echo "global_route: no overflow table in the log"; rm -f $@; exit 1; }
	@cat $(REPORTS)/overflow.txt
	@awk '/^Total/ { last = $$NF } END { if (last + 0 > 0) { print "global_route: overflow left"; exit 1 } }' $(REPORTS)/overflow.txt || { rm -f $@; exit 1; }
	@python3 scripts/check_clock_detours.py $(REPORTS)/clock_detours.txt flow/clock_detours.txt || { rm -f $@; exit 1; }

$(BUILD)/congestion.png: $(call stamp,$(BUILD)/global_route.odb flow/congestion_map.py)
	$(call run_stage,congestion_map,klayout -zz -r flow/congestion_map.py \
	  -rd boxes=$(BUILD)/congestion_boxes.txt -rd png_file=$@)

.PHONY: cts scan_reorder post_cts shift_hold global_route

cts:          $(BUILD)/cts.odb
scan_reorder: $(BUILD)/reorder.odb
post_cts:     $(BUILD)/post_cts.odb
shift_hold:   $(BUILD)/shift_hold.odb
global_route: $(BUILD)/global_route.odb $(BUILD)/congestion.png

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------
# The router's last violation count, the antenna count and the decap
# count go to the stage's report. Sign-off judges what is left.
$(BUILD)/route.odb: $(call stamp,$(BUILD)/global_route.odb flow/detail_route.tcl flow/decap.tcl $(LIBRARIES) $(LAYERS))
	$(call run_stage,detail_route,INPUT_DB=$(BUILD)/global_route.odb OUTPUT_DB=$@ $(OPENROAD) flow/detail_route.tcl)
	@grep -E "Number of violations|ANT-000|decap cells" $(LOGS)/detail_route.log | tail -4 > $(REPORTS)/detail_route.txt
	@cat $(REPORTS)/detail_route.txt

# The ECO stage places diodes on the nets still over the antenna ratio
# and repairs the last timing misses on extracted wires. Nets that it
# leaves over the ratio are listed in its report.
$(BUILD)/eco.odb: $(call stamp,$(BUILD)/route.odb flow/eco.tcl flow/eco_common.tcl flow/extract.tcl flow/decap.tcl flow/clock_trim.tcl flow/port_buffers.tcl flow/macro_antenna.txt $(CORNERS) $(LAYERS) $(SDC))
	$(call run_stage,eco,INPUT_DB=$(BUILD)/route.odb OUTPUT_DB=$@ $(OPENROAD) flow/eco.tcl)
	@cat $(REPORTS)/eco.txt

# The closing stage mends what the ECO stage left by edits that it
# chooses on the extracted wires (flow/close.tcl), and reroutes only
# the nets that they change
$(BUILD)/close.odb: $(call stamp,$(BUILD)/eco.odb flow/close.tcl flow/clock_slew.tcl flow/eco_common.tcl flow/extract.tcl flow/decap.tcl flow/port_buffers.tcl flow/macro_antenna.txt flow/clock_detours.tcl flow/clock_detours.txt scripts/check_clock_detours.py $(CORNERS) $(LAYERS) $(SDC))
	$(call run_stage,close,INPUT_DB=$(BUILD)/eco.odb OUTPUT_DB=$@ $(OPENROAD) flow/close.tcl)
	@cat $(REPORTS)/close.txt
	@python3 scripts/check_clock_detours.py $(REPORTS)/close_clock_detours.txt flow/clock_detours.txt || { rm -f $@; exit 1; }

# The table of antenna ratios inside the SRAM macros, by pin, that the
# ECO stage reads. It is committed; this target writes it again from
# the kit's macro layouts and deck.
macro-antenna:
	$(PYTHON_EXE) scripts/macro_antenna.py flow/macro_antenna.txt

.PHONY: detail_route eco close macro-antenna

detail_route: $(BUILD)/route.odb
eco:          $(BUILD)/eco.odb
close:        $(BUILD)/close.odb

# ---------------------------------------------------------------
# Metal fill and GDS
# ---------------------------------------------------------------
GDS_LEFS  := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
             $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
             $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

$(BUILD)/final.odb: $(call stamp,$(BUILD)/close.odb flow/final.tcl)
	$(call run_stage,final,INPUT_DB=$(BUILD)/close.odb OUTPUT_DB=$@ $(OPENROAD) flow/final.tcl)

# The DEF is streamed to streamed.gds and filled into final.gds. The
# fill fails on any error, on TopMetal2 other than fill or inside a
# lane, and on a density outside the kit's limits.
TRUNK_LANES := flow/trunk_lanes.txt

$(BUILD)/final.gds: $(call stamp,$(BUILD)/final.odb flow/gds.py flow/fill.py $(TRUNK_LANES))
	$(call run_stage,gds,klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$(BUILD)/streamed.gds \
	  -rd top=$(DESIGN_TOP) -rd tech_file=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(GDS_LEFS)" -rd cell_layouts="$(GDS_CELLS)")
	$(call run_stage,fill,klayout -zz -r flow/fill.py -rd input=$(BUILD)/streamed.gds -rd output=$@ \
	  -rd top=$(DESIGN_TOP) -rd lanes=$(TRUNK_LANES) -rd report=$(REPORTS)/fill.txt)
	@if grep -E "^(ERROR|Error)" $(LOGS)/fill.log; then rm -f $@; exit 1; fi

# The routed block's picture for the README, committed under runs/
PICTURE_VIEWS = -rd layer_map=$(PLATFORM)/sg13g2.map -rd layer_props=$(PLATFORM)/sg13g2.lyp \
  -rd cell_layouts="$(GDS_CELLS)" -rd lefs="$(GDS_LEFS)"

$(BUILD)/final.png: $(call stamp,$(BUILD)/final.odb flow/picture.py)
	$(call run_stage,final_picture,klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/final.def -rd png_file=$@ \
	  -rd png_width=2400 -rd png_height=1600 $(PICTURE_VIEWS))

runs/route.png: $(BUILD)/final.png
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/final.def -rd png_file=$@ \
	  -rd png_width=900 -rd png_height=600 $(PICTURE_VIEWS)

.PHONY: final gds

final: $(BUILD)/final.odb
gds:   $(BUILD)/final.gds

include flow/handoff.mk

# ---------------------------------------------------------------
# Own sign-off scripts
# ---------------------------------------------------------------
# Each prints a pending row under its own key when it fails. The rows
# of the last run are gathered in $(OWN_ROWS).
OWN_ROWS := build/signoff/own_rows.txt
OWN_KEYS := scan_shift|xcheck|bist_final|topmetal2|antenna_strict|spare_groups|spare_share|spare_distance|decap_coverage|clock_arrival|port_registers|macro_clock_lead|gated_share|idle_power

$(REPORTS)/topmetal2.txt: $(call stamp,$(BUILD)/final.gds scripts/check_tm2.py $(TRUNK_LANES))
	$(call run_stage,check_tm2,klayout -zz -r scripts/check_tm2.py -rd gds=$(BUILD)/final.gds -rd top=$(DESIGN_TOP) \
	  -rd lanes=$(TRUNK_LANES))
	@cp $(LOGS)/check_tm2.log $@

.PHONY: check-tm2 check-antenna-strict scan_shift xcheck bist_final check-layout check-power insertion-delay clock-report signoff own-checks

# The layout and power checks read the parasitics that the sign-off run
# extracted
SIGNOFF_OUT  := build/signoff/full
SIGNOFF_SPEF := $(SIGNOFF_OUT)/parasitics

xcheck: $(HANDOFF)/magpie_pdr.v
	scripts/xcheck
	CHECK_BUILD=build/checks/xcheck_final scripts/xcheck --netlist $(HANDOFF)/magpie_pdr.v

check-layout: $(BUILD)/final.odb
	CHECK_DB=$(BUILD)/final.odb SPEF=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef $(OPENROAD) scripts/check_layout.tcl

check-power: $(BUILD)/final.odb
	CHECK_DB=$(BUILD)/final.odb scripts/check_power --spef $(SIGNOFF_SPEF)/typ_1p20V_25C.spef

check-tm2: $(REPORTS)/topmetal2.txt

# Insertion delay of clk and reg_clk at each corner on the signed-off
# parasitics, which the chip's tree balances to
insertion-delay: $(BUILD)/final.odb
	@rm -f $(REPORTS)/insertion_delay.txt
	@for view in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  CORNER=$${view%%_*} CHECK_DB=$(BUILD)/final.odb SPEF=$(SIGNOFF_SPEF)/$$view.spef \
	    $(OPENROAD) scripts/insertion_delay.tcl > $(LOGS)/insertion_delay_$$view.log 2>&1 \
	    || { tail -3 $(LOGS)/insertion_delay_$$view.log; exit 1; }; \
	  grep " registers " $(LOGS)/insertion_delay_$$view.log >> $(REPORTS)/insertion_delay.txt; \
	done
	@cat $(REPORTS)/insertion_delay.txt

# Clock arrival by tree segment and the macro leads at each corner, and
# at the slow corner the clock cells, guide detours and the clock power
# of the check-power workload run, which must be newer than the database
CLOCK_POWER_LOG := build/checks/power/power_workload.log
CLOCK_THREADS   := 2

clock-report: $(BUILD)/final.odb
	@rm -f $(REPORTS)/clock_report.txt
	@mkdir -p $(REPORTS) $(LOGS)
	@for view in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  sections=$$([[ $$view == slow_* ]] && echo full || echo timing); \
	  CORNER=$${view%%_*} SECTIONS=$$sections THREADS=$(CLOCK_THREADS) CHECK_DB=$(BUILD)/final.odb \
	  SPEF=$(SIGNOFF_SPEF)/$$view.spef POWER_LOG=$(CLOCK_POWER_LOG) REPORT=$(REPORTS)/clock_report_$$view.txt \
	    $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report_$$view.log 2>&1 \
	    || { tail -3 $(LOGS)/clock_report_$$view.log; exit 1; }; \
	  { cat $(REPORTS)/clock_report_$$view.txt; echo; } >> $(REPORTS)/clock_report.txt; \
	done
	@cat $(REPORTS)/clock_report.txt

# The kit's antenna deck with diodes counted layer by layer, on the
# final GDS. It takes over half an hour.
check-antenna-strict: $(BUILD)/final.gds
	scripts/check_antenna_strict --gds $(BUILD)/final.gds --top $(DESIGN_TOP)

# The mbist bench case on the hand-off netlist with the kit's models
bist_final: $(HANDOFF)/magpie_pdr.v
	scripts/bist_final $(HANDOFF)/magpie_pdr.v

scan_shift: $(HANDOFF)/magpie_pdr.v $(BUILD)/reorder.odb
	scripts/scan_shift $(HANDOFF)/magpie_pdr.v $(BUILD)/chains.chains.txt

# ---------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------
# Runs outside CI. Everything is built first, from an empty build/
# if need be, then the sign-off command at every mode and corner. The
# own scripts that read only the GDS or the netlist run beside it, and
# those that read its parasitics after it; each runs even when another
# fails, and their rows are gathered in $(OWN_ROWS). The target fails
# when the sign-off command or any own check does.
OWN_GDS_CHECKS  := check-tm2 check-antenna-strict scan_shift xcheck bist_final
OWN_SPEF_CHECKS := check-layout check-power
OWN_CHECKS      := $(OWN_GDS_CHECKS) $(OWN_SPEF_CHECKS)
SIGNOFF_LOG     := build/signoff/signoff_run.log
SIGNOFF_RC      := build/signoff/signoff_run.rc

signoff: $(BUILD)/final.gds $(BUILD)/final.odb $(HANDOFF)/magpie_pdr.v
	@mkdir -p build/signoff
	@rm -f $(SIGNOFF_RC); \
	{ signoff run signoff/magpie_pdr.toml --record --out $(SIGNOFF_OUT) -j 8 > $(SIGNOFF_LOG) 2>&1 && rc=0 || rc=$$?; echo $$rc > $(SIGNOFF_RC); } & \
	gds=0; $(MAKE) --no-print-directory own-checks CHECKS="$(OWN_GDS_CHECKS)" ROWS=build/signoff/own_rows_gds.txt || gds=$$?; \
	wait; cat $(SIGNOFF_LOG); \
	spef=0; $(MAKE) --no-print-directory own-checks CHECKS="$(OWN_SPEF_CHECKS)" ROWS=build/signoff/own_rows_spef.txt || spef=$$?; \
	cat build/signoff/own_rows_gds.txt build/signoff/own_rows_spef.txt > $(OWN_ROWS); \
	rc=$$(cat $(SIGNOFF_RC) 2>/dev/null || echo missing); \
	echo "sign-off command exit $$rc, own checks on the GDS $$gds, on the parasitics $$spef"; \
	test "$$rc" = 0 -a $$gds -eq 0 -a $$spef -eq 0

# One list of own checks; alone it runs them all, one after another
CHECKS ?= $(OWN_CHECKS)
ROWS   ?= $(OWN_ROWS)

own-checks:
	@mkdir -p $(dir $(ROWS)); : > $(ROWS); failed=0; \
	for check in $(CHECKS); do \
	  if ! $(MAKE) --no-print-directory $$check > build/signoff/own_$$check.log 2>&1; then \
	    failed=$$((failed + 1)); \
	    grep -hE "^($(OWN_KEYS)) +[^ ]" build/signoff/own_$$check.log >> $(ROWS) || \
	      echo "$$check   failed without a row, see build/signoff/own_$$check.log" >> $(ROWS); \
	  fi; \
	  echo "$$check $$( [ -s build/signoff/own_$$check.log ] && tail -1 build/signoff/own_$$check.log )"; \
	done; \
	cat $(ROWS); test $$failed -eq 0
