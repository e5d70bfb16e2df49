.. ==========================================================================
.. clock_gating.rst : clock gating of release 1.1, first runs
.. ==========================================================================

Clock gating of release 1.1, first runs
=======================================

Release 1.1 gates the clock of every SRAM port by its own access and of most
register groups by their load or valid condition (specification, sections
5.4, 11.4 and 12.4). This record holds the power breakdown of release 1.0
that the work started from, the gated RTL's checks and synthesis, and the
clock trees of the gated quadrant. Its runs are 46 to 50 in
runs/index.rst. No gated layout has been routed yet.

1. Power of release 1.0 by group
--------------------------------

``make power-breakdown`` (scripts/power_breakdown.tcl) ran on the sign-off
runs of run 45 (runs/power_breakdown_release_1.0.txt). The SRAM clock pins
draw 115.11 of the quadrant's 182.05 mW, 3.03 mW a pin, since every pin
toggles in every cycle. The workload's enables are high in 24.4% (read and
write of each bank's first macro) and 12.2% (second macro) of cycles, so
the bank gates are expected to save 79.2 mW a quadrant. The top counts each
quadrant at its cells and fixed SRAM figures, so the quadrant's SRAM gates
do not lower the top's figure; the top's own lines and table are expected
to save 10.9 mW of its 307.03 mW. The derivation is in section 12.4 of the
specification. The top's groups add up to 304.80 mW against the sign-off's
307.03 mW; the 2.2 mW lie in the spine's data buffers (BUFx3 and BUFx2
driving the quadrant inputs), and their cause was not found.

2. Gated RTL
------------

The RTL gates each SRAM port inside its wrapper, and the register groups of
both levels. The design review of the gating (doc/design_review.rst, section
2) found five serious faults before layout, and each has its fix and test
there. The checks of the gated RTL at commit b089af9 are listed below.

=====================================================  ==========================================
Check                                                  Result
=====================================================  ==========================================
bench, both levels (signoff --only function)           15 of 15 and 16 of 16 runs pass
coverage                                               pass on both levels
mutants, quadrant                                      pass (both draws)
mutants, top                                           see below
port trace against release 1.0 (check-port-trace)      every output of jerboa_ilv equal at every
                                                       clk edge of the twelve runs
clock gating at synthesis (check-gating, run 48)       quadrant 92.0% of 5,568 flops behind 306
                                                       gates, top 74.5% of 5,022 behind 77 gates
=====================================================  ==========================================

The port trace found two faults on the way, both in idle words beside a low
valid bit, which the bench does not read. At a199f5c the quadrant's read
return zeroed words in flight when a reset cleared their valid bits (9
edges in ``main_reset``), and the word stages kept a word caught in a short
reset (51 edges in ``reset_edges``). Commit b089af9 keeps every word gate
open for 32 edges after a reset and passes the read return's words as
release 1.0 did, and the trace then showed no difference.

The top's mutant draw over all modules caught 25 of 30 at commit 4335446,
against a bar of 26; release 1.0 caught 27. The survivors are listed with
their reasons in signoff/pending.

3. Clock tree of the gated quadrant (runs 46 and 47)
----------------------------------------------------

Run 46 placed the gated quadrant (commit 4335446, four threads) with setup
+16.5 ps at placement against +11.5 ps in release 1.0, and 57% utilization.
Its clock tree step, flow/clock_tree.tcl of commit 48b0196, which cuts the
sinks by medians and places each SRAM gate beside its pin, was built for
the RTL with SRAM gates alone, where it gave registers 232 to 262 ps at SS.
With 306 gates it took 32 minutes and left the registers behind the deepest
gates late::

    Clock gates: 306
    Clock tree: 701 sinks, stages 2 3, 178 buffers
      136.7   567.3 latency
              430.6 skew
    [INFO RSZ-0094] Found 365 endpoints with setup violations.

The run was stopped in its setup repair. Run 47 built the tree on the same
placement with release 1.0's flow/cts.tcl in a scratch folder: four minutes,
setup -5.5 ps at SS and hold +8.0 ps at FF after repair, but 264.7 ps of
skew (145.5 ps at a gated ``wr_to_top`` word, 410.2 ps at an SRAM read
clock), and that script moves the SRAM clock pins off their gates (review
item G1), so its figures are not a gated design's. Neither tree is usable.
Section 4 found the cause in the SRAM clock handling, not in the builder.

4. Clock tree through the gates (run 49)
----------------------------------------

Run 49 built trees on run 46's placement in a scratch folder, at six
threads, and judged each at the tree with the late arrivals at SS of every
sink. The stock builder balances the gates itself: it treats each gate as a
sink, builds a tree on each gated net and delays the free registers to the
gates' depth. What broke run 47 was the SRAM clock handling. The adopted
step (flow/cts.tcl and flow/clock_tree.tcl of commit 25684e7) places each
SRAM gate beside its pin, sizes it to ICGx5 before the tree, lets the
builder build through every gate, and stops if an SRAM pin is not on its
gate before or after the tree. The attempts are listed below.

=======  ==================================================  ====================
Attempt  Change                                              Sinks at SS
=======  ==================================================  ====================
t1       stock builder through the gates, SRAM gates         284.3 to 363.5 ps,
         beside their pins, ICGx4 before the tree            SRAM slew 82 ps
t2       stronger buffers or a delay-buffer derate, SRAM     skew 190.8 to
         gates resized after the tree                        197.4 ps
t3       as t2 with ICGx8DC before the tree                  skew 84 to 96 ps,
                                                             latest 387 to 394 ps
t4b      leaf clusters of 20 within 40 um                    skew 93.2 ps
t4a      gates of up to 24 registers drive them directly     skew 105.5 ps
t4c      as t1 with ICGx5 SRAM gates                         skew 79.2 ps,
                                                             latest 363.5 ps
f1       t4c with the flow's repair (adopted)                see below
=======  ==================================================  ====================

The adopted tree (f1, 116 s with its repair) gives the arrivals listed
below. The SRAM clock pins' slew is 51.4 to 51.9 ps at SS. After repair,
setup is -1.8 ps at SS (TNS -4.7 ps, three paths from input ports) and hold
+8.0 ps at FF, with 60 hold buffers.

===============  =====  ==========  =========  ===========
Sinks            Count  First (ps)  Last (ps)  Spread (ps)
===============  =====  ==========  =========  ===========
free registers   395    311.5       362.8      51.4
gated registers  5,123  284.5       362.2      77.7
SRAM clock pins  38     287.1       356.5      69.4
all              5,556  284.5       362.8      78.3
===============  =====  ==========  =========  ===========

The latest arrival in the quadrant alone, 362.8 ps, is 24.6 ps later than
release 1.0's, so with the top's delivery of 150 to 380 ps the target of
480 ps across both levels is missed. Four delay buffers of about 26 ps match
the free registers to the gates' depth, and the wire from the clock pin to
the root takes about 40 ps; a shallower tree above the gates is the next
attempt. The worst gate enable path starts at ``u_control/copy_load_reg``
(358 ps) and ends at a bank recursion's gate clocked at 174 ps; it met after
repair (review item G9).

5. Gated quadrant through the flow (run 50)
-------------------------------------------

Run 50 rebuilt the gated quadrant with ``make quadrant`` at eight threads at
commit 7fc8803, from the synthesis of run 48. Its tree matched run 49's:
81.5 ps of spread over 5,606 sinks (289.2 to 370.6 ps at SS). After the
tree step's repair, setup was -34.8 ps at SS (TNS -75.5 ps) on the input
``pass_window[2]`` into ``u_control/offset_deinterleaved_reg``, and hold
+8.0 ps at FF, against -1.8 ps on run 46's placement. The first global route
ended with overflow, where release 1.0's had none::

    M2              332703        171439           51.53%             1 /  0 / 53
    M4              337896        138738           41.06%             1 /  0 / 33
    Total          1387047        697610           50.29%             3 /  2 / 99
    [WARNING GRT-0115] Global routing finished with congestion.

The router also took the non-default rule off three gated clock nets to
relieve congestion. The gated design has 62% utilization after the tree,
against 60% in release 1.0, and 306 gated clock nets with the tree's
double-spacing rule. The run was still in the router's extra iterations when
this record was written; its later figures are not here.

6. Global route and the ECO round of the gated quadrant (run 51)
----------------------------------------------------------------

Run 51 is ``make quadrant`` at eight threads on a new machine, from an
empty build folder at commit c927851 up to the tree, then with the changes
of commit f907b1d. It repeated run 50 to the tree (same figures) and its
first global route, which ended with 99 overflows after 30 extra
iterations. The tree builder gives its double-spacing rule to the root net
of every tree, which behind 306 gates is 543 of the 1,426 clock nets, most
of them a few microns long. A scratch global route with the rule kept only
on the ten clock nets whose pins span 40 um or more left 23 overflows, 20 of
them on M4, and the router asked for an adjustment of 18% in place of 25%
(GRT-0704); at 20% it left none. The tree step now keeps the rule on nets of
40 um and more (flow/clock_tree.tcl, ``trim_clock_ndr``), and the
quadrant's adjustment is 0.20.

=====================================  =========  =========  ==========
Stage (SS setup, FF hold)              WNS ps     TNS ps     Hold ps
=====================================  =========  =========  ==========
global route, before repair            -114.6     -7,295.0   -43.9
global route, after repair             -111.3     -1,003.9   -54.4
detailed route, extracted (6_final)    -128.9     -2,800.0   -54.2
=====================================  =========  =========  ==========

Detailed routing ended with 7 markers after 20 passes. The worst paths were
port paths: ``pass_window`` into ``u_control/offset_deinterleaved_reg``, whose
OA211 sits 55 um from the rest of its cone, the output ``tag_valid[6]`` from
a lane unit's register through an INVx1 with 289 ps of slew, and the inputs
``wr_from_top`` and ``rd_from_top`` into the gated word stages through up to
nine hold buffers, whose hold slack at FF was +89.6 ps. The ECO round's
repair met setup on its estimate (+1.1 ps with its 5 ps margin) and hold
after its two rounds, but it rerouted 3,027 nets, against 884 in release
1.0, and its detailed route stood at 40 to 130 markers from its 5th to its
17th pass, 38 to 46 of them M4 shorts at the SRAMs' edges, where the
macros' pins and supply stripes lie. The round was stopped there, and a
scratch round of six passes on the same database wrote 61 markers (46 M4
shorts). A scratch round with the global route's layer adjustment set for
the reroute gave the same 12,093 violations after its first pass, so the
reroute does not read it, and the change was not kept.

7. A faster clock buffer in the quadrant's tree (run 53)
--------------------------------------------------------

The tree's stages are BUFx12 driving 5 to 15 fF. At SS BUFx12f, whose input
is 2.26 fF against 1.16 fF, is 6 to 7 ps faster a stage at those loads
(21.3 against 28.3 ps at 11.5 fF and 10 ps of slew, from the kit's Liberty).
A scratch tree on run 51's placement with BUFx12f as root and largest tree
buffer gave the arrivals below, with setup -5.1 ps at SS and hold +8.0 ps at
FF after the tree's repair, against -34.8 ps with BUFx12.

===============  =====  ==================  ==================
Sinks            Count  BUFx12 (run 51)     BUFx12f (run 53)
===============  =====  ==================  ==================
free registers   445    291.8 to 370.6      279.3 to 358.2
gated registers  5,123  289.2 to 365.7      271.0 to 334.7
SRAM clock pins  38     296.8 to 354.6      291.3 to 334.3
all              5,606  289.2 to 370.6      271.0 to 358.2
===============  =====  ==================  ==================

Views written from the two trees' databases with placement parasitics give
the quadrant an insertion delay of 214.8 to 301.2 ps (BUFx12) and 192.0 to
287.5 ps (BUFx12f) at SS. Run 53 is ``make quadrant`` at six threads with
BUFx12f in a second build folder, from run 51's placement:

=====================================  =========  =========  ==========
Stage (SS setup, FF hold)              WNS ps     TNS ps     Hold ps
=====================================  =========  =========  ==========
global route, before repair            -100.0     -3,351.9   -32.8
global route, after repair             -30.2      -945.5     -23.7
detailed route, extracted (6_final)    -53.9      -2,231.5   -29.9
=====================================  =========  =========  ==========

8. The top's clock trunk (run 52)
---------------------------------

Run 52 placed the top in a scratch build (commit f907b1d's flow, quadrant
views from run 51's placed database) and built its tree with quadrant views
written from the quadrant trees of section 7, so its figures are estimates.
The trunk of flow/clock_trunk.tcl takes the quadrants' clock pins off the
clock net before the tree, lets the builder clock the spine's registers,
gates and SRAMs alone, and then drives the four pins from the port through a
buffer at the port, one at the spine's centre and one a side level with its
two pins. The spine's tree hangs on the centre buffer, its root moved beside
it, behind a chain of delay buffers that centres its window on the
quadrants' registers (pin arrival plus the view's insertion delay) and is
never carried past their latest register. The attempts, with the latest
arrival and the spread of both levels at SS from the tree step's own
balance report:

=======  ================================================  =============  ======  ======
Attempt  Trunk and quadrant tree                           Quadrant pins  Latest  Spread
=======  ================================================  =============  ======  ======
r45      release 1.0: stock builder, pins as macro sinks   378.8-380.5    715.0   n/a
t1       BUFx24 trunk with a repeater, BUFx12 quadrant     203.3-210.2    511.3   93.3
t2       BUFx12f trunk with a repeater, BUFx12 quadrant    185.2          495.5   95.5
t3       BUFx12f trunk, no repeater, BUFx12 quadrant       183            492.7   95.5
t4       t3 with the BUFx12f quadrant of run 53            188-204        500.5   122.0
t5       t4 with the spine's root beside the centre        185-188        474.0   95.9
         buffer, finer delay steps (adopted)
=======  ================================================  =============  ======  ======

In t4 the builder had put the spine's root buffer 40 um from the port, so
the centre net ran 113 um back to it, and one delay buffer of 75 ps carried
the spine past the quadrants. The adopted trunk keeps the latest arrival of
both levels under the 480 ps of target 5 on these views; the views of the
routed quadrant decide it.

9. The ECO round of run 53
--------------------------

Run 53's ECO round added 75 direct branches from input ports' buffers,
repaired setup to +1.1 ps on its estimate and hold in both modes, and
rerouted 2,043 nets; its detailed route ended clean (0 markers, after one
restart for a pin without access point, DRT-1231). Its finished database
(7_final) read as follows on the extracted parasitics:

===============  ========  ===========  ========
Mode, corner     Setup ps  TNS ps       Hold ps
===============  ========  ===========  ========
func, SS         -284.5    -16,925.7    +16.7
func, FF         -114.1    -2,268.5     +1.0
shift, SS / FF   met       0.0          +16.7 / +1.0
===============  ========  ===========  ========

The failing paths run through nets that the round rerouted. The worst starts
at ``reset_n`` and crosses 55 um from the port to a direct branch buffer in
the SRAM rows, and a BUFx2 hold buffer then drives 32 fF with 217 ps of slew;
the next ones cross ``u_control``'s AND3x4 ``_1449_``, whose nine-pin net
spans 50 um and read 186 ps of wire delay and 565 ps of slew once
rerouted, against a few ps before. The round's incremental global route
ended with 14 overflowing edges (GRT-0115), so some of the 1,933 nets that
it routed were detoured; the estimate that the round repaired on did not see
those detours. A second round on the finished database (scratch, six
threads, with the direct branch names made unique) reads -24.4 ps of setup
on its estimate at ``g_bank_setting[0].u_gate.u_icg/ENA`` before its own
reroute. It rerouted 378 nets, routed clean after seven passes, and its
finished database read setup -400.9 ps at SS and -180.9 ps at FF (hold +17.2
and +7.9 ps), worse than the first round. Its worst path crosses
``u_control/_1959_``, which the round had sized from INVx3 to INVx4: the
rerouted two-pin net to an OA211 60 um away carries 48.7 fF, about four
times the wire that distance needs, with 212 ps of wire delay and 635 ps
of slew. The rerouted nets are thus far longer than their pins' spread, and
each round adds more; the cause (the incremental global route, which
routes the round's nets with congestion allowed, or the detailed route of
their guides) was not found. The second round is a scratch run, not part
of the flow.

10. The top on the routed quadrant's views (run 54)
---------------------------------------------------

Run 54 is ``make top`` at eight threads in the second build folder, on run
53's final quadrant and its views. The views of the routed quadrant give an
insertion delay of 196.3 to 309.1 ps at SS, 21.6 ps more at the late end
than the views of its tree database (section 7). The trunk clocked the four
quadrant pins at 181.3 to 181.8 ps, and the balance put the spine's 4,943
sinks at 386.8 to 480.6 ps after one BUFx4; a second stage, BUFx4 or BUFx12f,
would have carried them past the quadrants' latest register and was taken
out (runs/jerboa_ilv_cts.txt)::

    stage  0  level  351.6 to  445.5 ps  blocks  380.5 to  493.8 ps  latest  493.8 ps
    stage  1  level  386.8 to  480.6 ps  blocks  377.6 to  490.9 ps  latest  490.9 ps

The latest arrival of both levels is thus the quadrants' own, 490.9 ps at
SS on the views, 10.9 ps over target 5. The early end of the quadrant's
window (196.3 ps of insertion) is that of its clock gates' clock pins,
which the view's minimum clock path counts; the quadrant's registers start
at about 271 ps (section 7), so the balance, which centres the spine on the
view's window, sets the spine early by up to some 35 ps, and the skew across
both levels has to come from flat timing (``make check-skew``), which was
not run on this layout. After the tree's repair the top read setup -31.7 ps
at SS and hold +15.0 ps at FF. Its routing was still running when this
record was written.

11. Why the ECO round's reroute detours (run 53, read again)
------------------------------------------------------------

The routed lengths of run 53's final database were compared net by net with
those of its database before the round (6_final), from the two DEF files,
against each net's pin spread (half-perimeter of its cells' origins). Of the
nets that the round rerouted, 126 came out more than 30 um longer than their
spread, among them two-pin nets of 48.6 um routed 327 um long; of the
41,706 nets that it left alone, 336 did. The round's incremental global
route had laid the detours already: the guides of ``u_replay/net12718``
(four pins within 42 um) ran 415 um in M4 and M5 boxes round the block's
bottom edge. In a session that reads a routed database the global router
counts every routed net's wires as obstacles: a full global route there, before
any edit, saw 208,926 of M2's 462,516 tracks and routed no net, since all
had wires. The changed nets thus get what the others leave, and in the
crowded bottom rows and between the SRAMs that is a long way round.

12. The whole block routed again in the ECO round (run 55)
----------------------------------------------------------

Commits c5848db and 217755c changed the quadrant's ECO round in two ways.
It destroys every signal net's wires and routes the block again, globally
at the flow's adjustment of 0.20 and then in detail with the route stage's
20 passes (``ECO_REROUTE full``; the top keeps the incremental reroute), and
before its repairs it puts a BUFx2 ahead of every clock gate, leaf buffer
or lone register of the tree whose sinks arrive more than 50 ps before the
latest (flow/clock_pad.tcl). On run 53's routed database, with its
extracted arrivals, the padding took 217 cells in three passes (183 ahead of
gates, 5 of leaf buffers and 29 of single registers): the sinks' window went from 265.4-368.1 ps to 318.1-368.1 ps at SS. A scratch
tree of the same placement with the padding at the tree step (run 53's
settings) went from 271.0-353.7 ps to 293.6-338.9 ps with 101 cells, its
latest sink 14.8 ps earlier, since the gates' delay cells load the tree's
upper nets less than the gates' clock pins did.

Run 55 is ``make quadrant`` at 14 threads in the second build folder, from
run 53's database before the round (the stages before it are unchanged by
content). The round added 46 direct branches, repaired setup to -11.6 ps on
its estimate (``g_bank_setting[0].u_gate.u_icg/ENA``, fed from input
``set_bank_active[5]``) and hold with 390 buffers, and routed all 45,953
nets: global route without overflow (470,272 um), detailed route at 7
markers after 20 passes, and 7 again after the six nets with markers were
routed on their own (3,556 s in all). Its final database reads:

===============  ========  ===========  ========  ===========
Mode, corner     Setup ps  TNS ps       Hold ps   TNS ps
===============  ========  ===========  ========  ===========
func, SS         -201.9    -1,886.0     -68.9     -812.2
func, FF         -63.5     -360.0       -101.7    -4,686.6
===============  ========  ===========  ========  ===========

The whole route made the block 4% longer (373,168 against 358,263 um of
wire for 321,841 against 318,763 um of pin spread), but a few long nets
came out two to three times longer than before: ``direct_branch_net_10``
(nine pins, 79.8 um spread) 234 um, carrying the worst path from
``reset_n`` with 502 ps of slew at its far end; ``u_control/net4487`` (two
pins 124 um apart) 303 um against 149 um. The global route's guides for
those two were some 158 and 223 um long (M2 to M5 boxes, via stacks
counted), so the detailed router added the rest. The clock tree's nets run
mostly on M2 and M3 here as in run 53 (``clknet_2_3__leaf_clk_regs``: 64,
116 and 50 um on M2, M3 and M4, against 39, 116 and 45 um), but the new
route put 110 ps of wire delay and 332 ps of slew on its branch to
``clkbuf_leaf_18_clk_regs`` (23 ps and 89 ps before), and the registers'
clock arrivals spread over 150.7 to 456.9 ps (the flow's
``report_clock_skew``). The views written from it place the
registers at 259.5 to 411.3 ps behind the clock pin at SS (run 53: 221.4 to
324.6 ps), so the padding's window did not survive the reroute. A global
route of the same database at 0.15 was 3% shorter than at 0.20 (451,078
against 464,991 um) and gave those two nets 137 and 197 um of guide.

13. Less reserve and repeaters in the ECO round (run 56)
--------------------------------------------------------

Run 56 is the round of run 55 again on the same database (scratch build,
14 threads, the flow's eco.tcl of commit 217755c with two changes that are
now the quadrant's settings in flow/backend.mk): the whole-block global
route at an adjustment of 0.15, which the route stage's own route after its
repair used as well, and ``repair_design -max_wire_length 60``, which put
818 repeaters on 700 nets, so that a detour costs the delay of a short
segment. The padding was the same (217 cells), with 46 direct branches, 6
setup buffers and 78 hold buffers; the estimate after repair read -12.3 ps
of setup at ``u_control/offset_deinterleaved_reg``. It routed 46,764 nets
(global route 458,283 um without overflow; detailed route 20 passes, then 9
nets with markers again, 10 markers left; 5,306 s). Its final database
(flow report, func mode):

===============  ========  ===========  ========  ===========
Mode, corner     Setup ps  TNS ps       Hold ps   TNS ps
===============  ========  ===========  ========  ===========
func, SS         -52.6     -639.6       -1.1      -1.1
func, FF         +93.5     0.0          -9.4      -144.1
===============  ========  ===========  ========  ===========

The long nets stayed near their spread: 441 nets came out more than 30 um
longer than their pins' spread (run 55: 544; run 53 before its round: 404),
with 366,752 um of wire for 323,767 um of spread. The register and SRAM
clock pins sit at 269.1 to 322.9 ps behind the clock pin at SS in the
view session (flow/views.tcl; run 53: 221.4 to 324.6 ps), a spread of
53.8 ps, so the padding held through the reroute. The worst setup paths
come from input ports through the hold buffers on their first net
(``pass_window[2]`` to ``u_control/offset_deinterleaved_reg``: three hold
buffers of 63 ps before the logic, against the port's budget of 470 ps from
the registers' mean arrival), from ``u_control/period_s2[3]_reg`` to the
lane units' tag registers (-40.3 ps), and to the bank-setting gate's enable
from ``set_bank_active[7]`` (-29.9 ps). Ten markers were left, so the
layout is not clean.

Run 57 is a second round on run 56's final database (scratch, 14 threads,
the flow's eco.tcl of commit dc4a885 with the quadrant's settings). It added
17 delay cells, 81 direct branches, 64 repeaters and 319 hold buffers,
repaired setup to +4.9 ps on its estimate, and routed all 47,105 nets again
(global route 459,320 um without overflow; 8 markers after the markers'
nets were routed once more; 5,476 s). Its final database reads setup
-55.2 ps at SS (+78.5 ps at FF) and hold +8.7 ps at SS and +1.5 ps at FF.
The worst paths run from ``u_control/column_s10[4]_reg`` to the banks'
``read_offset_q[9]_reg`` (-55.2 and -45.4 ps) and from ``set_bank_active[2]``
to the bank-setting gate's enable (-49.0 ps). Hold is met, but a second
whole-block reroute moved setup by some 60 ps against its estimate, as the
first did, so further rounds of this kind do not converge on their own.

The worst enable paths of the quadrant's 306 clock gates at SS, from
``make worst-paths``'s script (scripts/worst_paths.tcl, which now lists
them) run by hand on run 56's final database with the sign-off constraints
(whose worst setup path reads -40.3 ps, ``u_control/period_s2[3]_reg`` to
``g_lane_unit[3].u_recursion/tag_bank[2]_reg``, launch clock 333.8 ps,
capture clock 273.2 ps)::

    Endpoint                                          Required  Actual   Slack
    g_bank_setting[0].u_gate.u_icg/ENA                  1038.7  1068.1   -29.4
    g_write_out[1].u_gate.u_icg/ENA                     1054.4  1028.5    25.8
    g_read_return[4].u_gate.u_icg/ENA                   1023.3   996.3    27.1
    g_read_return[3].u_gate.u_icg/ENA                   1025.0   994.3    30.7
    u_replay/u_head_gate.u_icg/ENA                      1023.7   992.4    31.3

Only the bank-setting gate misses: its enable comes from the input
``set_bank_active`` through an OR tree, not from a register, and the gate
is clocked near the tree's root. It is a layout that misses timing, so
these are not the figures that finding 2 asks for.

14. Keeping the guides in the ECO round (runs 58 to 62)
-------------------------------------------------------

The whole-block reroute of runs 55 to 57 moved setup by some 60 ps against
each round's estimate. Commits 9642760 to 1d8cb80 add a round that keeps
the database's global-route guides (``ECO_REROUTE guides`` in flow/eco.tcl):
it destroys every signal net's wires, so that the global router sees no
wire as an obstacle, starts the incremental route, loads the guides stored
in the database as the routes of the untouched nets, routes only the
changed nets globally against them, and then routes every net in detail
along its guide. Trials on the way:

- Run 58 (``make quadrant``, 8 threads, commit 9642760, on run 53's
  database before its round): the guides were loaded before the
  incremental route set up its grid, which then dropped their track usage;
  the changed nets (4,001) were routed as in an empty block (9% of the
  tracks in use) and the detailed route still had 2,628 violations after 8
  passes (run 56's whole-block route: 314). Stopped.
- Run 59 (scratch, 6 threads, on run 57's final database): stopped at
  DPL-0033, since a direct branch took the name of an earlier round's
  removed buffer and was locked as unchanged. A cell now counts as
  unchanged by its name, master and place.
- Run 60 (``make quadrant`` and the scratch round of run 59, commit
  29161c9): with the guides loaded after the grid, 42% of the tracks are
  in use, but both incremental routes stopped at GRT-0183 (heap underflow
  in the layer assignment).
- Run 61 (commit cb8bf53, the changed nets routed against the guides on
  the whole tracks, adjustment 0): the scratch round on run 57's database
  routed its 427 changed nets globally without overflow and in detail with
  22 violations after 20 passes, but stopped before writing its database,
  since its script file was edited under it (the scratch session read the
  edited lines); no timing figure. ``make quadrant`` on run 53's database
  (4,001 changed nets) stopped at GRT-0183 again, and the whole-block
  fallback in the same session at GRT-0171.
- Run 62 (``make quadrant``, 9 threads, commit 1d8cb80): two rounds. The
  first (7_1_eco) is run 56's round and reproduced it exactly: 217 delay
  cells, 818 repeaters, setup -52.6 ps at SS and hold -9.4 ps at FF on its
  extracted database (7_1_final), 10 markers, 5,940 s. The second (7_eco)
  keeps the first one's guides: 17 delay cells, 64 repeaters, 319 hold
  buffers, setup repaired to +4.9 ps on its estimate, 945 nets routed
  globally against the guides (37 overflowing edges), every net routed in
  detail along its guide: 18 violations after 20 passes. The nets with
  markers were then routed again on their own (up to 64 passes): 145
  violations in the first pass, 22 by the 29th and 21 still after the 38th,
  an hour later, when the work stopped; no extracted figure of the second
  round exists. The whole-block rounds of runs 55 to 57 had ended their own
  marker reroutes at 7 to 10.

15. The second round extracted, and a marker route that keeps every wire (runs 63 to 66)
-----------------------------------------------------------------------------------------

Every marker of the quadrant's routes since run 51 lies at the left or
right edge of an SRAM of bank 3 or bank 5 (x = 56.5, 64.7 and 96.6 um), on
M4 or M3: wires of other nets that end in the 76 nm between a pin (24 nm
squares on M4 at a pitch of 144 nm) and the macro's M4 obstruction, which
begins 0.1 um inside its edge, or that short to the pins. The logic to the
left of bank 3's SRAMs (the lane port's write stages) and the gates, delay
cells and hold buffers beside its pins fill that corner. The route stage
left 7 such markers, and the incremental ECO round of run 53, which kept
the wires of every untouched net, cleared them (0 after 11 passes). Runs
63 and 65 therefore try a second detailed route that keeps every wire in
place of the reroute of the nets with markers (commits 46236bb and
2d8462f: flow/eco_markers.tcl, a stage of its own after flow/eco.tcl,
which now writes ``<stem>_droute.odb``).

- Run 63 (scratch, six threads, on run 62's first-round database with its
  10 markers): the first pass read 37 violations, and the second stopped
  at DRT-1231 (a register's SE pin without access point). The route that
  keeps every wire now has the retry of the round's own route
  (flow/detail_route.tcl).
- Run 65 (``make``, six threads, commit 46236bb, in the second build
  folder from run 62's first round): the second round repeated run 62's
  exactly up to the end of its 20 passes (17 delay cells, 64 repeaters,
  319 hold buffers, 945 nets routed globally against the guides, 18
  violations). Its route that kept every wire, in the same session, read
  36 violations after its first pass and 30 after its fifth, and was
  stopped so that the stage could run on its own from the database that
  the round had kept; started again there (commit 2d8462f), its first pass
  read 71, and it stood at 29 after its seventh, 9 after its 14th and 6
  from its 28th to its 53rd (that stubborn-tile pass alone took 47
  minutes) and 5 after its 54th, when this record was written; no finished database of the
  round exists yet. The 18 left by the round's passes lay at the edges of the
  SRAMs of banks 3 and 5; where the 6 lie is not known until the route ends.
- The round's database before that route, extracted in a scratch session
  with the flow's finish script (functional mode), reads setup -40.3 ps at
  SS and +93.4 ps at FF, hold +16.5 ps at SS and +5.5 ps at FF. The repair
  had read +4.9 ps of setup on its estimate (section 14), so keeping the
  guides did not keep setup either: it fell by 45 ps, as the whole-block
  reroutes had by some 60 ps.

With the sign-off constraints (scripts/worst_paths.tcl by hand on that
extracted database, SS), the worst setup path is the bank-setting gate's
enable, -40.2 ps (excerpt in runs/ilv_quadrant_eco2_run65.txt)::

    set_bank_active[2] (in)  470.0 ps after the clock of a reference register at 334.3 ps
    three hold buffers (hold11319, hold6318, hold11320)    92.8 ps
    input buffer input453                                  29.0 ps
    two OR4x1 (_2103_, _2104_)                            136.3 ps
    g_bank_setting[0].u_gate.u_icg/ENA at 1080.7 ps, required 1040.5 ps
    (the gate's clock at 225.0 ps, its setup 45.4 ps, uncertainty 27 ps)

The enable of the first bank-setting stage is ``|set_bank_active`` (an
input of the quadrant, ``ilv_quadrant``), since the setting arrives with it
two cycles ahead of its use, so finding 2's registered enable does not fit
that stage; its gate is clocked early, near the tree's root, and the hold
buffers on the input port (from earlier rounds) sit on the same path.
The other misses of the flow's report are the input ``pass_window`` to
``u_control/offset_deinterleaved_reg`` (-40.3 ps against the flow's budget
of 470 ps; the sign-off budget of the pass controls is 430 ps, which
leaves it near zero) and register paths from ``u_control`` into the banks
and lane units (-26.9 ps from ``column_s10[4]`` to bank 5's
``read_offset_q[9]``, launch clock 330.4 ps, capture 271.6 ps): the
padding window of 50 ps below the latest sink leaves up to about 60 ps of
skew between gated branches, and these paths have it against them.

Run 64 routed the top from run 54's global route (``make``, eight
threads, commit 1d8cb80, on run 53's quadrant views): one marker (an
end-of-line keep-out on M4 between two switch lines) after 24 passes and
68 minutes; its extracted database (6_final) reads setup -28.2 ps at SS and
hold -20.0 ps at FF on those views. Run 66 is the top's ECO round
(``make``, eight threads, commit 2d8462f) on views written by hand, one
corner a session, from run 65's extracted database before its marker
route (registers 270.1 to 320.6 ps behind the quadrant's clock pin at SS,
161.9 to 203.6 ps at FF). It added one direct branch, 40 buffers and 60
resized cells in its slew and load repair, 109 resized cells and 45
buffers in its setup repair and 39 hold buffers, rerouted 739 nets and the one
with the marker, and routed clean (0 violations after 7 passes; 3,212 s).
Its finished first round (7_1_final, flow report,
runs/jerboa_ilv_eco1_run66.txt) reads:

===============  ========  ========  ========
Mode             Setup SS  Setup FF  Hold FF
===============  ========  ========  ========
func             +6.3 ps   +220.7    +1.5 ps
shift            +26.0 ps  +439.3    +1.5 ps
===============  ========  ========  ========

Its hold at SS is +24.4 ps in both modes. The top's budget round and its
final database were not run, since they read the routed quadrant's final
netlist and parasitics. These are the top's figures on the views of a
quadrant that misses setup, not sign-off ones.

``signoff run --only power -D stage=7_1_final`` on that round read 297.05
mW under the workload (runs/jerboa_ilv_power_run66.txt), against 307.03 mW
in release 1.0 and the 290 mW of target 2: 265.26 mW in macros, 31.79 mW
in the spine's cells. The top counts each quadrant at the 64.3 mW of its
configuration (the quadrant's cells and the requirements' SRAM figures of
2.5 mW a 128x64 and 1.0 mW a 32x46). For the gated quadrant that sum is
unchanged: run 53's 98.31 mW less its 77.00 mW of SRAM pins plus the 43 mW
of SRAM figures is 64.3 mW, since the gating saves SRAM clock-pin power,
which the top's figure replaces by the requirements' figures, and the
quadrant's cells draw 21.3 mW as in release 1.0. The 10 mW that target 2
shows are the spine's own, and it misses by 7.05 mW.

16. Not run
-----------

The sign-off runs of the gated layouts (only the power group ran, on run
53's quadrant and run 66's top), the top's budget round and final database,
the flat timing and skew checks on gated layouts, the power breakdown after
gating, the worst-path excerpts of the gated design under runs/, and the
budget set of the new boundary. Target 6 is therefore not measured, target
5 only on views, targets 1 and 2 only on layouts that miss timing. The
quadrant's clock delay cells sit in its ECO rounds, not at its tree step, so
the route stage's timing does not yet see them. A registered enable for the
first bank-setting stage, or no gate on it (12 flops), and a narrower
padding window have not been tried.
