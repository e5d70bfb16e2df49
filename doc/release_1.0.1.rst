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
1.0. The line is branch r101 of the repository, and the release is tag
release-1.0.1. Its release runs (``signoff run --release``) were made at
commits 7740ae4 (quadrant) and bdfd675 (top); the commits after them add
records only.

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
last stage of flow/eco_moves.tcl, from there. Commit 6b88748 moved
``reset_n``'s setup budget in the quadrant's sign-off SDC from 556 to 540 ps
(section 3), and run 69 (``make`` at commit b260750) built the top again from
its budget round, which reads that SDC: its flow reports and hand-off views
equal run 68's but for their times. Later commits change the budget set and
the records only. No ECO or metal-change script was set aside: every stage
of the layout, the cell move included, is built by ``make``.

=============================================  ======
Step (2026-12-25, UTC)                         Ended
=============================================  ======
start, empty build folder                      03:33
quadrant hand-off views (run 67)               04:39
top after its first ECO round (7_1_final)      07:22
top after the budget round                     07:53
top after the cell move (moves.odb)            08:20
top's final database and hand-off views        08:24
run 69: budget round from 7_1_final            10:31
run 69: cell move, final database, views       11:08
=============================================  ======

2. Sign-off record
==================

The sign-off command is the project's sign-off (signoff 1.6d).

======================================  ================================================
Run                                     Verdict
======================================  ================================================
quadrant, commit 7740ae4 (-j 4,         SIGNOFF PASS ilv_quadrant: 31 passed; not
``--release``)                          applicable: frozen, antenna, levels
top, commit bdfd675 (-j 12,             SIGNOFF PASS jerboa_ilv: 32 passed; not
``--release``)                          applicable: frozen, antenna
own checks, ``make own-checks``         OWN CHECKS PASS: scan shift, reset
                                        simulation, register crossing, flat
                                        timing, clock skew, targets, hand-off
                                        SDC and drop
======================================  ================================================

The quadrant: setup +6.516 ps at SS, hold +6.212 ps at FF, 182.05 mW, 32,590
cells at synthesis. The top: setup +8.989 ps at SS, hold +3.337 ps at FF, 306.85 mW, static drop 1.4686% on VDD and 1.1953% on VSS, 25,073 cells at synthesis and 145,484 over both levels, 27,216 timed endpoints. Flat timing of both levels gives
setup +5.3 ps at SS and hold +5.1 ps at FF, every port path within its
budget on both sides, and the clock skew across both levels is 82.2 ps at SS and 75.8 ps at FF over 26,605 ``clk`` registers; the static drop over both levels is 2.03% on VDD and 1.66% on VSS (runs/own_checks.txt on the release line, runs/release_1.0.1_own_checks.txt on main).

Before these runs, the top's first run at commit ef1eef1 failed its items
``faults`` (a fault patch made before the phase mend no longer applied; made
again at commit b8122ae) and ``record`` (the excepted endpoints moved from
1,371 to 1,293; renewed at commit bdfd675 by a run of the exceptions check
with ``--record``), and flat timing found ``reset_n``'s budget 0.5 ps short on
the quadrant's side (section 3). A first release run of the top at bdfd675
(-j 8) failed only its item ``levels``, because it started while the
quadrant's release run had not yet written its report; it was run again once
that run had ended.

3. Changes to the hand-off
==========================

- ``reset_n``'s setup budget in the quadrant's sign-off and hand-off SDC is
  540 ps, down from release 1.0's 556 ps. The top of the mended RTL clocks
  the east quadrants 10 ps before the west ones (581.0 and 590.8 ps at SS),
  and the quadrant side met only 555.5 ps; the top side needs 438.8 ps. All
  138 budgets of the set lie inside their ranges (views/budgets/budgets.toml).
- The register port's crossing entries describe the mended port, and the
  ``rst_n`` constraint's comment with them; no constraint value changed.

4. Open items
=============

- The register crossing bench runs its table-write case at a ``clk`` period
  of 2 ns, since at 888 ps no ``reg_clk`` edge falls in the ``clk`` cycle that
  starts an access.
- The open items of release 1.0 (doc/release.rst on main, section 4) stand.
- Documents of the tag that main has since mended: the integration notes,
  section 10, still list release 1.0 as not made; interface specification
  6.3, integration notes section 7, the design review's R6 and specification
  13.1 rule 4 give ``reg_error`` for every register access that meets a main
  reset, where interface specification 6.4 (and the RTL) also allows the
  access's whole reply when that reply was already crossing back. Main's
  documents state both once, and its sign-off bench tests the reply
  (``test=main_reset``); the release line's bench would fail such a reply,
  which none of its runs produced. Main's bench of commit 900a741, built
  with Verilator on a scratch copy of the release's RTL, passed all twelve
  of its runs there, and the release's port gave the whole reply at the first
  ``reg_clk`` edge after the fall and ``reg_error`` otherwise
  (runs/bench_reply_at_reset.txt); this was not a sign-off run.
