# ==========================================================================
# Makefile : Jerboa-ILV implementation flow
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

# The runs of record are at ten threads: routing repeats exactly only at the
# thread count that it ran at.
THREADS   ?= 10
BUILD     ?= build
RTL_DIR   ?= rtl
FLOW_HOME ?= /opt/orfs/flow
YOSYS     ?= yosys
OPENROAD  ?= openroad

# --------------------------------------------------------------------------
# Platform
# --------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Threshold flavours, base first (L for LVT, SL for SLVT)
VT ?= L

corner_libs = $(foreach vt,$(VT),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

MACROS := fakeregfile_128x64 fakeregfile_32x46 fakeram7_256x32

export SLOW_LIBS  := $(call corner_libs,SS)
export FAST_LIBS  := $(call corner_libs,FF)
export SEQ_LIB    := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT))VT_SS_nldm_220123.lib
export MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS    := $(foreach vt,$(VT),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
export SET_RC     := $(PLATFORM_DIR)/setRC.tcl
export TRACKS     := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

BASE := $(firstword $(VT))
export TAP_CELL    := TAPCELL_ASAP7_75t_$(BASE)
export TIEHI_CELL  := TIEHIx1_ASAP7_75t_$(BASE) H
export TIELO_CELL  := TIELOx1_ASAP7_75t_$(BASE) L
export BUFFER_CELL := BUFx2_ASAP7_75t_$(BASE) A Y
export DRIVER_CELL := BUFx2_ASAP7_75t_$(BASE)

# The platform's own list, and the flops that have no scan twin
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

export THREADS FLOW_HOME

# Pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

export CLOCK_PERIOD    := 888
export ABC_LOAD        := 3.898
export SYNTH_KEEP_COST ?= 400
export CLOCK_GATE_CELL := flow/cells/ilv_clock_gate.v
export CELL_COUNTS     := runs/cell_counts.txt

RTL_FILES = $(RTL_DIR)/ilv_pkg.sv $(sort $(filter-out \
    $(RTL_DIR)/ilv_pkg.sv $(RTL_DIR)/ilv_clock_gate.sv,$(wildcard $(RTL_DIR)/*.sv)))
export RTL_FILES

SYNTH_SETTINGS = $(RTL_FILES) $(VT) $(DONT_USE) $(CLOCK_PERIOD) $(ABC_LOAD) $(SYNTH_KEEP_COST)

# --------------------------------------------------------------------------
# Quadrant
# --------------------------------------------------------------------------

Q := $(BUILD)/ilv_quadrant
QUADRANT_SETTINGS ?= flow/quadrant_settings.tcl

$(Q)/%: export DESIGN    := ilv_quadrant
$(Q)/%: export OUT_DIR   := $(Q)
$(Q)/%: export SETTINGS  := $(QUADRANT_SETTINGS)
$(Q)/%: export SDC_FUNC  := constraints/ilv_quadrant_func.sdc
$(Q)/%: export SDC_SHIFT := constraints/ilv_quadrant_shift.sdc

QUADRANT_SDC := constraints/ilv_quadrant_func.sdc constraints/ilv_quadrant_shift.sdc

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes. Its stamp holds a
# hash of the inputs and settings and is rewritten only when that differs,
# so a touched but unchanged file starts nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Run one stage with its log beside the outputs
define run
	@echo "$(notdir $(2)): $(1)"
	@$(1) > $(2) 2>&1 || { tail -n 30 $(2); echo "failed, see $(2)"; exit 1; }
endef

FORCE:

# The views and the checks' netlists read the flow's databases and never
# start a flow stage: their recipes decide for themselves whether an output
# is stale, and name STALE_CHECK so that they always run. FORCE cannot serve
# there, since under '.SECONDARY:' a missing prerequisite remakes nothing.
.PHONY: STALE_CHECK
STALE_CHECK:

# --------------------------------------------------------------------------
# Quadrant stages
# --------------------------------------------------------------------------

$(Q)/1_synth.stamp: $(RTL_FILES) flow/synth.tcl $(CLOCK_GATE_CELL) FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(Q)/1_synth.v: export BLACKBOXES :=
$(Q)/1_synth.v: $(Q)/1_synth.stamp
	$(call run,$(YOSYS) -c flow/synth.tcl,$(Q)/1_synth.log)

$(Q)/2_floorplan.stamp: $(Q)/1_synth.v flow/quadrant_floorplan.tcl $(QUADRANT_SETTINGS) \
		$(QUADRANT_SDC) FORCE
	$(call stamp,$(VT))

$(Q)/2_floorplan.odb: $(Q)/2_floorplan.stamp
	$(call run,$(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit \
	    flow/quadrant_floorplan.tcl,$(Q)/2_floorplan.log)

$(Q)/2_pdn.stamp: $(Q)/2_floorplan.odb flow/quadrant_pdn.tcl $(QUADRANT_SETTINGS) FORCE
	$(call stamp,)

$(Q)/2_pdn.odb: $(Q)/2_pdn.stamp
	$(call run,$(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit \
	    flow/quadrant_pdn.tcl,$(Q)/2_pdn.log)

$(Q)/3_3_place_gp.stamp: $(Q)/2_pdn.odb flow/quadrant_place.tcl flow/scan_stitch.tcl \
		$(QUADRANT_SETTINGS) $(QUADRANT_SDC) FORCE
	$(call stamp,$(VT) $(DONT_USE))

$(Q)/3_3_place_gp.odb: export PLACE_STEP := global
$(Q)/3_3_place_gp.odb: $(Q)/3_3_place_gp.stamp
	$(call run,$(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit \
	    flow/quadrant_place.tcl,$(Q)/3_3_place_gp.log)

$(Q)/3_place.stamp: $(Q)/3_3_place_gp.odb flow/quadrant_place.tcl $(QUADRANT_SETTINGS) \
		$(QUADRANT_SDC) FORCE
	$(call stamp,$(VT) $(DONT_USE))

$(Q)/3_place.odb: export PLACE_STEP := detail
$(Q)/3_place.odb: $(Q)/3_place.stamp
	$(call run,$(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit \
	    flow/quadrant_place.tcl,$(Q)/3_place.log)

# Floorplan and scan targets, held on a placed database
$(Q)/%.checked: $(Q)/%.odb flow/check_floorplan.tcl flow/scan_stitch.tcl $(QUADRANT_SETTINGS)
	$(call run,CHECK_DB=$< $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl,$(Q)/$*_check.log)
	@tail -n 1 $(Q)/$*_check.log
	@cp $(Q)/$*_check.log $@

# --------------------------------------------------------------------------
# Top stages
# --------------------------------------------------------------------------

T := $(BUILD)/jerboa_ilv

$(T)/%: export DESIGN  := jerboa_ilv
$(T)/%: export OUT_DIR := $(T)

$(T)/1_synth.stamp: $(RTL_FILES) flow/synth.tcl $(CLOCK_GATE_CELL) FORCE
	$(call stamp,$(SYNTH_SETTINGS))

# The top sees the quadrant as a black box with its RTL ports
$(T)/1_synth.v: export BLACKBOXES := ilv_quadrant
$(T)/1_synth.v: $(T)/1_synth.stamp
	$(call run,$(YOSYS) -c flow/synth.tcl,$(T)/1_synth.log)

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: synth-quadrant synth-top floorplan-quadrant pdn-quadrant place-quadrant quadrant-ci \
    check-floorplan

synth-quadrant: $(Q)/1_synth.v
synth-top: $(T)/1_synth.v
floorplan-quadrant: $(Q)/2_floorplan.odb
pdn-quadrant: $(Q)/2_pdn.odb
place-quadrant: $(Q)/3_place.odb $(Q)/3_place.checked

# Synthesis through global placement, with the constraint, macro, supply,
# floorplan and scan checks that each stage makes
quadrant-ci: $(Q)/3_3_place_gp.checked

# The floorplan and scan check alone, on the globally placed quadrant
check-floorplan: $(Q)/3_3_place_gp.checked

-include flow/top.mk
-include flow/model.mk
-include flow/backend.mk
-include flow/checks.mk
-include flow/signoff.mk
-include flow/handoff.mk
-include flow/budget_round.mk
