# ============================================================================
# checks.mk : the project's own scan, reset, timing and target checks
# ============================================================================

CHECKS := $(BUILD)/checks

# Final databases by default. CHECK_STAGE=3_place runs on the placed ones,
# whose netlists have no wires and ideal clocks, and 4_cts on those with a
# clock tree but no wires.
CHECK_STAGE ?= $(FINAL_STAGE)
# The top's stage may differ, such as its routed database before the ECO
# round (TOP_STAGE=6_final)
TOP_STAGE   ?= $(CHECK_STAGE)
SIGNOFF_OUT ?= $(BUILD)/signoff
CORNERS     := SS FF

STA ?= sta

check_sta      = $(STA) -threads 4 -no_init -no_splash -exit
check_openroad = $(OPENROAD) -threads 4 -no_init -no_splash -exit

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# A level's netlist as written from its database, physical-only cells left
# out. The databases belong to the flow, so they are read only: a netlist is
# rewritten when its database is newer, and never starts a flow stage.
define write_netlist
	@mkdir -p $(@D)
	@test -f $(1) || { echo "missing input $(1)"; exit 1; }
	@if [ ! $@ -nt $(1) ]; then \
	    echo "write_$*.log: netlist of $(1)"; \
	    printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' \
	        $(1) $@ > $(@D)/write_$*.tcl; \
	    $(check_openroad) $(@D)/write_$*.tcl > $(@D)/write_$*.log 2>&1 \
	    || { tail -n 20 $(@D)/write_$*.log; rm -f $@; exit 1; }; fi
endef

$(CHECKS)/ilv_quadrant/%.v: STALE_CHECK
	$(call write_netlist,$(Q)/$*.odb)

$(CHECKS)/jerboa_ilv/%.v: STALE_CHECK
	$(call write_netlist,$(T)/$*.odb)

QUADRANT_NETLIST := $(CHECKS)/ilv_quadrant/$(CHECK_STAGE).v
TOP_NETLIST      := $(CHECKS)/jerboa_ilv/$(TOP_STAGE).v

# Flat timing of the final design reads the sign-off run's own netlists and
# extracted parasitics, so that their names agree.
ifeq ($(CHECK_STAGE),$(FINAL_STAGE))
FLAT_QUADRANT_NETLIST ?= $(SIGNOFF_OUT)/ilv_quadrant/layout/final.v
FLAT_TOP_NETLIST      ?= $(SIGNOFF_OUT)/jerboa_ilv/layout/final.v
flat_spef = QUADRANT_SPEF=$(SIGNOFF_OUT)/ilv_quadrant/parasitics/$(1).spef \
    TOP_SPEF=$(SIGNOFF_OUT)/jerboa_ilv/parasitics/$(1).spef
else
FLAT_QUADRANT_NETLIST ?= $(QUADRANT_NETLIST)
FLAT_TOP_NETLIST      ?= $(TOP_NETLIST)
flat_spef =
endif

corner_lib_list = $(if $(filter FF,$(1)),$(FAST_LIBS),$(SLOW_LIBS)) $(MACRO_LIBS)

# Databases from the clock tree on have propagated clocks
CLOCK_TREE := $(if $(filter 4_% 5_% 6_% 7_%,$(CHECK_STAGE)),1)

# One OpenSTA session of both levels: corner, mode, script, extra SDC
flat_session = CORNER=$(1) MODE=$(2) LIBS="$(call corner_lib_list,$(1))" CLOCK_TREE=$(CLOCK_TREE) \
    QUADRANT_NETLIST=$(FLAT_QUADRANT_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
    $(call flat_spef,$(1)) SDC="constraints/jerboa_ilv_$(2).sdc $(4)" \
    QUADRANT_SDC=constraints/signoff/ilv_quadrant_$(2).sdc $(check_sta) scripts/$(3).tcl

flat_inputs = $(if $(filter $(FINAL_STAGE),$(CHECK_STAGE)),,$(QUADRANT_NETLIST) $(TOP_NETLIST))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: check-scan check-reset-sim check-register-crossing check-flat-timing check-skew check-targets check-drop \
    own-checks

# Every chain of the quadrant alone, then all 40 through the top
check-scan:
	@failed=0; \
	$(MAKE) --no-print-directory $(QUADRANT_NETLIST) && \
	    scripts/scan_shift.sh $(CHECKS)/scan/ilv_quadrant ilv_quadrant $(Q)/3_scan_chains.txt \
	    -- $(QUADRANT_NETLIST) || failed=1; \
	$(MAKE) --no-print-directory $(QUADRANT_NETLIST) $(TOP_NETLIST) && \
	    scripts/scan_shift.sh $(CHECKS)/scan/jerboa_ilv jerboa_ilv $(Q)/3_scan_chains.txt \
	    $(T)/3_scan_chains.txt -- $(TOP_NETLIST) $(QUADRANT_NETLIST) || failed=1; \
	exit $$failed

# The RTL, then the gate-level netlists of the stage unless RESET_NETLIST is
# emptied
RESET_NETLIST ?= 1

check-reset-sim:
	@failed=0; \
	scripts/reset_sim.sh $(CHECKS)/reset/rtl rtl $(RTL_FILES) $(RTL_DIR)/ilv_clock_gate.sv \
	    || failed=1; \
	if [ -n "$(RESET_NETLIST)" ]; then \
	    $(MAKE) --no-print-directory $(QUADRANT_NETLIST) $(TOP_NETLIST) && \
	    scripts/reset_sim.sh $(CHECKS)/reset/netlist netlist $(TOP_NETLIST) $(QUADRANT_NETLIST) \
	    || failed=1; fi; \
	exit $$failed

# One session for each corner and mode, every one reported
flat_log    = $(CHECKS)/timing/$(strip $(3))_$(2)_$(1).log
flat_report = $(call flat_session,$(1),$(2),$(strip $(3))) > $(flat_log) 2>&1 || failed=1; \
    grep -E '$(strip $(4))' $(flat_log) || true;

check-flat-timing: $(flat_inputs)
	@mkdir -p $(CHECKS)/timing
	@failed=0; $(foreach corner,$(CORNERS),$(foreach mode,func shift,$(call flat_report,$(corner),$(mode),\
	    flat_timing,flat timing|PASS|FAIL|worst .* path|boundary pins|^Error))) exit $$failed

check-skew: $(flat_inputs)
	@mkdir -p $(CHECKS)/timing
	@failed=0; $(foreach corner,$(CORNERS),$(call flat_report,$(corner),func,\
	    clock_skew,clock skew|PASS|FAIL|earliest|latest|^Error)) exit $$failed

# The register port at reset edges, with the sampling windows of a real
# crossing that zero-delay simulation lacks
CROSSING      ?= $(CHECKS)/register_crossing
CROSSING_ARGS ?=

crossing_sources = $(RTL_FILES) $(RTL_DIR)/ilv_clock_gate.sv macros/fakeram7_256x32.v \
    tb/ilv_register_crossing_tb.sv

check-register-crossing:
	@mkdir -p $(CROSSING)
	@iverilog -g2012 -o $(CROSSING)/crossing.vvp -s ilv_register_crossing_tb $(crossing_sources) \
	    > $(CROSSING)/build.log 2>&1 || { grep -v 'sorry:' $(CROSSING)/build.log | tail -n 20; \
	    echo "REGISTER CROSSING FAIL: Icarus build, see $(CROSSING)/build.log"; exit 1; }
	@vvp -n $(CROSSING)/crossing.vvp $(CROSSING_ARGS) > $(CROSSING)/sim.log 2>&1; \
	grep -E '^CROSSING FAIL|^[a-z_]+: [0-9]+ trials' $(CROSSING)/sim.log; \
	verdict=$$(grep -E '^REGISTER CROSSING (PASS|FAIL)' $(CROSSING)/sim.log | tail -n 1); \
	echo "$${verdict:-REGISTER CROSSING FAIL: no verdict, see $(CROSSING)/sim.log}"; \
	[ "$$verdict" = "REGISTER CROSSING PASS" ]

# The pin orders of the hand-off views are held to the same edges
check-targets:
	@mkdir -p $(CHECKS)
	QUADRANT_FLOORPLAN=$(Q)/2_floorplan.odb QUADRANT_DB=$(Q)/$(CHECK_STAGE).odb \
	    TOP_DB=$(T)/$(TOP_STAGE).odb QUADRANT_SETTINGS=$(QUADRANT_SETTINGS) PIN_DIR=$(BUILD)/views/pins \
	    $(check_openroad) scripts/targets.tcl

# Every check runs, and the verdict comes at the end
# Drop of both levels from their sign-off runs, and the quadrants' power in
# the top's drop analysis
drop_inputs = QUADRANT_REPORT=$(SIGNOFF_OUT)/ilv_quadrant/report.json TOP_IR=$(SIGNOFF_OUT)/jerboa_ilv/ir

check-drop:
	$(drop_inputs) TOP_REPORT=$(SIGNOFF_OUT)/jerboa_ilv/report.json tclsh scripts/drop_sum.tcl

own-checks:
	@failed=""; for check in scan reset-sim register-crossing flat-timing skew targets handoff-sdc drop; do \
	    $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

BAD := $(CHECKS)/bad

# The check must fail, and on the item named
define expect_failure
	@mkdir -p $(BAD)
	@echo "bad input $(1): $(2) must fail"
	@if $(3) > $(BAD)/$(1).log 2>&1; then \
	    cat $(BAD)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -E '$(2).*FAIL' $(BAD)/$(1).log || { \
	    tail -n 20 $(BAD)/$(1).log; echo "$(1): failed, but not on $(2)"; exit 1; }
endef

.PHONY: bad-scan bad-reset-sim bad-register-crossing bad-flat-timing bad-skew bad-targets bad-drop own-checks-bad

bad_scan = scripts/scan_shift.sh $(BAD)/scan ilv_quadrant $(Q)/3_scan_chains.txt \
    -- $(BAD)/scan/ilv_quadrant.v

bad_reset_sim = scripts/reset_sim.sh $(BAD)/reset/sim rtl \
    $(RTL_FILES:$(RTL_DIR)/%=$(BAD)/reset/rtl/%) $(BAD)/reset/rtl/ilv_clock_gate.sv

bad_flat_timing = $(call flat_session,SS,func,flat_timing,tests/cases/flat_timing_slow_quadrant.sdc)

bad_skew = $(call flat_session,SS,func,clock_skew,tests/cases/skew_slow_quadrant.sdc)

bad_targets = QUADRANT_FLOORPLAN=$(Q)/2_floorplan.odb QUADRANT_DB=$(Q)/$(CHECK_STAGE).odb \
    TOP_DB=$(BAD)/targets_top.odb QUADRANT_SETTINGS=$(QUADRANT_SETTINGS) \
    $(check_openroad) scripts/targets.tcl

bad-scan:
	@mkdir -p $(BAD)/scan
	$(call run,CASE_DB=$(Q)/$(CHECK_STAGE).odb CASE_CHAINS=$(Q)/3_scan_chains.txt \
	    CASE_NETLIST=$(BAD)/scan/ilv_quadrant.v $(check_openroad) tests/cases/scan_broken_link.tcl,\
	    $(BAD)/scan/case.log)
	$(call expect_failure,scan,chain  3,$(bad_scan))

bad-reset-sim:
	@rm -rf $(BAD)/reset
	@mkdir -p $(BAD)/reset
	cp -r $(RTL_DIR) $(BAD)/reset/rtl
	patch -s -p1 -d $(BAD)/reset < tests/cases/reset_queue_valid_no_reset.patch
	$(call expect_failure,reset_sim,after reset,$(bad_reset_sim))

# Each case of the crossing bench with a stimulus that its checks must catch
bad_crossing = $(MAKE) --no-print-directory check-register-crossing CROSSING=$(BAD)/crossing_$(1) \
    CROSSING_ARGS="+bad_input +cases=$(1)"

bad-register-crossing:
	$(call expect_failure,crossing_main_reset,main_reset,$(call bad_crossing,main_reset))
	$(call expect_failure,crossing_register_reset,register_reset,$(call bad_crossing,register_reset))
	$(call expect_failure,crossing_table_write,table_write,$(call bad_crossing,table_write))

bad_flat_timing_item := u_quad_nw quadrant side, setup budget

bad-flat-timing: $(flat_inputs)
	$(call expect_failure,flat_timing,$(bad_flat_timing_item),$(bad_flat_timing))

bad-skew: $(flat_inputs)
	$(call expect_failure,skew,clk skew SS,$(bad_skew))

bad-targets:
	@mkdir -p $(BAD)
	$(call run,CASE_DB=$(T)/$(TOP_STAGE).odb CASE_OUT=$(BAD)/targets_top.odb $(check_openroad) \
	    tests/cases/targets_lane_pin_moved.tcl,$(BAD)/targets_case.log)
	$(call expect_failure,targets,top pins north,$(bad_targets))

bad-drop:
	@mkdir -p $(BAD)
	sed -f tests/cases/drop_top_over.sed $(SIGNOFF_OUT)/jerboa_ilv/report.json > $(BAD)/drop_top_report.json
	$(call expect_failure,drop,drop VSS both levels,$(drop_inputs) TOP_REPORT=$(BAD)/drop_top_report.json tclsh scripts/drop_sum.tcl)

# Every bad input must fail its check
own-checks-bad:
	@failed=""; for check in scan reset-sim register-crossing flat-timing skew targets pins handoff-sdc drop; do \
	    $(MAKE) --no-print-directory bad-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS BAD INPUTS NOT CAUGHT:$$failed"; exit 1; fi; \
	echo "OWN CHECKS BAD INPUTS: every one failed"
