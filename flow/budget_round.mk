# ============================================================================
# budget_round.mk : the top's last ECO round, on the quadrants' hold budgets
# ============================================================================

# The top ends with a second ECO round on the finished database of its first
# (flow/eco.tcl with the edits of flow/eco_budget_hold.tcl): hold repair on
# the paths from the quadrants' spine outputs, to the budget of the
# quadrant's sign-off SDC. Its result is finished as the top's 7_final.
#
#   7_eco (first round) -> 7_1_final -> budget_round/7_eco -> 7_final

BUDGET_ROUND := $(T)/budget_round
QUADRANT_SIGNOFF_SDC := constraints/signoff/ilv_quadrant_func.sdc

# The finished first round. Its run record stays in the build folder, since
# runs/ keeps that of the top's final database.
$(T)/7_1_final.odb: export FINISH_SOURCE := 7_eco
$(T)/7_1_final.odb: export FINISH_STEM   := 7_1_final
$(T)/7_1_final.odb: export RUNS_DIR      := $(T)
$(T)/7_1_final.odb: $(T)/7_eco.odb flow/finish.tcl
	$(call run,FINISH_MODE=func $(backend_openroad) flow/finish.tcl,$(T)/7_1_final.log)
	$(call run,FINISH_MODE=shift $(backend_openroad) flow/finish.tcl,$(T)/7_1_final_shift.log)

$(T)/7_1_final.spef: $(T)/7_1_final.odb ;

# The quadrant's own mean clock latency at the fast corner
$(BUDGET_ROUND)/quadrant_clock.tcl: $(Q)/7_final.v $(Q)/7_final.spef scripts/quadrant_clock.tcl \
		$(QUADRANT_SIGNOFF_SDC)
	@mkdir -p $(@D)
	$(call run,LIBS="$(FAST_LIBS) $(MACRO_LIBS)" NETLIST=$(Q)/7_final.v SPEF=$(Q)/7_final.spef \
	    SDC=$(QUADRANT_SIGNOFF_SDC) OUT=$@ $(STA) -threads $(THREADS) -no_init -no_splash -exit \
	    scripts/quadrant_clock.tcl,$(BUDGET_ROUND)/quadrant_clock.log)

# flow/eco.tcl reads 6_final.odb and 6_final.spef of its folder: there, they
# are the finished first round. Its setup margin is the first round's.
# BUDGET_HOLD_MARGIN is what the round keeps in hand at each quadrant pin for
# the clock pin's slew, which the quadrant's own latency leaves out (about
# 1 ps on run 43) and for the extraction of the nets that it changes.
$(BUDGET_ROUND)/7_eco.odb: export SETUP_MARGIN := 25
$(BUDGET_ROUND)/7_eco.odb: $(T)/7_1_final.odb $(T)/7_1_final.spef flow/eco.tcl \
		flow/eco_budget_hold.tcl scripts/quadrant_budgets.tcl $(QUADRANT_SIGNOFF_SDC) \
		$(BUDGET_ROUND)/quadrant_clock.tcl
	@mkdir -p $(@D)
	ln -sf ../7_1_final.odb $(@D)/6_final.odb
	ln -sf ../7_1_final.spef $(@D)/6_final.spef
	$(call run,OUT_DIR=$(BUDGET_ROUND) RUNS_DIR=$(BUDGET_ROUND) ECO_EDITS=flow/eco_budget_hold.tcl \
	    QUADRANT_BUDGET_SDC=$(QUADRANT_SIGNOFF_SDC) QUADRANT_CLOCK=$(BUDGET_ROUND)/quadrant_clock.tcl \
	    BUDGET_HOLD_MARGIN=4 $(backend_openroad) flow/eco.tcl,$(BUDGET_ROUND)/7_eco.log)

# Two markers of run 68 (M4 end-of-line keep-out at the g_line[0] SRAM's
# pins line_out[25] and [26]) came back in every detailed route and in both
# rounds, on the net from u_switch/_9455_ on the left of that SRAM to its
# tail register on the right. The cell is moved beside its load, and its
# nets are routed again (flow/eco_moves.tcl).
MARKER_MOVES ?= u_switch/_9455_ 30.7 161.73

$(BUDGET_ROUND)/moves.odb: $(BUDGET_ROUND)/7_eco.odb flow/eco_moves.tcl
	$(call run,OUT_DIR=$(BUDGET_ROUND) RUNS_DIR=runs MARKER_SOURCE=$(BUDGET_ROUND)/7_eco.odb \
	    MARKER_MOVES="$(MARKER_MOVES)" $(backend_openroad) flow/eco_moves.tcl,$(BUDGET_ROUND)/moves.log)

# The top's final database is the budget round's, after the moves
$(T)/7_final.odb: export FINISH_SOURCE := budget_round/moves
$(T)/7_final.odb: $(BUDGET_ROUND)/moves.odb
