# ============================================================================
# signoff.mk : full sign-off of every level and the project's own checks
# ============================================================================

# Every level from a clean checkout to GDS, then the sign-off command on the
# quadrant and the top, then the project's own scripts. A failing level does
# not stop the next one, so one run reports every miss. The last three lines
# read each log's verdict line; the own checks run without make's directory
# messages, which would otherwise follow their verdict.
signoff: all signoff-quadrant
	mkdir -p $(BUILD)/signoff-run
	signoff run signoff/jerboa_ilv.toml 2>&1 | tee $(BUILD)/signoff-run/jerboa_ilv.log || true
	$(MAKE) --no-print-directory own-checks 2>&1 | tee $(BUILD)/signoff-run/own_checks.log || true
	tail -n 1 $(BUILD)/signoff-run/ilv_quadrant.log | grep -q '^SIGNOFF PASS'
	tail -n 1 $(BUILD)/signoff-run/jerboa_ilv.log | grep -q '^SIGNOFF PASS'
	tail -n 1 $(BUILD)/signoff-run/own_checks.log | grep -qx 'OWN CHECKS PASS'

# The quadrant's run needs only its own level and views, so under make -j2
# it runs beside the top's flow, with four jobs of its own.
signoff-quadrant: quadrant views-quadrant-handoff
	mkdir -p $(BUILD)/signoff-run
	signoff run signoff/ilv_quadrant.toml -j 4 2>&1 | tee $(BUILD)/signoff-run/ilv_quadrant.log || true

.PHONY: signoff signoff-quadrant
