# ==========================================================================
# backend.mk : clock tree, routing, finishing, GDS, views and ECO
# ==========================================================================

LEVELS := $(Q) $(T)

backend_openroad = $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit

# --------------------------------------------------------------------------
# Settings by level
# --------------------------------------------------------------------------

# Hold is repaired with a margin for the fast corner's extracted parasitics
# and for flat timing across the boundary, which reads a few ps worse than
# the block alone (4 to 6 ps on this kit). In the quadrant, 15 ps on top of
# the 8 ps of hold uncertainty and the -30 ps input budgets took some 4,400
# hold buffers on the port registers and cost setup 29 ps (run 29), so its
# margin is 8 ps.
$(Q)/%: export TOP_LAYER        := M5
$(Q)/%: export CELL_PADDING     := 1
$(Q)/%: export HOLD_MARGIN      := 8
$(Q)/%: export SETUP_MARGIN     := 5
$(Q)/%: export SLEW_MARGIN      := 10
# The gated quadrant ends its global route with 23 overflowing edges at
# 0.25, the router asking for 0.18 (GRT-0704), and with none at 0.20 (run 51).
$(Q)/%: export LAYER_ADJUSTMENT := 0.20
$(Q)/%: export DETAIL_ITERATIONS := 20
$(Q)/%: export BLOCK_LIBS_SLOW  :=
$(Q)/%: export BLOCK_LIBS_FAST  :=
$(Q)/%: STREAM_LEFS             := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
$(Q)/%: STREAM_GDS              := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(BASE)_220121a.gds

# The top's slew repair after global route and in the ECO round keeps 20%
# in hand. At 10%, the command unit's long pass-parameter nets came out of
# extraction at up to 350 ps against 320 (run 39).
#
# The detailed placer crashes on the top's fences with cell padding. The
# top's global route kept 556 overflowing edges in the spine at an
# adjustment of 0.25 and had not converged after 30 rip-up rounds (an hour);
# its M6 over the quadrants loses whole cells to the supply stacks, so the
# spine's layers take less reserve.
$(T)/%: export TOP_LAYER        := M7
$(T)/%: export CELL_PADDING     := 0
$(T)/%: export HOLD_MARGIN      := 15
$(T)/%: export SETUP_MARGIN     := 5
$(T)/%: export SLEW_MARGIN      := 20
$(T)/%: export LAYER_ADJUSTMENT := 0.15
$(T)/%: export DETAIL_ITERATIONS := 24
$(T)/%: export BLOCK_LIBS_SLOW  := $(QV)/ilv_quadrant_slow.lib
$(T)/%: export BLOCK_LIBS_FAST  := $(QV)/ilv_quadrant_fast.lib
$(T)/%: STREAM_LEFS             := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(QV)/ilv_quadrant.lef
$(T)/%: STREAM_GDS              := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(BASE)_220121a.gds
$(T)/%: BLOCK_GDS               := $(Q)/7_final.gds

export ROUTE_ITERATIONS ?= 64

# The 53% quadrant's detailed route was down to two markers by its 13th pass
# and kept them for the next five at 1.5 minutes each (run 27). The first
# detailed route of each level stops after a few more passes than it needed
# (the top's took 67 minutes in run 24), and the ECO round routes again
# every net that still has a marker.
export DETAIL_ITERATIONS ?= $(ROUTE_ITERATIONS)

# Each level ends with one ECO round on its routed database, whose result is
# the hand-off.
FINAL_STAGE := 7_final
export RCX_RULES        := $(PLATFORM_DIR)/rcx_patterns.rules
export RUNS_DIR         ?= runs

BACKEND_SETTINGS = $(VT) $(DONT_USE) $(TOP_LAYER) $(CELL_PADDING) $(HOLD_MARGIN) \
    $(LAYER_ADJUSTMENT) $(ROUTE_ITERATIONS)

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

$(LEVELS:%=%/4_cts.stamp): %/4_cts.stamp: %/3_place.odb flow/cts.tcl flow/clock_tree.tcl FORCE
	$(call stamp,$(BACKEND_SETTINGS))

$(Q)/4_cts.stamp: $(QUADRANT_SDC)
$(T)/4_cts.stamp: $(TOP_SDC) $(QV)/ilv_quadrant_slow.lib $(QV)/ilv_quadrant_fast.lib

# At the top, the quadrants' clock pins hang on a trunk drawn from the
# floorplan, and the spine's own tree is delayed at its root to the
# quadrants' window (flow/clock_trunk.tcl).
$(T)/4_cts.stamp: flow/clock_trunk.tcl flow/clock_pad.tcl
$(T)/4_cts.odb: export CLOCK_TRUNK := flow/clock_trunk.tcl

# The views of the placed quadrant have an ideal clock, whose pin carries
# the load of every flop, and a tree built on them at the top is hundreds of
# times too slow. The top's tree waits for the routed quadrant.
$(T)/4_cts.stamp: $(if $(wildcard $(Q)/7_final.odb),,quadrant-not-routed)

quadrant-not-routed:
	@echo "The top's clock tree needs the views of the routed quadrant: run make quadrant"
	@exit 1

$(LEVELS:%=%/4_cts.odb): %/4_cts.odb: %/4_cts.stamp
	$(call run,$(backend_openroad) flow/cts.tcl,$*/4_cts.log)

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

$(LEVELS:%=%/5_1_grt.odb): export ROUTE_STEP := global
$(LEVELS:%=%/5_1_grt.odb): %/5_1_grt.odb: %/4_cts.odb flow/route.tcl
	$(call run,$(backend_openroad) flow/route.tcl,$*/5_1_grt.log)

$(LEVELS:%=%/5_2_route.odb): export ROUTE_STEP := detail
$(LEVELS:%=%/5_2_route.odb): %/5_2_route.odb: %/5_1_grt.odb
	$(call run,$(backend_openroad) flow/route.tcl,$*/5_2_route.log)

$(LEVELS:%=%/5_route.odb): export ROUTE_STEP := fill
$(LEVELS:%=%/5_route.odb): %/5_route.odb: %/5_2_route.odb
	$(call run,$(backend_openroad) flow/route.tcl,$*/5_route.log)

# --------------------------------------------------------------------------
# Final database, netlist, parasitics and reports
# --------------------------------------------------------------------------

# The functional mode is reported with the outputs, the shift mode in a
# session of its own, since one session holds one set of constraints.
$(LEVELS:%=%/6_final.odb): export FINISH_SOURCE := 5_route
$(LEVELS:%=%/6_final.odb): export FINISH_STEM   := 6_final
$(LEVELS:%=%/6_final.odb): %/6_final.odb: %/5_route.odb flow/finish.tcl
	$(call run,FINISH_MODE=func $(backend_openroad) flow/finish.tcl,$*/6_final.log)
	$(call run,FINISH_MODE=shift $(backend_openroad) flow/finish.tcl,$*/6_final_shift.log)

$(LEVELS:%=%/6_final.def): %.def: %.odb ;
$(LEVELS:%=%/6_final.v): %.v: %.odb ;
$(LEVELS:%=%/6_final.spef): %.spef: %.odb ;

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

# The technology file names its LEFs relative to the DEF's folder, so each
# level gets its own run-time copy. Cells stay instances of the kit's GDS.
# The SRAM views have no layout and stay empty cells.
$(LEVELS:%=%/klayout.lyt): %/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/backend.mk
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --reference-dir $(@D) --lef-files $(STREAM_LEFS)

# KLayout adds the shapes of a cell read twice, so the hardened blocks are
# merged afterwards with their cells overwriting the kit's, which are the
# same. Nothing but the SRAMs may stay empty, and the design must stay the
# one top cell.
define merge_blocks_py
import sys
import pya
layout = pya.Layout()
layout.read("$(1)")
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for block in "$(BLOCK_GDS)".split():
    layout.read(block, options)
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fake")]
tops = [cell.name for cell in layout.top_cells()]
if empty or tops != ["$(DESIGN)"]:
    print("empty cells %s, top cells %s" % (empty, tops))
    sys.exit(1)
layout.write("$(1)")
endef

# $(1) is the DEF, $(2) the GDS
define stream_gds
$(call run,klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(1) \
    -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(2) \
    -rd tech_file=$(@D)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py,$(basename $(2))_gds.log)
$(if $(BLOCK_GDS),$(file > $(basename $(2))_merge.py,$(call merge_blocks_py,$(2))))
$(if $(BLOCK_GDS),$(call run,klayout -zz -r $(basename $(2))_merge.py,$(basename $(2))_merge.log))
endef

$(Q)/%: export GDS_ALLOW_EMPTY := fake.*
$(T)/%: export GDS_ALLOW_EMPTY := fake.*|ilv_quadrant

$(LEVELS:%=%/6_final.gds): %/6_final.gds: %/6_final.def %/klayout.lyt
	$(call stream_gds,$<,$@)

$(T)/6_final.gds $(T)/7_final.gds: $(Q)/7_final.gds $(QV)/ilv_quadrant.lef

# --------------------------------------------------------------------------
# Quadrant views from the routed database
# --------------------------------------------------------------------------

# Once the quadrant is routed its views come from the final database and
# its extracted parasitics, one corner a session, through the view rules
# of the top flow. Until then they come from the placed database.
ifneq ($(wildcard $(Q)/7_final.odb),)

QUADRANT_VIEW_DB := $(Q)/7_final.odb

define quadrant_views_tcl
set ::env(VIEW_CORNER) $(1)
set ::env(VIEW_LIBS) {$(2)}
set ::env(VIEW_DB) $(Q)/7_final.odb
set ::env(VIEW_SPEF) $(Q)/7_final.spef
set ::env(VIEW_SDC) $(QV)/views.sdc
set ::env(VIEW_DIR) $(QV)
source flow/views.tcl
endef

$(QV)/views.stamp: $(Q)/7_final.odb $(Q)/7_final.spef flow/views.tcl

endif

# --------------------------------------------------------------------------
# ECO
# --------------------------------------------------------------------------

# A round on the routed database, with the edits of ECO_EDITS (a Tcl file)
# or else timing repair. Its result is finished as 7_final.
ECO_EDITS ?=

$(LEVELS:%=%/7_eco_droute.odb) $(Q)/7_1_eco_droute.odb: export ECO_EDITS := $(ECO_EDITS)

# The top's ECO round repairs hold on extracted parasitics, where the tree's
# margin has no more to cover. At 15 ps it added 266 hold buffers to a
# database whose worst hold at FF was +2.4 ps (run 39), and the router left
# 237 shorts on M2 among them after 62 passes.
$(T)/7_eco_droute.odb: export HOLD_MARGIN := 3

# Its setup repair keeps 25 ps in hand for the reroute of the nets that it
# touches: run 39's round read +5.1 ps after repair and -7.5 ps once routed,
# and run 40's +15.0 ps and -0.3 ps.
$(T)/7_eco_droute.odb: export SETUP_MARGIN := 25
# The quadrant runs two rounds. The first (7_1_eco) puts delay cells ahead
# of the early branches of its tree, into a window of 50 ps below its
# latest sink (flow/clock_pad.tcl), repeaters on nets over 60 um, and
# routes the whole block again, globally at an adjustment of 0.15 and then
# in detail, since an incremental reroute of its changed nets against the
# others' wires detoured them (run 53). That reroute moved setup by some
# 60 ps against the round's estimate (runs 56 and 57), so the second round
# (7_eco) keeps the first one's global-route guides: it routes only its
# changed nets globally, against the others' guides, and every net in
# detail along its guide (flow/eco.tcl). Both keep 15 ps of setup in hand.
# Each round is two stages: flow/eco.tcl edits and routes, and writes
# <stem>_droute.odb; flow/eco_markers.tcl routes once more, keeping every
# wire, where markers are left, places the fillers and writes <stem>.odb.
Q_ROUND1 := $(Q)/7_1_eco_droute.odb $(Q)/7_1_eco.odb
Q_ROUND2 := $(Q)/7_eco_droute.odb $(Q)/7_eco.odb
T_ROUND  := $(T)/7_eco_droute.odb $(T)/7_eco.odb
$(Q_ROUND1) $(Q_ROUND2): export SETUP_MARGIN := 15
$(Q_ROUND1) $(Q_ROUND2): export ECO_CLOCK_PAD := 50
$(Q_ROUND1) $(Q_ROUND2): export ECO_LAYER_ADJUSTMENT := 0.15
$(Q_ROUND1) $(Q_ROUND2): export ECO_MAX_WIRE := 60
$(Q_ROUND1): export ECO_REROUTE := full
$(Q_ROUND1): export ECO_SOURCE  := 6_final
$(Q_ROUND1): export ECO_STEM    := 7_1_eco
$(Q_ROUND2): export ECO_REROUTE := guides
$(Q_ROUND2): export ECO_SOURCE  := 7_1_final
$(Q_ROUND2): export ECO_STEM    := 7_eco
$(Q_ROUND2): export ECO_MARKERS := 7_1_eco_drc.rpt
$(T_ROUND): export ECO_CLOCK_PAD :=
$(T_ROUND): export ECO_LAYER_ADJUSTMENT :=
$(T_ROUND): export ECO_MAX_WIRE :=
$(T_ROUND): export ECO_REROUTE  := incremental
$(T_ROUND): export ECO_SOURCE   := 6_final
$(T_ROUND): export ECO_STEM     := 7_eco

ECO_SCRIPTS := flow/eco.tcl flow/detail_route.tcl flow/direct_branches.tcl flow/clock_pad.tcl \
    $(ECO_EDITS)
MARKER_SCRIPTS := flow/eco_markers.tcl flow/detail_route.tcl

$(Q)/7_1_eco_droute.odb: $(Q)/6_final.odb $(Q)/6_final.spef $(ECO_SCRIPTS)
	$(call run,$(backend_openroad) flow/eco.tcl,$(Q)/7_1_eco.log)

$(Q)/7_1_eco.odb: $(Q)/7_1_eco_droute.odb $(MARKER_SCRIPTS)
	$(call run,$(backend_openroad) flow/eco_markers.tcl,$(Q)/7_1_eco_markers.log)

# The first round's result is extracted for the second (functional mode).
$(Q)/7_1_final.odb: export FINISH_SOURCE := 7_1_eco
$(Q)/7_1_final.odb: export FINISH_STEM   := 7_1_final
$(Q)/7_1_final.odb: $(Q)/7_1_eco.odb flow/finish.tcl
	$(call run,FINISH_MODE=func $(backend_openroad) flow/finish.tcl,$(Q)/7_1_final.log)

$(Q)/7_1_final.spef: $(Q)/7_1_final.odb ;

$(Q)/7_eco_droute.odb: $(Q)/7_1_final.odb $(Q)/7_1_final.spef $(ECO_SCRIPTS)
	$(call run,$(backend_openroad) flow/eco.tcl,$(Q)/7_eco.log)

$(T)/7_eco_droute.odb: $(T)/6_final.odb $(T)/6_final.spef $(ECO_SCRIPTS)
	$(call run,$(backend_openroad) flow/eco.tcl,$(T)/7_eco.log)

$(LEVELS:%=%/7_eco.odb): %/7_eco.odb: %/7_eco_droute.odb $(MARKER_SCRIPTS)
	$(call run,$(backend_openroad) flow/eco_markers.tcl,$*/7_eco_markers.log)

$(LEVELS:%=%/7_final.odb): export FINISH_SOURCE := 7_eco
$(LEVELS:%=%/7_final.odb): export FINISH_STEM   := 7_final
$(LEVELS:%=%/7_final.odb): %/7_final.odb: %/7_eco.odb flow/finish.tcl
	$(call run,FINISH_MODE=func $(backend_openroad) flow/finish.tcl,$*/7_final.log)
	$(call run,FINISH_MODE=shift $(backend_openroad) flow/finish.tcl,$*/7_final_shift.log)

$(LEVELS:%=%/7_final.def): %.def: %.odb ;
$(LEVELS:%=%/7_final.v): %.v: %.odb ;
$(LEVELS:%=%/7_final.spef): %.spef: %.odb ;

$(LEVELS:%=%/7_final.gds): %/7_final.gds: %/7_final.def %/klayout.lyt
	$(call stream_gds,$<,$@)

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: cts-quadrant route-quadrant finish-quadrant views-quadrant quadrant eco-quadrant \
    cts-top route-top finish-top top eco-top all quadrant-not-routed

cts-quadrant: $(Q)/4_cts.odb
route-quadrant: $(Q)/5_route.odb
finish-quadrant: $(Q)/6_final.odb $(Q)/6_final.gds
eco-quadrant: $(Q)/7_final.odb $(Q)/7_final.gds
quadrant: eco-quadrant views-quadrant

# The views are made in a second make, which sees the final database and
# so takes its views from it.
views-quadrant: eco-quadrant
	@$(MAKE) --no-print-directory quadrant-views

cts-top: $(T)/4_cts.odb
route-top: $(T)/5_route.odb
finish-top: $(T)/6_final.odb $(T)/6_final.gds
eco-top: $(T)/7_final.odb $(T)/7_final.gds

top: views-quadrant
	@$(MAKE) --no-print-directory eco-top

all: quadrant top

.DEFAULT_GOAL := all
