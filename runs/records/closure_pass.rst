.. ==========================================================================
.. closure_pass.rst : second pass of both levels toward sign-off
.. ==========================================================================

Second pass toward sign-off
===========================

The second pass rebuilds both levels at 16 recursion units, with the RTL
change for the review of the first full pass (local reset copies, scan port
stages at the top, copies of the pass terms beside each bank recursion), the
quadrant at the specification's 53% start, the quadrant port budgets set from
flat timing, a clock buffer of its own at each SRAM clock pin, and the top's
M5 straps at the quadrant's pitch. Its runs start at 26 in runs/index.rst.

Quadrant at 53%, global-route trial (run 26)
--------------------------------------------

The first trial placed the quadrant of the unchanged RTL with only
``RECURSION_UNITS`` set to 16 (34,619 cells, 4,411 um2) at 53% on a die of
143.75 x 125.01 um (17,970 um2, against the goal of 18,600), with the column
pitch at 15.98 um and the channel on the pins' side at 7.61 um. The flow was
that of commit 7e23477 at eight threads, in a scratch build.

The full global route converged with no overflow at the flow's settings::

    M2              335534        155259           46.27%             0 /  0 /  0
    M3              422595        233248           55.19%             0 /  0 /  0
    M4              340372        117012           34.38%             0 /  0 /  0
    M5              299016         85866           28.72%             0 /  0 /  0
    Total          1397517        591385           42.32%             0 /  0 /  0

Placement read +5.9 ps at SS (57%), the clock tree -30.3 ps, and the global
route -109.7 ps before repair and -72.8 ps after it, hold +7.6 ps at FF. The
worst paths run from ``u_control/window[4]_reg`` to the group wraps of the
bank recursions, the path of finding 10 that the RTL change takes apart, and
from the pass inputs into ``u_control``, which the new spine input budget of
470 ps gives another 100 ps. Detailed routing went from 14,872 markers to
2,996 in its first pass and was stopped in its third, since the RTL change
replaced the netlist. The trial showed that the arrangement of the first pass
routes at 53% with 16 units, so the floorplan was kept as it is.

Quadrant of the RTL change (run 27)
-----------------------------------

The RTL change gave 32,590 cells (4,234 um2) and a die of 142.29 x 123.93 um
(17,634 um2) at 53%, built by ``make quadrant THREADS=8``. Its first global
route converged with no overflow (44.8% usage), but the incremental route
after timing repair did not: it ran 19 rounds over 7,141 nets in 40 minutes
and was stopped. A full route at the same 25% adjustment then left 12
overflowing edges on M4 and M5, and the router's own message asked for 20%::

    Total          1360250        667184           49.05%             1 /  1 / 12
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 20%

The flow now cuts the incremental route short at five rounds and, if it
leaves overflow, routes again in full at five points less adjustment. That
route converged at 20% with no overflow::

    Total          1408007        623210           44.26%             0 /  0 /  0
    After repair, overflow 0
    slow setup WNS   -30.5 ps  TNS    -254.1 ps  hold WNS    24.2 ps
    fast setup WNS    77.3 ps  TNS       0.0 ps  hold WNS   -10.9 ps

The clock tree took the 38 SRAM clock pins off the tree and gave each a
buffer of its own. The worst paths at global route are the banks'
``read_offset_held`` and write-return registers, the new pass-term copies in
``g_bank[3].u_recursion`` and the units' reset copies, which take
``reset_n`` from the spine edge.

Its detailed route stopped at two markers after 20 passes, and the routed
database read -54.0 ps at SS (TNS -939 ps) and -4.3 ps of hold at FF. The
worst path ran from ``wr_from_top[61]`` to ``write_return_q[61]`` through
nine hold buffers in series. Its ECO round stopped in the detailed route
with DRT-1231 (no access point) on ``u_control/period_s2[6]_reg/SE``, a pin
of a net that the round had not touched.

Top on early views (run 28)
---------------------------

A trial of the top at commit b68ffa5, ten threads, in a scratch build on
views written from the global-route database of run 27: placement -6.9 ps
on ideal clocks, clock tree +0.8 ps with hold +13.1 ps at FF and the
quadrants' clock pins at 383 to 385 ps, global route -1.2 ps after repair
with hold +10.8 ps at FF and no overflow. Its detailed route went from
22,264 markers to 5,250 in two passes and was ended by the end of the
session.

Hold margin, setup after hold, and the global route's SDC (run 29)
-------------------------------------------------------------------

Run 29 is ``make quadrant THREADS=10`` at commits d29a227 to 69cc44b, the
same RTL and floorplan as run 27. Three causes of run 27's setup loss were
found in its logs and fixed:

- The tree's stage repaired hold with 15 ps of margin over the 8 ps of hold
  uncertainty and the -30 ps input budgets, which took 4,409 hold buffers,
  nearly all on the port registers (``lane_in_q``, ``read_return_q``,
  ``write_return_q``). Legalizing them moved cells, and setup at SS went
  from -1.3 ps before the hold repair to -30.5 ps after it, on an AND3x1
  in ``u_control`` whose 13 loads had moved (191 ps of slew). The quadrant's
  hold margin is now 8 ps, which covers the 4 to 6 ps by which flat timing
  reads a block's hold worse than the block alone, and setup is repaired
  again after the legalization, keeping every hold buffer. The stage then
  read -2.3 ps at SS and +8.0 ps of hold at FF, with 491 hold buffers.
- The global route's stage read the SDC before any parasitics, so the port
  delays counted from a mean clock arrival on bare wires. It now reads the
  SDC again over the global route's parasitics. (The worst figures did not
  move with it: -45.2 ps and -40.0 ps of hold before repair.)
- The hold repair on global-route parasitics stopped twice with GRT-0183
  (heap underflow during 3D maze routing) in the router's incremental
  reroute of the same scan net, ``u_replay/_0969_``, after some 40 rounds;
  a full route after the error aborted with an assertion in the router's
  maze. The global route's stage no longer repairs hold: the tree's stage
  does so on estimated wires and the ECO round on extracted ones.

The global route then converged with no overflow and read -5.6 ps at SS
after setup repair, hold -40.0 ps at FF left to the ECO round. The hold
misses at global route against the tree's estimate come from the clock:
on ``g_bank[0].u_recursion/step2_q[10]_reg`` the capturing leaf buffer's
delay went from 42.7 ps on the estimate to 59.7 ps on the global route's
wires (a probe on the tree's database in a scratch build).

The routed database read -26.6 ps at SS (TNS -216.6 ps) and -38.1 ps of
hold at FF. Every one of the worst setup paths ran from ``reset_n`` to the
units' reset copies: at a budget of 620 ps the reset tree had 195 ps, and
took 221 ps from the pin to ``g_bank[0].u_recursion/reset_q_reg``. The ECO
round's sizing left -25.3 ps on them and put in 454 hold buffers.

Reset budget (run 30)
---------------------

Run 30 is a trial of the top in a scratch build at commit 69cc44b, five
threads, on views written from run 29's global-route database with
estimated parasitics. Its clock tree read +0.3 ps at SS and +15.0 ps of
hold at FF, and its global route -0.1 ps after repair with no overflow.
A probe on its global-route database timed the main reset from
``u_reset_main`` to each quadrant's ``reset_n``: it arrives by 297 ps at
the western quadrants and 517 ps at the eastern ones, counted from the
quadrant's mean clock arrival. The reset budget moved from 620 ps to
560 ps, which leaves the top 43 ps and the quadrant 34 ps over run 29's
figures (commit e8b61d3).

Quadrant at the reset budget of 560 ps (run 31)
-----------------------------------------------

Run 31 is ``make quadrant THREADS=10`` at commit 174eb66 in a second
worktree of the same commit, whose build folder later became the main
build's. Placement read +11.5 ps on ideal clocks (57%), the clock tree
+0.3 ps at SS and +8.1 ps of hold at FF, the global route -16.9 ps after
repair with no overflow, and the detailed route ended with no marker. The
routed database read -15.1 ps at SS and the ECO round's final database
-19.5 ps (TNS -151.0 ps) on 13 endpoints, hold +6.4 ps at FF. Nine of the
13 ran from ``reset_n``: to the lane port's valid flags, which take the
reset straight from the port so that ``lane_rd_valid`` falls at the first
edge of a main reset, and to the units' reset copies. The reset's tree,
built by the placement's and the global route's repairs for all of its
loads at once, went from the pin at (98, 0) um through buffers at (79, 66),
(114, 68) and (87, 120) to the lane port at (43, 121): 245 um of route for
176 um in a straight line.

Useful skew was weighed on that database and set aside: the valid flags'
window is -19.5 ps of setup at SS against +16.8 ps of hold at FF, and a
clock buffer moves hold by about half what it gives setup.

Top on the quadrant of run 31 (run 32)
--------------------------------------

Run 32 is ``make top THREADS=10`` at commit 174eb66 on the views of run 31:
clock tree -0.4 ps at SS and +15.0 ps of hold at FF, global route -9.0 ps
after repair with no overflow, and a detailed route with no marker. The
routed database read -17.5 ps at SS (TNS -23.9 ps) and -1.8 ps of hold at
FF. Its ECO round stopped with DRT-1231 on
``u_softbit_west/data_out\[102\]_reg/SE``, and the round's retry did not
find that pin's net: the router prints the database's escaped name, and
the lookup had taken the backslashes out. The lookup now tries the name as
printed first.

ECO rounds on run 31 (runs 33 to 37)
------------------------------------

Each of these redoes only the ECO round of run 31 from its routed database,
in a scratch build, at five threads (runs 33 and 34) or ten (runs 35 to 37).

- Run 33 estimated the wires of new and changed nets from the placement,
  the extraction read over the estimate for every other net, and let the
  setup repair buffer as well as size. The repair's own figure stayed at
  -9.8 ps, and the run was stopped in its detailed route.
- Run 34 added direct branches (flow/direct_branches.tcl): each load that a
  failing path from an input port reaches first past the port's buffers is
  taken off the port's tree and driven by a chain of BUFx12f of its own
  along the straight route. With one chain for all twelve loads of the
  reset, its last net spread over the quadrant (42 fF, 370 ps of slew, a
  123 ps wire), and the final database read -99.8 ps.
- Run 35 gave each cluster of loads within 30 um a chain of its own, one
  buffer for every 60 um. The reset's loads that had failed were mended,
  and the final database read -11.0 ps on four write-enable registers of
  the banks that the reset also reaches, which had read +13 ps on the
  estimate and had not been branched. The same round, run again at ten
  threads when the main build's make took the new ECO script, gave the
  same figures.
- Run 36 branched every path within 30 ps of failing, ten chains in all:
  -0.3 ps (TNS -0.5 ps) on ``step_entry`` to ``u_control/entry_shift_s0``,
  through two hold buffers that the round itself had put in on the input.
- Run 37 has the hold repair keep the setup repair's 5 ps margin. Its
  final database read +0.4 ps at SS and +6.2 ps of hold at FF in func,
  +7.4 ps of hold in shift, with no slew or capacitance miss.

Quadrant sign-off (run 37)
--------------------------

The first whole sign-off run on run 37's database failed only ``faults``:
the patch of the word-select fault no longer applied, since the RTL change
had taken one level of indent off the bank's write mask. The patch and the
two bad-input patches of the register file's resets were brought to the
changed RTL (commit 1b011c4), and the second whole run gave SIGNOFF PASS
(runs/ilv_quadrant_signoff.txt): setup +0.49 ps at SS, hold +6.2 ps at FF,
clock skew 55.9 ps, port registers within 36.9 ps of the mean arrival,
drop 0.56% (3.94 mV) at 182.0 mW, no DRC marker, 30 checks passed and
four not applicable. Its figures are recorded in runs/signoff.csv.

Top on the quadrant of run 37 (runs 38 and 39)
----------------------------------------------

Run 38 was ``make top THREADS=10`` on the views of run 35's quadrant, which
the main build's make had rebuilt when it took the new ECO script; it was
stopped in its detailed route once run 37 passed. Run 39 is ``make top
THREADS=14`` at commit 74a530c on the views of run 37: clock tree +0.1 ps at
SS and +15.0 ps of hold at FF, global route -24.7 ps after repair with no
overflow, on ``u_switch/routed_flag_reg``.

Run 39's ECO round
------------------

The ECO round of run 39 (7_eco, fourteen threads) sized 39 cells for setup,
which its repair read at +5.1 ps, and then repaired hold with the top's
15 ps margin, although the extracted hold at FF was already +2.4 ps: 259
endpoints stood under the margin, and 266 hold buffers went in. Its
detailed route began at 1,261 markers, stopped with DRT-1231 on
``u_softbit_west/data_out\[446\]_reg/SE`` at 237, and after the retry
rerouted that pin's net it kept 237 markers, all shorts on M2 and M3 near
the new buffers, through 62 more passes (runs/run39_jerboa_ilv_eco_round.txt).
The final database read -7.5 ps at SS and +14.4 ps of hold at FF in func
(runs/run39_jerboa_ilv_eco.txt), and two pins of the command unit at 321.6 and
320.1 ps of slew. It is not a hand-off: the round is run again with a hold
margin of 3 ps and a setup margin of 15 ps on the next top (run 40).

Top with the grid fixes and ECO margins (run 40)
------------------------------------------------

Run 39's VSS drop (1.70% against 1.5%) stood at two places. The west strip's
port and hold buffers read 11.9 mV: the quadrants cut the strip's M8 short,
no M9 VSS strap lay over the 6 um strip, and the strip's cells reached VSS
through its M7 alone, while VDD had an M9 strap over the strip and read
2 mV there. The switch's two line SRAMs read 11.7 mV, against about 5 mV for
the spine's cells beside them. Run 40 moves the M9 pattern 1 um west of the
bump centres, so that a VSS strap overlaps the strip's edge, draws each VSS
piece of the strip's M8 on to the quadrant's edge with a via to that strap,
and puts M6 straps at the M5 pitch over the LDPC table and the line SRAMs.
The flow's own drop estimate at placement, whose VSS figure had come within
0.02 points of the sign-off run on run 39, reads the line SRAMs at 7.9 mV in
place of 11.6 mV. Its worst VSS node is now the middle of the south-west
quadrant's supply pins, at 11.7 mV in both runs: the analysis draws each
quadrant's current at the centre of its M5 pins, and the via stacks of the
M8 pair on that midline carry it. A trial of the estimate with the VSS
bumps moved into the VDD rows took that node to 9.7 mV and the north-west
one to 11.3 mV, so the bump plan stays as it was.

The ECO margins follow run 39's round: hold is repaired with 3 ps, setup
with 15 ps, and slew after global route and in the round with 20%.

==========================  ==========  ==========  ==========  ==========
Stage (run 40)              WNS ps, SS  TNS ps, SS  Hold ps FF  Markers
==========================  ==========  ==========  ==========  ==========
clock tree                  +0.1        0.0         +15.0       n/a
global route, after repair  -15.0       -16.8       -5.1        n/a
routed (6_final)            -28.0       -28.0       -8.8        0
ECO round (7_final)         -0.3        -0.3        +4.0        0
==========================  ==========  ==========  ==========  ==========

The detailed route took 44 minutes at ten threads and ended with no marker.
The ECO round resized 16 cells and added 6 buffers for setup (+15.0 ps on
its estimate), added 4 hold buffers, rerouted 483 nets with no marker, and
left no slew or capacitance miss. The worst path is still the switch's
routed flag, ``u_switch/half_words[137]_reg`` to
``u_switch/routed_flag_reg``, through the four second-stage columns of the
switch. The quadrant's GDS (run 37) was streamed again in the scratch build when
its make took the new flow script; the signed-off stream of run 37 was put
back before the top's stream was merged.


A setup margin of 25 ps in the top's ECO round (run 41)
-------------------------------------------------------

Run 40's round repaired setup to +15.0 ps on its estimate and read -0.3 ps
once the touched nets were routed again; run 39's read +5.1 and -7.5 ps. The
reroute thus costs 15 to 13 ps, and run 41 repeats the round on run 40's
routed database with a margin of 25 ps (commit 970dd67). It resized 32 cells
and added 13 buffers for setup (+25.0 ps on its estimate) and 4 for hold,
rerouted 641 nets with no marker in 24 minutes, and left no slew or
capacitance miss.

==========================  ==========  ==========  ==========  ==========
Final database              WNS ps, SS  TNS ps, SS  Hold ps FF  Markers
==========================  ==========  ==========  ==========  ==========
run 40, margin 15 ps        -0.3        -0.3        +4.0        0
run 41, margin 25 ps        +5.6        0.0         +3.8        0
run 41, shift mode          +27.8       0.0         +3.0        0
==========================  ==========  ==========  ==========  ==========

The figures are the flow's own report on the final database with extracted
parasitics (runs/jerboa_ilv_eco.txt, runs/jerboa_ilv_eco_shift.txt).

Rebuild from an empty build folder (run 42)
-------------------------------------------

The build folder of runs 37 to 41 was lost with its machine, so run 42 is
``make -j2 all`` at ten threads from an empty build folder at commit
44991f0. It repeated the quadrant of run 37 and the top of runs 40 and 41
stage by stage with the same slack, hold, area and marker figures; only the
run times differ (the detailed routes took 2,506 s and 4,573 s, against
1,436 s and 2,630 s on the earlier machine). The run also showed that the
view rules started before their level's flow under ``make -j``, which
commit 44991f0 orders.

The sign-off runs of run 42 (runs/ilv_quadrant_signoff.txt,
runs/jerboa_ilv_signoff.txt) gave the quadrant SIGNOFF PASS with the figures
of run 37. The top read setup +5.59 ps at SS, hold +3.65 ps at FF and 306.9 mW,
passed its gate-level bench (24 of 25 items) with the pass-term checks of
commit efdf8c8, and missed only the VSS drop, 1.62% at the middle of
``u_quad_sw``'s supply pins (11.3 mV). Its verdict was SIGNOFF FAIL all the
same: the run read the pending list of run 39, whose rows for setup, slew,
the route marker, the gate-level bench, the views and the record had nothing
under them (rebuilt 11 of 12, electrical 13 of 14, slack 45 of 46, gatesim 24
of 25 and routing 6 of 7 items passed, the one miss of each being that row).
The pending list now holds only the VSS drop among the sign-off's items; the
run that reads it is still to be made.


Three more VSS straps over each quadrant (run 43)
-------------------------------------------------

Run 42's top missed the static drop on VSS alone: 1.62% (11.3 mV) at the
middle of ``u_quad_sw``'s supply pins, where the analysis draws each pin's
current. The analysis netlist of the top grid (``write_pg_spice`` on the
grid database, in a scratch tree) showed the path from that point: each VSS
pin's middle reaches M8 through 1.5 ohm of M5 to the stack 0.39 um away and
about 7 ohm in the stack's three cut levels (M5 to M6 2.95 ohm, M6 to M7 and
M7 to M8 2.05 ohm each), so about 8.6 ohm for each of the 64 VSS pins of a
quadrant, which at 64.31 mW a quadrant is most of the drop. The next attempt
of the pending list, more stacks near the middle of each pin, was then weighed
on the grid alone in that scratch tree (``analyze_power_grid`` on the grid
database, quadrants at 64.31 mW, top cells not placed), where run 42's grid
read 12.8 mV on VSS and 10.4 mV on VDD:

===========================================  ==========  ==========
M8 straps added near the midline             VSS mV      VDD mV
===========================================  ==========  ==========
none (run 42)                                12.8        10.4
VDD at -1.02 um, VSS at +1.02 um             10.8        9.05
as above, and VSS -1.745, VDD +1.745 um      10.1        8.68
VSS at -1.02 and +1.02 um                    9.88        10.9
VSS at -1.02 and -1.745 um                   10.9        10.4
VSS at -1.02 and +1.24 um                    10.2        10.4
VSS at -1.02, -1.78 and +1.24 um             9.93        10.4
===========================================  ==========  ==========

The first two put a VDD strap below the pair, where it met a VSS piece of
the west strip at ``u_quad_sw``'s edge, and the fourth made pdngen shrink
every VDD stack of the grid to fewer rows (a VSS strap 0.28 um from the
pair's VDD strap), which raised VDD. Commit 8d98938 takes the last: three
VSS-only straps, twelve more M6 tracks near each quadrant's middle, and no
VDD stack changed. Run 43 rebuilt both levels with it. The flow's estimate at
placement (quadrants at their planned 58.6 mW) read 9.07 mV on VSS and
9.47 mV on VDD, against 11.7 mV on VSS in run 40; the top's global route and
routed database read the figures of run 42, and its ECO round ended at
+4.5 ps at SS and +3.5 ps of hold at FF with no marker (runs/jerboa_ilv_eco.txt).
The sign-off's ir check, run alone on the routed database of run 43
(``--only ir -D stage=6_final``; the ECO round does not touch the grid),
read VSS 1.1951% (8.37 mV, at the same point) and VDD 1.4686% (10.3 mV at
``u_quad_ne``), both within 1.5%.

Budget set by bus and the top's budget hold round (run 44)
----------------------------------------------------------

Run 43's flat timing of both levels (``make check-flat-timing``) met setup and
hold across the boundary, but the quadrant's port budgets did not hold on
both sides. Counted from each copy's mean clock arrival, the quadrant side
missed setup in func at SS by 26.1 ps at ``pass_window[2]`` of ``u_quad_se``
(and 25.1 ps in ``u_quad_ne``, 5.3 ps at ``step_entry`` of ``u_quad_sw``), and
both sides missed hold in func at FF at the spine outputs: the quadrant side
by 5.2 ps at ``scan_out[0]`` and the top side by 4.1 ps at ``tag_bank[34]``.
The budget set of ``make views`` showed no single budget for the spine inputs'
setup and the spine outputs' hold.

Two faults of the project's own scripts came out first. scripts/budget_set.tcl
took each copy's mean clock arrival from the registers' late latency, while
the flat timing check and the sign-off's port delays take it midway between
early and late; at FF that moved every range by about 20 ps, and a budget set
drawn from it would not have matched the check. Both now count from the
midway mean (the ranges below are on that basis). And the flat timing check
judged budgets in the functional mode only: it now reads the quadrant's
sign-off SDC of each mode and judges the shift mode's budgets too.

The ranges by bus (run 43, scripts/budget_set.tcl at SS and FF, every bit of
all four copies) gave the cause of each miss:

- setup, spine inputs: every bus had a range, but no one budget covered all
  of them. ``pass_window`` allowed 416.8 to 443.9 ps and ``step_entry_data``
  needed 460.1 to 499.1 ps. The pass controls reach units over the whole
  quadrant, and the derate of 5% on a copy's clock path through the top's
  tree counts against the quadrant there; the quadrant alone, whose clock has
  no such path, met 470 ps;
- setup, spine outputs: ``row_collision`` allowed no more than 593.5 ps
  against the 600 ps of the implementation constraints;
- hold, spine outputs: ``scan_out`` had no range (the quadrant needed at least
  -9.8 ps and the top allowed at most -18.9 ps), nor ``tag_bank`` (-16.6 and
  -19.1 ps); ``tag_valid``, ``rd_to_top`` and ``wr_to_top`` needed at least
  -13.5 ps, more than the -15 ps budget.

The fix has two parts.

1. The quadrant is signed off with its own budget set by bus
   (constraints/signoff/ilv_quadrant_func.sdc and ilv_quadrant_shift.sdc, plan
   section 7): 430 ps on the pass controls (``pass_window``, ``pass_mode``,
   ``pass_start``, ``pass_order``, ``step_entry``, ``step_issue``), 470 ps on
   the other spine inputs, 556 ps on ``reset_n``, 580 and -6 ps on the spine
   outputs, and in shift the functional mode's minimum delays. The quadrant
   flow keeps the implementation constraints, whose functional budgets that
   changed are each tighter on the quadrant's side (in shift they hold every
   port at 0, and the flow's hold repair with the shift enable high ran on the
   functional budgets), so run 43's quadrant layout stands;
   the sign-off command was run on it again with the new set (run 44:
   SIGNOFF PASS, 30 passed, setup +6.5 ps, hold +6.2 ps,
   runs/ilv_quadrant_signoff.txt). Flat timing of run 43's top with that set
   passed every quadrant-side budget in both modes (worst margin 3.8 ps at
   ``scan_out[0]`` of ``u_quad_sw``, 4.2 ps at ``reset_n`` of ``u_quad_se``) and
   every setup budget, and missed the top's side of the spine outputs' hold by
   up to 13.1 ps (``tag_bank[34]`` of ``u_quad_se``).
2. The top's flow never sees a quadrant budget: its hold repair holds each
   whole path through the quadrant's timing model. A last ECO round on the
   finished top (flow/eco_budget_hold.tcl, run by flow/budget_round.mk)
   computes each copy's mean clock arrival at FF (its ``clk`` pin midway
   between early and late, plus the quadrant's own mean latency of
   142.94 ps from scripts/quadrant_clock.tcl; the flat timing of run 43 read
   144.0 ps), and for each spine output the latest time at which the top may
   still need the data, 4 ps inside the budget. Each capture register whose
   path needs the data later gets a hold uncertainty at its clock pin such
   that repair to zero slack leaves the requirement at that time.

The first try of the round gave the uncertainty to every capture register
whose quadrant output arrived after that time (1,344 registers, up to
68.8 ps): hold repair then found 1,398 endpoints, most of them other paths
into those registers that needed no delay, and the round was stopped. The
round now gives it only where the path's own requirement is too late:
153 registers (``scan_out`` 29 paths, up to 19.8 ps; ``tag_bank`` 119 paths,
up to 18.6 ps; ``row_collision`` 3 and ``tag_valid`` 2 paths), 272 endpoints,
475 hold buffers, 770 nets routed again with no marker left, in 2,754 s at ten
threads. The top's flow report read setup +4.8 ps at SS and hold +3.4 ps at
FF (runs/jerboa_ilv_eco.txt).

The budget set of run 44 (``make views``, views/budgets/budgets.toml) then has
138 budgets by bus, mode and check, every one inside the range that both sides
meet on every bit of every copy; the least margin is 3.8 ps (the quadrant's
side of ``scan_out`` hold), then 4.2 ps (``reset_n`` setup) and 5.3 ps (the
top's side of ``tag_bank`` hold).

A fault of the make rules came out on the way: the views and the checks'
netlists named the target ``FORCE`` so that their recipes would decide by
themselves whether they are stale, but under ``.SECONDARY:`` a missing
prerequisite remakes nothing, so a view that existed was never written again
from a newer database. Those rules now name the phony ``STALE_CHECK``.

The sign-off command then passed both levels of run 44: the quadrant with
30 items (setup +6.5 ps at SS, hold +6.2 ps at FF, runs/ilv_quadrant_signoff.txt)
and the top with 31 (setup +4.79 ps at SS, hold +3.44 ps at FF, 307.03 mW,
drop VDD 1.4686% and VSS 1.1951%, gate-level bench 24 of 24,
runs/jerboa_ilv_signoff.txt). The project's own checks on those runs all pass
(runs/own_checks.txt): flat timing of both levels meets setup (+4.8 ps at SS)
and hold (+6.2 ps at FF) and every quadrant budget on both sides in both
modes, the least margins 3.8 ps on the quadrant's side (``scan_out[0]``,
hold) and 4.2 ps (``reset_n``, setup); the skew across both levels is 81.8 ps
at SS and 72.5 ps at FF; the hand-off SDC agrees with the sign-off runs
within 0.9 ps; the drop across both levels is 2.03% on VDD and 1.66% on VSS.
The flat timing of run 43's top with the new set, before the budget hold
round, is kept in runs/flat_timing_run43_top.txt: its shift mode, whose
budgets the check had not judged before, failed there as the functional mode
did.
