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
		$(MARKER_SCRIPTS) flow/eco_budget_hold.tcl scripts/quadrant_budgets.tcl $(QUADRANT_SIGNOFF_SDC) \
		$(BUDGET_ROUND)/quadrant_clock.tcl
	@mkdir -p $(@D)
	ln -sf ../7_1_final.odb $(@D)/6_final.odb
	ln -sf ../7_1_final.spef $(@D)/6_final.spef
	$(call run,OUT_DIR=$(BUDGET_ROUND) RUNS_DIR=$(BUDGET_ROUND) ECO_EDITS=flow/eco_budget_hold.tcl \
	    QUADRANT_BUDGET_SDC=$(QUADRANT_SIGNOFF_SDC) QUADRANT_CLOCK=$(BUDGET_ROUND)/quadrant_clock.tcl \
	    BUDGET_HOLD_MARGIN=4 $(backend_openroad) flow/eco.tcl,$(BUDGET_ROUND)/7_eco.log)
	$(call run,OUT_DIR=$(BUDGET_ROUND) RUNS_DIR=$(BUDGET_ROUND) ECO_STEM=7_eco \
	    $(backend_openroad) flow/eco_markers.tcl,$(BUDGET_ROUND)/7_eco_markers.log)

# The top's final database is the budget round's
$(T)/7_final.odb: export FINISH_SOURCE := budget_round/7_eco
$(T)/7_final.odb: $(BUDGET_ROUND)/7_eco.odb

# ----------------------------------------------------------------------------
# Trial: the margin on the spine paths alone
# ----------------------------------------------------------------------------

# The same round with flow/eco_budget_hold_pins.tcl, from the first round's
# finished database, into a folder of its own. It reads the flow's outputs
# and starts no flow stage, so a missing input stops it, and it runs again
# once an input is newer than its result.
BUDGET_TRIAL := $(T)/budget_trial

trial_inputs := $(T)/7_1_final.odb $(T)/7_1_final.spef $(BUDGET_ROUND)/quadrant_clock.tcl \
    flow/eco.tcl $(MARKER_SCRIPTS) flow/eco_budget_hold_pins.tcl scripts/quadrant_budgets.tcl $(QUADRANT_SIGNOFF_SDC)

$(BUDGET_TRIAL)/7_eco.odb: export SETUP_MARGIN := 25
$(BUDGET_TRIAL)/7_eco.odb: STALE_CHECK
	@for input in $(trial_inputs); do test -f $$input || { echo "missing input $$input"; exit 1; }; done
	@stale=0; for input in $(trial_inputs); do [ $@ -nt $$input ] || stale=1; done; \
	    [ $$stale -eq 1 ] || { echo "$@ is up to date"; exit 0; }; \
	    mkdir -p $(@D); \
	    ln -sf ../7_1_final.odb $(@D)/6_final.odb; \
	    ln -sf ../7_1_final.spef $(@D)/6_final.spef; \
	    echo "7_eco.log: budget hold trial"; \
	    OUT_DIR=$(BUDGET_TRIAL) RUNS_DIR=$(BUDGET_TRIAL) ECO_EDITS=flow/eco_budget_hold_pins.tcl \
	    QUADRANT_BUDGET_SDC=$(QUADRANT_SIGNOFF_SDC) QUADRANT_CLOCK=$(BUDGET_ROUND)/quadrant_clock.tcl \
	    BUDGET_HOLD_MARGIN=4 $(backend_openroad) flow/eco.tcl > $(@D)/7_eco.log 2>&1 \
	    || { tail -n 30 $(@D)/7_eco.log; echo "failed, see $(@D)/7_eco.log"; exit 1; }; \
	    OUT_DIR=$(BUDGET_TRIAL) RUNS_DIR=$(BUDGET_TRIAL) ECO_STEM=7_eco \
	    $(backend_openroad) flow/eco_markers.tcl > $(@D)/7_eco_markers.log 2>&1 \
	    || { tail -n 30 $(@D)/7_eco_markers.log; echo "failed, see $(@D)/7_eco_markers.log"; exit 1; }

$(BUDGET_TRIAL)/7_final.odb: export OUT_DIR       := $(BUDGET_TRIAL)
$(BUDGET_TRIAL)/7_final.odb: export RUNS_DIR      := $(BUDGET_TRIAL)
$(BUDGET_TRIAL)/7_final.odb: export FINISH_SOURCE := 7_eco
$(BUDGET_TRIAL)/7_final.odb: export FINISH_STEM   := 7_final
$(BUDGET_TRIAL)/7_final.odb: $(BUDGET_TRIAL)/7_eco.odb
	$(call run,FINISH_MODE=func $(backend_openroad) flow/finish.tcl,$(BUDGET_TRIAL)/7_final.log)
	$(call run,FINISH_MODE=shift $(backend_openroad) flow/finish.tcl,$(BUDGET_TRIAL)/7_final_shift.log)

budget-hold-trial: $(BUDGET_TRIAL)/7_final.odb

.PHONY: budget-hold-trial

# Buffers and slacks of the margined registers on the round's input, the
# top's final database and the trial's, setup at SS and hold at FF. The
# registers are those that the trial margined, the same selection on the
# same input.
BUDGET_COST := $(T)/budget_cost
BUDGET_REGISTERS ?= $(BUDGET_TRIAL)/budget_hold_registers.txt

cost_session = DB=$(2).odb SPEF=$(2).spef BEFORE_DB=$(3) CORNER=$(4) SDC=$(SDC_func_top) \
    LIBS="$(call worst_libs,jerboa_ilv,$(4))" REGISTERS=$(BUDGET_REGISTERS) \
    OUT=$(BUDGET_COST)/$(1)_$(4).txt $(worst_openroad) scripts/budget_hold_cost.tcl \
    > $(BUDGET_COST)/$(1)_$(4).log 2>&1 && tail -n 1 $(BUDGET_COST)/$(1)_$(4).log \
    || { tail -n 2 $(BUDGET_COST)/$(1)_$(4).log; failed=1; };

BUDGET_COST_RUNS ?= input round trial
cost_db     = $(if $(filter input,$(1)),$(T)/7_1_final,$(if $(filter round,$(1)),$(T)/7_final,$(BUDGET_TRIAL)/7_final))
cost_before = $(if $(filter input,$(1)),,$(T)/7_1_final.odb)

budget-hold-cost:
	@mkdir -p $(BUDGET_COST)
	@failed=0; $(foreach run,$(BUDGET_COST_RUNS),$(foreach corner,$(CORNERS),\
	    $(call cost_session,$(run),$(call cost_db,$(run)),$(call cost_before,$(run)),$(corner)))) \
	exit $$failed

.PHONY: budget-hold-cost
