# ---------------------------------------------------------------
# handoff.mk   Hand-off views of the routed block
# ---------------------------------------------------------------
HANDOFF         := build/handoff
HANDOFF_DB      ?= $(BUILD)/final.odb
HANDOFF_GDS     ?= $(BUILD)/final.gds
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func mbist shift
HANDOFF_SCRIPT  := flow/handoff.tcl
HANDOFF_READ    := $(HANDOFF)/readback

export HANDOFF
export HANDOFF_THREADS := 2

# Logs and run times stay beside the views
$(HANDOFF)/%: private LOGS    := $(HANDOFF)/logs
$(HANDOFF)/%: private REPORTS := $(HANDOFF)

handoff_session = INPUT_DB=$(HANDOFF_DB) VIEW=$(1) $(OPENROAD) $(HANDOFF_SCRIPT)
handoff_python  = INPUT_DB=$(HANDOFF_DB) $(2) openroad -python -no_init -exit $(1)

# ---------------------------------------------------------------
# Layout and abstract
# ---------------------------------------------------------------
# The GDS is the one that sign-off read, with the kit's cell and SRAM
# layouts merged in by flow/gds.py
$(HANDOFF)/magpie_pdr.gds: $(call stamp,$(HANDOFF_GDS))
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

$(HANDOFF)/magpie_pdr.abstract.lef: $(call stamp,$(HANDOFF_DB) $(HANDOFF_SCRIPT))
	$(call run_stage,handoff_abstract,$(call handoff_session,lef))

$(HANDOFF)/magpie_pdr.lef: $(HANDOFF)/magpie_pdr.abstract.lef $(call stamp,$(HANDOFF_DB) flow/handoff_abstract.py flow/trunk_lanes.txt)
	$(call run_stage,handoff_lef,$(call handoff_python,flow/handoff_abstract.py,\
	  ABSTRACT=$< LANES=flow/trunk_lanes.txt OUTPUT=$@))

# ---------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------
HANDOFF_NETLISTS := $(HANDOFF)/magpie_pdr.v $(HANDOFF)/magpie_pdr_physical.v $(HANDOFF)/magpie_pdr_lvs.v
HANDOFF_SPEFS    := $(HANDOFF_CORNERS:%=$(HANDOFF)/magpie_pdr_%.spef)

$(HANDOFF_NETLISTS) &: $(call stamp,$(HANDOFF_DB) $(HANDOFF_SCRIPT))
	$(call run_stage,handoff_netlist,$(call handoff_session,netlist))

$(HANDOFF_SPEFS) &: $(call stamp,$(HANDOFF_DB) $(HANDOFF_SCRIPT))
	$(call run_stage,handoff_spef,$(call handoff_session,spef))

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------
$(HANDOFF)/magpie_pdr_spares.txt: $(call stamp,$(HANDOFF_DB) flow/spare_map.py)
	$(call run_stage,handoff_spares,$(call handoff_python,flow/spare_map.py,OUTPUT=$@))

# ---------------------------------------------------------------
# Timing models and chip constraints, one session a corner and mode
# ---------------------------------------------------------------
# The models read a copy of the constraints without driving cells,
# whose sources point into the copy
HANDOFF_CONSTRAINTS := $(HANDOFF)/constraints
export HANDOFF_CONSTRAINTS

$(HANDOFF_CONSTRAINTS)/func.sdc: $(SDC)
	@mkdir -p $(@D)
	@for file in $(SDC); do \
	  sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' \
	      -e 's|^\([[:space:]]*source[[:space:]]\+\)constraints/|\1$(HANDOFF_CONSTRAINTS)/|' \
	      $$file > $(@D)/$$(basename $$file); \
	done
	@if grep -l set_driving_cell $(@D)/*.sdc; then echo "handoff: driving cells left in the copy"; exit 1; fi

# Each session also writes the early model, for min analysis at the
# top, into early/ under the same file name
HANDOFF_VIEWS  := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))
HANDOFF_MODELS := $(HANDOFF_VIEWS:%=$(HANDOFF)/magpie_pdr_%.lib) $(HANDOFF_VIEWS:%=$(HANDOFF)/early/magpie_pdr_%.lib) \
                  $(HANDOFF_VIEWS:%=$(HANDOFF)/magpie_pdr_%.sdc)

$(HANDOFF)/magpie_pdr_%.lib $(HANDOFF)/magpie_pdr_%.sdc $(HANDOFF)/early/magpie_pdr_%.lib: $(HANDOFF_SPEFS) $(HANDOFF_CONSTRAINTS)/func.sdc \
    flow/handoff_sdc.tcl $(call stamp,$(HANDOFF_DB) $(HANDOFF_SCRIPT) $(SDC))
	$(call run_stage,handoff_liberty_$*,MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  $(call handoff_session,liberty))

# ---------------------------------------------------------------
# Read-back, each view by the tool that consumes it
# ---------------------------------------------------------------
# Sign-off's parasitics give the block's own port slacks, against which
# the models are compared
HANDOFF_SIGNOFF_SPEF ?= build/signoff/full/parasitics
HANDOFF_MODEL_LIMIT  ?= 0.6
HANDOFF_CORNER_NAMES := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

$(HANDOFF_READ)/gds.txt: $(HANDOFF)/magpie_pdr.gds scripts/readback_gds.py
	@mkdir -p $(@D)
	$(call run_stage,readback_gds,klayout -zz -r scripts/readback_gds.py -rd gds=$< -rd top=$(DESIGN_TOP) \
	  -rd report=$@ -rd lef=$(HANDOFF)/magpie_pdr.lef -rd layer_map=$(PLATFORM)/sg13g2.map)

$(HANDOFF_READ)/gds.txt: $(HANDOFF)/magpie_pdr.lef

$(HANDOFF_READ)/lef.txt: $(HANDOFF)/magpie_pdr.lef scripts/readback_lef.py
	@mkdir -p $(@D)
	$(call run_stage,readback_lef,$(call handoff_python,scripts/readback_lef.py,\
	  LEF=$< LANES=flow/trunk_lanes.txt REPORT=$@ TOP_DEF=$(HANDOFF_READ)/lef_top.def))

$(HANDOFF_READ)/netlist.txt: $(HANDOFF_NETLISTS) scripts/readback_netlist
	@mkdir -p $(@D)
	$(call run_stage,readback_netlist,READ_DIR=$(HANDOFF_READ) scripts/readback_netlist $(HANDOFF) > $@.next && mv $@.next $@)

$(HANDOFF_READ)/spef_%.txt: $(HANDOFF)/magpie_pdr_%.spef $(HANDOFF)/magpie_pdr_physical.v scripts/readback_spef.tcl
	@mkdir -p $(@D)
	$(call run_stage,readback_spef_$*,CORNER=$* SPEF=$< NETLIST=$(HANDOFF)/magpie_pdr_physical.v REPORT=$@ \
	  sta -no_init -exit scripts/readback_spef.tcl)

corner_name = $(patsubst $(1):%,%,$(filter $(1):%,$(HANDOFF_CORNER_NAMES)))
view_mode   = $(firstword $(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))

$(HANDOFF_READ)/model_%.txt: $(HANDOFF)/magpie_pdr_%.lib $(HANDOFF)/early/magpie_pdr_%.lib $(HANDOFF)/magpie_pdr_%.sdc $(HANDOFF)/magpie_pdr.v scripts/check_model.tcl \
    scripts/compare_slacks $(call stamp,$(HANDOFF_DB) $(SDC))
	@mkdir -p $(@D)
	$(call run_stage,model_block_$*,SIDE=block MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) \
	  SPEF=$(HANDOFF_SIGNOFF_SPEF)/$(call corner_name,$(call view_corner,$*)).spef SLACKS=$(@:.txt=.block) \
	  INPUT_DB=$(HANDOFF_DB) $(OPENROAD) scripts/check_model.tcl)
	$(call run_stage,model_top_$*,SIDE=model MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) \
	  MODEL=$(HANDOFF)/magpie_pdr_$*.lib EARLY_MODEL=$(HANDOFF)/early/magpie_pdr_$*.lib CHIP_SDC=$(HANDOFF)/magpie_pdr_$*.sdc NETLIST=$(HANDOFF)/magpie_pdr.v \
	  SLACKS=$(@:.txt=.model) sta -no_init -exit scripts/check_model.tcl)
	APART="$(if $(filter shift,$(call view_mode,$*)),,rst_n reg_rst_n)" \
	  scripts/compare_slacks $(@:.txt=.block) $(@:.txt=.model) $* $(HANDOFF_MODEL_LIMIT) | tee $@.next
	@mv $@.next $@

$(HANDOFF_READ)/spares.txt: $(HANDOFF)/magpie_pdr_spares.txt scripts/readback_spares
	@mkdir -p $(@D)
	$(call run_stage,readback_spares,scripts/readback_spares $< > $@.next && mv $@.next $@)

HANDOFF_READBACK := $(addprefix $(HANDOFF_READ)/,gds.txt lef.txt netlist.txt spares.txt \
                    $(HANDOFF_CORNERS:%=spef_%.txt) $(HANDOFF_VIEWS:%=model_%.txt))

# ---------------------------------------------------------------
# Targets
# ---------------------------------------------------------------
.PHONY: handoff handoff-views handoff-readback handoff-gds handoff-lef handoff-liberty handoff-netlist \
        handoff-spef handoff-spares

handoff-gds:      $(HANDOFF)/magpie_pdr.gds
handoff-lef:      $(HANDOFF)/magpie_pdr.lef
handoff-liberty:  $(HANDOFF_MODELS)
handoff-netlist:  $(HANDOFF_NETLISTS)
handoff-spef:     $(HANDOFF_SPEFS)
handoff-spares:   $(HANDOFF)/magpie_pdr_spares.txt
handoff-views:    handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-spares
handoff-readback: $(HANDOFF_READBACK)

# Every view and read-back is attempted even when one fails, so that a
# failing model comparison does not hide the others; the target still
# fails if any did
handoff:
	@$(MAKE) --no-print-directory -k handoff-views handoff-readback
	@cat $(HANDOFF_READ)/model_*.txt | grep -h "^model" || true
	@echo "handoff: every view built and read back in $(HANDOFF)"
