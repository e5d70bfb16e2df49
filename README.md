# Jerboa-ILV

Jerboa-ILV is the interleaver address and Benes permutation fabric of one decoder cluster in a 5G base-station decoder, built in ASAP7 for a 1.125 GHz clock. It joins 32 message banks to the 32 lanes of the decoder cores and moves one 16-bit word per lane per cycle in each direction, for LTE turbo, 802.16 CTC and channel deinterleave, NR LDPC and polar codes. The design is one hardened quadrant, `ilv_quadrant`, placed four times around a spine that holds the top level `jerboa_ilv`.

![Final top level of release 1.0.1, run 69](runs/release_1.0.1_jerboa_ilv.png)

## Targets

The targets of the requirements are listed below against the figures of
release 1.0.1 (doc/release_1.0.1.rst, tag release-1.0.1), release 1.0 with
the mends of four faults of its RTL (runs/records/mends_1_0_1.rst), laid out
on the line that ends at commit 92aa32d (branch r101), at ten threads in a
build folder that started empty: the quadrant in run 67, whose inputs are
those of release 1.0 and whose flow reports equal release 1.0's line by line
but for their times, and the top in run 69. The figures are those of the
release runs of the sign-off command on both levels and of the project's own
checks on them (doc/release_1.0.1.rst; their logs are
runs/release_1.0.1_ilv_quadrant_signoff.txt,
runs/release_1.0.1_jerboa_ilv_signoff.txt and
runs/release_1.0.1_own_checks.txt). runs/index.rst names the commit of
each run. Release 1.0 (doc/release.rst) is run 45, built from commit 21e93f5.

| Target | Value | Measured | Run |
|---|---|---|---|
| main clock `clk` at SS, 0.63 V, 100 C | 888 ps, 27 ps setup and 8 ps hold uncertainty | quadrant setup +6.516 ps with the budget set, hold +6.212 ps (as in release 1.0); top setup +8.989 ps at SS, hold +3.337 ps at FF (release run, both modes, all corners); flat across both levels setup +5.3 ps at SS, hold +5.1 ps at FF (`make check-flat-timing`) | 67, 69 |
| register port clock `reg_clk` | 250 MHz, asynchronous | the top's crossings pass | 69 |
| port delays | lanes 355 ps, command and soft-bit bus 400 ps, register port 2.0 ns | in the SDC as specified | 69 |
| quadrant port budgets | one set for all four placements, met on both sides (requirement 5) | 138 budgets by bus, mode and check (plan, section 7), each inside the range that both sides meet (views/budgets/budgets.toml); the least margin 3.6 ps, on the quadrant's side of `scan_out` hold; flat timing finds no port path over its budget on either side, func and shift | 69 |
| clock skew across both levels | 100 ps | 82.2 ps at SS and 75.8 ps at FF over the 26,605 `clk` registers of both levels (`make check-skew`, runs/release_1.0.1_own_checks.txt) | 69 |
| SLVT share | at most 28% of cells | 0% (LVT only) | runs/cell_counts.txt |
| static IR drop | 1.0% in the quadrant, 1.5% at the top | quadrant 0.56% (3.94 mV), top 1.4686% on VDD and 1.1953% on VSS (release run); both levels together 2.03% on VDD and 1.66% on VSS (`make check-drop`, runs/release_1.0.1_own_checks.txt) | 67, 69 |
| quadrant utilization | 53% at the start | 53% at the floorplan (die 142.29 x 123.93 um, 17,634 um2 against the goal of 18,600), 60.6% final | 67 |
| plain channels | at most 12 um | 6.75 um between the quadrants of a row, 6.0 to 6.04 um strips | 69 |
| bank read to lane, lane to bank write | at most 6 cycles each | 6 and 6, asserted in every bench run | sign-off bench, run 69 |
| size | about 155,000 cells and 79 SRAM macros (specification, section 10) | 155,433 cells (4 x 32,590 + 25,073) after synthesis with 16 recursion units, 79 macros | runs/cell_counts.txt |
| half-iteration at K = 6,144, L = 32 | 384 cycles plus a fill of at most 64 | fill 44 (428 cycles start to start, 16 recursion units) | sign-off bench, run 69 |

Release 1.1 lowers the power at the same function with clock gates. Its
targets are listed below against the figures measured so far
(runs/records/clock_gating.rst). The gated quadrant has been routed (run 53)
but misses setup, and the top has not been routed; neither gated level is
signed off.

| Target of release 1.1 | Value | Measured | Run |
|---|---|---|---|
| `ilv_quadrant` power under the workload | at most 127 mW | 98.314 mW on run 53's final layout (`signoff run --only power`, runs/ilv_quadrant_power_run53.txt), against 182.05 mW in release 1.0 and about 99 mW expected (specification, section 12.4); that layout misses setup, so the figure is not yet a signed-off one | 53 |
| `jerboa_ilv` power under the workload | at most 290 mW | 297.05 mW on the gated top after its first ECO round (`signoff run --only power -D stage=7_1_final`, runs/jerboa_ilv_power_run66.txt), against 307.03 mW in release 1.0; the top counts each quadrant at 64.3 mW (its cells and the requirements' SRAM figures), the same for the gated quadrant as for release 1.0, so the 10 mW come from the spine; missed by 7.05 mW, and not a signed-off figure | 66 |
| SRAM ports clocked through a gate on their own access | every port at both levels | 38 of 38 in the quadrant and 5 of 5 at the top, at synthesis (`make check-gating`, runs/gating_synth.txt) | 48 |
| flops behind a clock gate | at least 70% of each level | 92.0% of 5,568 in the quadrant, 74.5% of 5,022 at the top, at synthesis | 48 |
| latest `clk` arrival at a register or SRAM clock pin | at most 480 ps at SS, skew within 100 ps | 490.9 ps at SS at the top's tree step, from the trunk's 181.8 ps to the quadrant pins and the routed quadrant's insertion delay of 309.1 ps in its view (run 54), against 715 ps in release 1.0; missed, listed in signoff/pending; flat timing not run | 54 |
| outputs equal to release 1.0.1 | every output at every edge of the bench's runs | equal in all twelve runs (`make check-port-trace` against commit 4c13796, the RTL of release 1.0.1; against release 1.0 before the mends, b089af9) | d16249b (269 s) |

## Status

Five faults of the RTL were mended after release 1.0 (runs/records/mends_1_0_1.rst).
With 16 recursion units a bank named in both slots of a step was not
flagged, `FLAG_COUNT` counted slots, the register port read the asynchronous
assertion of both resets as data in flops of another reset domain, and a main
reset cleared the register request word while the `clk` side could still read
it. The fifth came with the clock gating of main's replay lines and shows only
at 32 recursion units: the quadrant's address lines took the next pass's L.
Release 1.0.1 (doc/release_1.0.1.rst, tag release-1.0.1) is release 1.0
with the mends of the four faults it has, laid out again (runs 67 and 69) on
the line that ends at commit 92aa32d (branch r101, merged into main's history
without its files). Both of its levels are signed off: the release runs of
the sign-off command gave SIGNOFF PASS for the quadrant (31 passed, commit
7740ae4) and the top (32 passed, commit bdfd675), and `make own-checks`
passed on them; the first table gives its figures. Main
carries all five mends in the gated RTL, each with a test that failed before
it: the sign-off bench's collide run (step flags), `make check-replay-32` (a
bench of four quadrants at 32 recursion units) and `make check-register-crossing`
(a bench of the register port that lets one group of flops resolve a reset
edge late and delays each bit of the request word). The sign-off
configurations plant each fault again as a patch of tests/cases. No gated
layout carries the mends, so fault 3's mend has not been laid out. On main's
RTL the faults items were run alone, without a layout (`signoff run --only
faults -j 4`): the quadrant's passed 4 of 4 at commit 72818bb, once the patch
of the replay line's mask had been made again for the gated delay line (the
old one no longer applied), and the top's passed 7 of 8 at commit 72818bb;
its eighth (`lane_pin_moved`) needs the top's routed database, which main
does not build. Interface specification 6.4 lets a register access that
meets a main reset end with its whole reply when that reply was already
crossing back; the sign-off bench's run `test=main_reset` now sweeps the
fall of `rst_n` across every `reg_clk` cycle of a read and accepts that
reply only at the first `reg_clk` edge after the fall, and whole, and the
top's configuration plants two faults of it. On the tree of commit 900a741,
`signoff run --only lock,design,bench,coverage,mutants -j 7` passed the
bench (16 of 16) and coverage, mutants as listed in signoff/pending, and
`--only faults -j 7` passed 9 of 10, `lane_pin_moved` as above
(runs/bench_reply_at_reset.txt).

Main carries the work on release 1.1, the clock gating of every SRAM port
and of most register groups (specification, sections 11.4 and 12.4). Its RTL
passes the sign-off bench and coverage at both levels and the quadrant's
mutant draws; the top's draw over all modules catches 25 of 30 against 26,
which signoff/pending lists with its survivors. Every output of `jerboa_ilv`
equals release 1.0.1's at every clock edge of the twelve bench runs. The gated
quadrant's tree is built on BUFx12f and keeps the double-spacing rule on its
long clock nets only; the top's quadrant pins hang on a trunk drawn from the
floorplan (flow/clock_trunk.tcl, specification, section 11.1). The gated
quadrant has been routed with a clean detailed route and draws 98.3 mW under
the workload, but its ECO round's reroute left setup at -284.5 ps at SS
(run 53). The round now routes the whole block again, with clock delay
cells on the tree's early branches (flow/clock_pad.tcl), less global-route
reserve and repeaters on nets over 60 um: in a scratch build (run 56) that
left setup at -52.6 ps at SS, hold at -9.4 ps at FF and 10 route markers,
with the quadrant's register clock pins within 53.8 ps of each other
(runs/records/clock_gating.rst, sections 11 to 13). The quadrant's ECO now
runs two rounds: run 56's, then one that keeps the first one's global-route
guides and routes only its changed nets globally, and a stage of its own
then routes once more, keeping every wire, where markers are left (runs 62
and 65, sections 14 and 15). Run 65's second round read +4.9 ps of setup on
its estimate and -40.3 ps at SS once extracted (hold met: +5.5 ps at FF);
its worst sign-off path is the first bank-setting gate's enable, driven from
the input `set_bank_active` through hold buffers and an OR tree, and its
marker route stood at 5 markers after 54 of its 64 passes (the 18 before it lay at the edges of the SRAMs of banks 3 and 5). The gated top is routed
clean and, after its first ECO round on views of that quadrant, reads setup
+6.3 ps at SS, hold +1.5 ps at FF and 297.05 mW (run 66). No gated layout is
signed off, `make signoff` on main does not give a signed-off layout, and
the figures of the first table are release 1.0.1's. signoff/pending lists what is open. Release 1.0 is built from commit
21e93f5. The rest of this section describes release 1.0.

`ilv_quadrant` is signed off: run 43 rebuilt it from an empty build folder,
and run 44 passed a whole run of the sign-off command on that layout with
the budget set of constraints/signoff/ (SIGNOFF PASS, 30 passed,
runs/ilv_quadrant_signoff.txt), setup +6.5 ps at SS and hold +6.2 ps at FF.
The quadrant flow is built with the implementation constraints, whose port
budgets that differ are each tighter on the quadrant's side, except the shift
mode's minimum delays, whose hold repair ran on the functional mode's budgets
(plan, section 7).

`jerboa_ilv` is signed off: its sign-off run on run 44's final database gave
SIGNOFF PASS, 31 passed (runs/jerboa_ilv_signoff.txt), with setup +4.8 ps at
SS, hold +3.44 ps at FF, 307.03 mW, a clean route, a gate-level bench of 24
of 24 items, and the static drop within 1.5% on both rails (VDD 1.47%, VSS
1.20%). The top's VDD drop keeps 0.03 points of margin.

The project's own checks ran on run 44 (runs/own_checks.txt) and pass: the
scan shift, the reset simulation, the floorplan, utilization, channel, SLVT
and pin checks, flat timing of both levels with the quadrant port budgets in
both modes, the clock skew across both levels (81.8 ps at SS and 72.5 ps at
FF against 100 ps), the hand-off SDC (within 1 ps of the sign-off runs) and
the drop across both levels. Flat timing of run 43 had met setup and hold
across the boundary but not the budgets: the quadrant side of the pass
controls took up to 26.1 ps more than its 470 ps budget left it, and the
spine outputs `scan_out` and `tag_bank` had no hold budget that both sides
met. Run 44 sets the budgets by bus (430 ps on the pass controls, -6 ps of
hold on the spine outputs) and pads the top's paths from the spine outputs to
the hold budget in a last ECO round (runs/records/closure_pass.rst, section
"Budget set by bus and the top's budget hold round").
Each own check was seen to fail on a bad input (runs/own_checks_bad.txt,
from an earlier build); the budget check of the shift mode, new in run 44,
failed on run 43's top (runs/flat_timing_run43_top.txt). The testbench's reset and register-handshake checks fail on
five deliberate RTL bugs from tests/cases, applied to scratch copies of the
RTL (runs/bench_bad_inputs.txt).

The mutant checks of both levels pass with survivors, argued in
runs/records/mutant_survivors.rst. One of them (`reg_rdata` taking a
response before `reg_ack`) has no test, since the interface specification
defines `reg_rdata` only with `reg_ack`.

The hand-off views are built by `make views` (part of `make`) into
build/views/; the small ones (LEF, Liberty, SDC, budget set, pin orders)
are committed under views/ by `make views-update`. The GDS, SPEF and
netlists are built, not committed: the quadrant's GDS is 75.5 MB, its
netlist 8.0 MB and each SPEF 77.6 MB (run 44); the top's are listed in
the integration notes, section 1.

Release 1.0 is run 45, built from commit 21e93f5 (doc/release.rst):
`make -j2 signoff THREADS=10` on a clean checkout with an empty build folder
gave SIGNOFF PASS on both levels (31 and 32 items passed) and OWN CHECKS
PASS, and `signoff run --release` then passed on both configurations. That
make run stopped with "Error 1" on its last line despite those verdicts, since
the rule read make's own directory message after the own checks' verdict;
commit d60990c fixed the rule, which is no input of any stage, and a second
`make -j2 signoff` at d60990c in the same build folder rebuilt nothing and
ended without an error, with the same verdicts. Section 10 of
the integration notes lists what is open.
