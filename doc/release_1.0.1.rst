.. ==========================================================================
.. release_1.0.1.rst : release note of Jerboa-ILV 1.0.1
.. ==========================================================================

==========================
Jerboa-ILV release 1.0.1
==========================

Release 1.0.1 is release 1.0 (commit 21e93f5) with the mends of four faults
of its RTL: with 16 recursion units a bank named by two lanes of one step in
different slots was not flagged, ``FLAG_COUNT`` counted slots instead of
steps, the register port read the asynchronous assertion of ``rst_n`` and
``reg_rst_n`` as data in flops of another reset domain, and a main reset
cleared the register request word while the ``clk`` side could still read
it. The causes, mends and tests are in runs/records/mends_1_0_1.rst. Only the
top's RTL changed, so the quadrant's netlist and layout are those of release
1.0. The line is branch r101 of the repository. Its sign-off runs were made
at commit ef1eef1 (the quadrant's at 326911d), and the commits after it add
records only. The quadrant passes the sign-off command. The top's run failed two items that are not about the layout (section 2), and one own check misses (section 3), so the release has not been made: ``signoff run --release`` was not run.

1. Build
========

The build folder started empty, at ten threads on a machine of 15 cores.
Run 67 built the quadrant with ``make quadrant`` at commit d60990c, whose
quadrant inputs equal those of the line's last commit: the quadrant's
synthesized netlist of the mended RTL was compared with run 67's and is the
same file, and the flow reports that the quadrant's build writes under runs/
equal release 1.0's line by line except for their ``Elapsed`` lines. Run 68
built the top in the same folder, with ``make -j2 signoff`` at commit 4c13796
up to the budget round and with ``make`` at commit 350ee4f, which adds the
last stage of flow/eco_moves.tcl, from there. Later commits change the
benches, the sign-off configurations, the committed views and the records
only.

=============================================  ======
Step (2026-12-25, UTC)                         Ended
=============================================  ======
start, empty build folder                      03:33
quadrant hand-off views (run 67)               04:39
top after its first ECO round (7_1_final)      07:22
top after the budget round                     07:53
top after the cell move (moves.odb)            08:20
top's final database and hand-off views        08:24
=============================================  ======

2. Sign-off record
==================

The sign-off command is the project's sign-off (signoff 1.6d).

======================================  ================================================
Run                                     Verdict
======================================  ================================================
quadrant, commit 326911d (-j 4)         SIGNOFF PASS ilv_quadrant: 31 passed; not
                                        applicable: frozen, antenna, levels
top, commit ef1eef1 (-j 4)              SIGNOFF FAIL jerboa_ilv: 30 passed; failed:
                                        faults, record; not applicable: frozen, antenna
own checks, one by one on those runs    scan shift, reset simulation, register crossing,
                                        targets, pins and clock skew pass; flat timing
                                        fails on one budget (section 3); hand-off SDC
                                        and drop not run on the top's report
======================================  ================================================

The top's item ``faults`` failed because the patch of the per-slot step flag
(tests/cases/fault_step_flag_per_slot.patch), made against the first mend,
no longer applied to the RTL after the phase mend of commit 4c13796; commit
b8122ae makes it against the present RTL. Its item ``record`` failed on the
excepted endpoints, 1,293 against the 1,371 of runs/signoff.csv, which the
sign-off command allows to move by 2%; the file was not renewed. The top's
figures: setup +8.989 ps at SS, hold +3.337 ps at FF, 306.85 mW, 25,073
cells at synthesis, 27,216 timed endpoints. Flat timing of both levels gives
setup +5.3 ps at SS and hold +5.1 ps at FF, and the clock skew across both
levels is 82.2 ps at SS and 75.8 ps at FF over 26,605 ``clk`` registers.

3. Open items
=============

- Flat timing of both levels finds the quadrant side of ``reset_n``'s setup
  budget (556 ps) 0.5 ps short at ``u_quad_ne`` and ``u_quad_se``: the top's
  clock reaches the east quadrants at 581.0 ps and the west ones at 590.8 ps
  at SS. The top's budget round reads the quadrant's sign-off SDC, so a
  budget of 555 ps needs the top rebuilt from that round. It is listed in
  signoff/pending.
- The register crossing bench runs its table-write case at a ``clk`` period
  of 2 ns, since at 888 ps no ``reg_clk`` edge falls in the ``clk`` cycle that
  starts an access.
- The open items of release 1.0 (doc/release.rst on main, section 4) stand.
