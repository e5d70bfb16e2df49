.. ==========================================================================
.. mends_1_0_1.rst : step flag and register port mends, release 1.0.1
.. ==========================================================================

Step flag and register port mends
=================================

Five faults were found in the RTL after release 1.0 was signed off. Four
are in release 1.0 and on main: a bank named by two lanes of one 16-unit step
in different slots was not flagged (1), ``FLAG_COUNT`` counted slots (2), the
register port read the asynchronous assertion of ``rst_n`` and ``reg_rst_n`` as
data in flops of another reset domain (4), and a main reset cleared the
register request word while the ``clk`` side could still read it (5). The
fifth (3) came with the clock gating of main's replay lines and shows only at
32 recursion units: the quadrant's address lines took the next pass's L.
Release 1.0.1 is release 1.0 with the mends of faults 1, 2, 4 and 5, laid out
again and signed off (runs 67, 68 and 69). Main carries all five mends in the
gated RTL of release 1.1. Its runs are rows 67 to 69 of runs/index.rst.

1. Faults and mends
-------------------

Faults 1 and 2. ``ilv_switch_setting`` routed and flagged each slot alone, so a
bank named in both slots of a step was never compared, and ``jerboa_ilv`` fed
the per-slot ``set_flag`` to ``FLAG_COUNT``. The even slot of a step is in the
return stage while its odd slot is in the routed stage, so the step flag is now
formed at the edge that moves the even slot into ``set_*``, from both slots'
flags and their common banks, and held for the odd slot. Both slots leave with
``set_flag`` high and no bank active, and ``flag_event`` counts the step once.
The first version of the mend let the slot phase run free up to a pass's first
slot, so after an idle gap of odd length the idle slot ahead of it paired with
that slot and counted one step more when the first slot met a conflict. Tap 6
of the start pipe now makes that slot odd (commit 4c13796).

Fault 3 (main only). ``ilv_quad_replay``'s address lines take their first entry
two edges after the settings line and read the pass copy of L, which the next
pass can reload by then at 32 recursion units. ``line_latency``, loaded with the
pass's first enable, now feeds all three lines.

Faults 4 and 5. The port's flops read the main-reset flag at its fall, the
request level and the hold registers sampled ``reg_rst_n`` through ``launch`` at
one edge, and the flag cleared the request word while the ``clk`` side could
still load the table registers from it. The port's state machine now takes the
flag through ``main_sync`` (two flops), the hold registers have no reset and
load while the crossing is free instead of on ``launch``, and the response word
has no reset.

The tests below failed before the mends and pass after them, on both lines.

==========================================  ==================================================
Test                                        Before the mend
==========================================  ==================================================
collide run, one bank in both slots of      ``lane_rd_valid`` in 32 slots, 16 of 32 words
every step (faults 1 and 2)                 changed, ``FLAG_COUNT`` rose by 0 for 16 steps
collide run, four lanes on one bank         ``FLAG_COUNT`` 12 after six flagged steps
collide run, flagged passes after idle      ``FLAG_COUNT`` rose by 5 for 4 steps and by 9 for
gaps of 0 to 7 cycles (phase)               8 at the even gaps (on commit 8dbc04c)
``make check-replay-32`` (fault 3)          B at L = 2 and 32 at the fence: 32 of 32 banks
                                            wrong at offsets 337 and 0
``make check-register-crossing``,           9 of 16 trials end with ``reg_ack`` without
main_reset (fault 4)                        ``reg_error`` and ``reg_rdata`` 0
``make check-register-crossing``,           ``FLAG_COUNT`` 0 after 5 events, the earlier
register_reset (fault 4)                    ``FLAG_COUNT`` write performed again
``make check-register-crossing``,           rows AA, A2, A0, 20 or 00 written in all 10
table_write (fault 5)                       trials
==========================================  ==================================================

The crossing bench (tb/ilv_register_crossing_tb.sv) emulates what a
zero-delay simulation lacks, the same way on every RTL: a second bridge sees
both resets 50 ps late, and after an edge that follows a reset fall by less
than that, one named flop group takes its values; each bit of the request
word reaches the register file with its own delay below 888 ps. The
table-write case runs ``clk`` at 2 ns, because at 888 ps no ``reg_clk`` edge
falls in the ``clk`` cycle that starts an access, so fault 5 needs a ``clk``
period above about 1.04 ns. Each fault is a patch in tests/cases that the
sign-off configurations plant (the faults check).

``request_level`` still samples ``reg_rst_n`` through ``launch``: a registered
copy let a request raised just after ``reg_rst_n`` fell be performed, which
interface section 6.4 forbids (``test=reset_edges`` failed). Since the hold
registers no longer depend on ``launch``, that edge decides only whether the
access in flight is performed. An access that meets a main reset now ends
with ``reg_error`` up to two ``reg_clk`` edges later than before, or with its
whole reply when that reply was already crossing back.

2. Layout of release 1.0.1 (runs 67 and 68)
-------------------------------------------

Run 67 built the quadrant with ``make quadrant THREADS=10`` from an empty
build folder at commit d60990c. The mends change only the top's RTL: the
quadrant's synthesized netlist of the mended RTL is the same file as run
67's, and the flow reports of run 67 equal release 1.0's line by line but for
their times. Its sign-off run at commit 326911d gave SIGNOFF PASS (31
passed), setup +6.516 ps at SS and hold +6.212 ps at FF, as in release 1.0.
A first top built at commit 8dbc04c was stopped in its detailed route when
the phase fault of section 1 was found.

Run 68 built the top at commit 4c13796 with ``make -j2 signoff THREADS=10``
in the same folder, the flow of release 1.0 with 80 more cells at synthesis
(25,073). The table gives the flow's reports, against release 1.0's (runs 43
and 44).

===============================  ========================  ========================
Stage (setup at SS, hold at FF)  Release 1.0               Run 68
===============================  ========================  ========================
clock tree                       +0.1 ps, +15.0 ps         +0.4 ps, +15.0 ps
global route, after repair       -15.0 ps, -5.1 ps         -13.4 ps, -4.3 ps
detailed route                   -28.0 ps, -8.8 ps, 0      -10.1 ps, -3.2 ps,
                                 markers                   2 markers
final (after both ECO rounds)    +4.8 ps, +3.4 ps          +9.0 ps, +3.3 ps, 0
                                                           markers
===============================  ========================  ========================

The detailed route left two markers, both M4 end-of-line keep-outs at the
pins ``line_out[25]`` and ``line_out[26]`` of the g_line[0] replay SRAM, on
net ``u_switch/_5186_``. It runs from the OA211 ``u_switch/_9455_`` on the
SRAM's left to its tail register on the right, and its M4 wire ends at the
SRAM's pin column::

    violation type: Lef58EolKeepOut
        srcs: net:u_switch/_5186_ net:u_switch/g_line\[0\].u_line.line_out\[25\]
        bbox = (24.3610, 161.6880) - (24.3610, 161.7120) on Layer M4

Both ECO rounds kept them, the first after routing those nets again from
scratch and 64 passes, the budget round after 64 more. The new last stage of
the top (flow/eco_moves.tcl, commit 350ee4f) moves that OA211 beside its load
on the SRAM's right, legalizes it with every other cell locked and routes its
five nets again: 124 markers after the first pass and none after the seventh
(1,119 s). The first trial of the stage on the first round's database, in a
scratch folder, was stopped in its second pass to free the machine. 7_final
finishes that database.

3. Sign-off of release 1.0.1
----------------------------

The quadrant's sign-off run at commit 326911d gave SIGNOFF PASS (31 passed)
with setup +6.516 ps at SS and hold +6.212 ps at FF. The top's first run, at
commit ef1eef1 on run 68, gave SIGNOFF FAIL (30 passed; failed: faults,
record), with setup +8.989 ps at SS, hold +3.337 ps at FF and 306.85 mW, and
every layout, timing and function item passed. The faults item failed because
the patch of the per-slot step flag, made before the phase mend, no longer
applied to the RTL; commit b8122ae makes it against the present RTL, and
``signoff run --only faults`` then passed 8 of 8. The record item failed
because the excepted endpoints moved from 1,371 to 1,293, over its 2%; a run
of the exceptions check with ``--record`` on run 69 renewed that figure
(commit bdfd675), and the other figures stay as recorded for release 1.0,
each within its 2%.

The own checks on those runs (one by one) passed but for flat timing, which
met setup (+5.3 ps at SS) and hold (+5.1 ps at FF) across both levels but
found the quadrant side of ``reset_n``'s setup budget 0.5 ps short at
``u_quad_ne`` and ``u_quad_se``::

    u_quad_ne quadrant side, setup budget    worst margin -0.5 ps at reset_n   FAIL
    u_quad_se quadrant side, setup budget    worst margin -0.5 ps at reset_n   FAIL

The budget of 556 ps came from release 1.0, where the quadrant side allowed
560.2 ps. The top's clock now reaches the east quadrants at 581.0 ps and the
west ones at 590.8 ps at SS (573.5 to 587.4 ps in release 1.0), and the budget
set of run 68 leaves the quadrant side 555.5 ps, while the top side needs
438.8 ps. Commit 6b88748 sets the budget to 540 ps, which leaves the quadrant
15 ps, more than the 4 to 6 ps by which flat timing has read a block's inner
paths worse than the block alone, and the top 101 ps. The quadrant's layout
is built with the implementation constraints and does not change. The top's
budget round reads the quadrant's sign-off SDC for the spine outputs' hold
budgets only, so run 69 (``make THREADS=10`` at b260750, from the budget
round on) gave the same top: its flow reports, cell move and hand-off views
equal run 68's but for their times. Its budget set has all 138 budgets inside
their ranges, ``reset_n``'s setup with +15.5 ps on the quadrant's side and
+101.2 ps on the top's, and flat timing passes at SS and FF in both modes
(``reset_n`` +15.5 ps at the east quadrants).

The release runs (``signoff run --release``) on both levels are listed
below. A first release run of the top at bdfd675 (-j 8) failed only its item
``levels`` (31 passed): it started while the quadrant's release run had not
yet written its report, so no run of the quadrant had judged its GDS when the
top's run copied the project. It was run again once the quadrant's run had
ended.

================================  ==================================================
Run                               Verdict
================================  ==================================================
quadrant, commit 7740ae4 (-j 4)   SIGNOFF PASS ilv_quadrant: 31 passed; not
                                  applicable: frozen, antenna, levels; setup
                                  +6.516 ps at SS, hold +6.212 ps at FF, 182.05 mW
top, commit bdfd675 (-j 12)       SIGNOFF PASS jerboa_ilv: 32 passed; not
                                  applicable: frozen, antenna; setup +8.989 ps at
                                  SS, hold +3.337 ps at FF, 306.85 mW
own checks, make own-checks       OWN CHECKS PASS (scan shift, reset
                                  simulation, register crossing, flat timing,
                                  clock skew, targets, hand-off SDC, drop)
================================  ==================================================
