# Jerboa-ILV

Jerboa-ILV is the interleaver address and Benes permutation fabric of one decoder cluster in a 5G base-station decoder, built in ASAP7 for a 1.125 GHz clock. It joins 32 message banks to the 32 lanes of the decoder cores and moves one 16-bit word per lane per cycle in each direction, for LTE turbo, 802.16 CTC and channel deinterleave, NR LDPC and polar codes. The design is one hardened quadrant, `ilv_quadrant`, placed four times around a spine that holds the top level `jerboa_ilv`.

![Final top level, run 69](runs/jerboa_ilv_eco.png)

## Targets

This is release 1.0.1 (tag release-1.0.1): release 1.0 with the mends of
four faults of its RTL (doc/release_1.0.1.rst, runs/records/mends_1_0_1.rst).
With 16 recursion units a bank named in both slots of a step was not flagged
and `FLAG_COUNT` counted slots, and the register port read the asynchronous
assertion of both resets as data in flops of another reset domain and let a
main reset clear its request word while the `clk` side could still read it.
The targets of the requirements are listed below against the figures of
runs 67 and 69, built at ten threads in a build folder that started empty.
Run 67 is the quadrant, whose inputs are those of release 1.0 and whose flow
reports equal release 1.0's line by line but for their times. Run 69 is the
top of the mended RTL, with a last stage that moves one cell to clear two
route markers (flow/eco_moves.tcl); it is run 68 built again from its budget
round after `reset_n`'s budget moved to 540 ps, with equal flow reports and
views. The figures are those of the release runs of the sign-off command
(runs/ilv_quadrant_signoff.txt, runs/jerboa_ilv_signoff.txt) and of the
project's own checks on them (runs/own_checks.txt). runs/index.rst names the
commit of each run.

| Target | Value | Measured | Run |
|---|---|---|---|
| main clock `clk` at SS, 0.63 V, 100 C | 888 ps, 27 ps setup and 8 ps hold uncertainty | quadrant setup +6.516 ps with the budget set, hold +6.212 ps (as in release 1.0); top setup +8.989 ps at SS, hold +3.337 ps at FF (release run, both modes, all corners); flat across both levels setup +5.3 ps at SS, hold +5.1 ps at FF (`make check-flat-timing`) | 67, 69 |
| register port clock `reg_clk` | 250 MHz, asynchronous | the top's crossings pass | 69 |
| port delays | lanes 355 ps, command and soft-bit bus 400 ps, register port 2.0 ns | in the SDC as specified | 69 |
| quadrant port budgets | one set for all four placements, met on both sides (requirement 5) | 138 budgets by bus, mode and check (plan, section 7), each inside the range that both sides meet (views/budgets/budgets.toml); the least margin 3.6 ps, on the quadrant's side of `scan_out` hold; flat timing finds no port path over its budget on either side, func and shift | 69 |
| clock skew across both levels | 100 ps | 82.2 ps at SS and 75.8 ps at FF over the 26,605 `clk` registers of both levels (`make check-skew`, runs/own_checks.txt) | 69 |
| SLVT share | at most 28% of cells | 0% (LVT only) | runs/cell_counts.txt |
| static IR drop | 1.0% in the quadrant, 1.5% at the top | quadrant 0.56% (3.94 mV), top 1.4686% on VDD and 1.1953% on VSS (release run); both levels together 2.03% on VDD and 1.66% on VSS (`make check-drop`, runs/own_checks.txt) | 67, 69 |
| quadrant utilization | 53% at the start | 53% at the floorplan (die 142.29 x 123.93 um, 17,634 um2 against the goal of 18,600), 60.6% final | 67 |
| plain channels | at most 12 um | 6.75 um between the quadrants of a row, 6.0 to 6.04 um strips | 69 |
| bank read to lane, lane to bank write | at most 6 cycles each | 6 and 6, asserted in every bench run | sign-off bench, run 69 |
| size | about 155,000 cells and 79 SRAM macros (specification, section 10) | 155,433 cells (4 x 32,590 + 25,073) after synthesis with 16 recursion units, 79 macros | runs/cell_counts.txt |
| half-iteration at K = 6,144, L = 32 | 384 cycles plus a fill of at most 64 | fill 44 (428 cycles start to start, 16 recursion units) | sign-off bench, run 69 |

## Build and test

| Command | What it does |
|---|---|
| `make` | builds both levels and their hand-off views |
| `make model` | runs the Murphi models (outside CI) |
| `make model-check` | checks the reference model over every supported size of every mode |
| `make -j2 signoff` | rebuilds both levels from a clean checkout and runs the sign-off and the own checks; with two jobs the quadrant's sign-off runs beside the top's flow (about 4.7 hours of flow as in run 43, the top's budget round, then about 1.5 hours of sign-off and checks) |
| `make check-register-crossing` | the register port's bench of reset edges within a sampling window (part of `make own-checks`) |
| `bash .ci/run` | the CI run of every landing |

The project needs Yosys, OpenROAD with the ASAP7 platform of its flow scripts, Verilator, Icarus Verilog, KLayout, rumur (the Debian package) and the installed `signoff` command, which is the project's sign-off.

## Documents

- `doc/interface.rst`: ports, command word, registers and timing at the ports
- `doc/plan.rst`: the specification, with pipeline, floorplan, clocks, power and verification
- `doc/integration.rst`: views, pins, budgets and power for the chip integrator
- `doc/design_review.rst`: review findings and the tests that cover them

## Status

Release 1.0.1 carries the mends of the step flag and of the register port's
reset crossings, each with a test that failed before it: the sign-off bench's
collide run (a bank named in both slots of every step, four lanes on one
bank, and flagged passes after idle gaps of 0 to 7 cycles) and
`make check-register-crossing`, a bench of the register port that lets one
group of its flops resolve a reset edge late and delays each bit of the
request word as a real crossing can. The sign-off configurations plant each
fault again as a patch of tests/cases (item `faults`).

Both levels are signed off. The release runs of the sign-off command
(`signoff run --release`) gave SIGNOFF PASS for the quadrant on run 67's
layout at commit 7740ae4 (31 passed; setup +6.516 ps at SS, hold +6.212 ps
at FF, 182.05 mW) and for the top on run 69's layout at commit bdfd675 (32
passed; setup +8.989 ps at SS, hold +3.337 ps at FF, 306.85 mW, static drop
1.4686% on VDD and 1.1953% on VSS). The project's own checks (`make own-checks` after both runs) pass: scan shift, reset simulation, register crossing, flat timing (setup +5.3 ps at SS, hold +5.1 ps at FF across both levels, every port path within its budget on both sides), clock skew (82.2 ps at SS, 75.8 ps at FF), targets, hand-off SDC and drop (runs/own_checks.txt). The release
note (doc/release_1.0.1.rst) lists the runs, the changes to the hand-off
(`reset_n`'s setup budget is 540 ps) and what is open.

The mutant checks of both levels pass with survivors, argued in
runs/records/mutant_survivors.rst. The hand-off views are built by
`make views` (part of `make`) into build/views/; the small ones (LEF,
Liberty, SDC, budget set, pin orders) are committed under views/ by
`make views-update`. The GDS, SPEF and netlists are built, not committed.
Section 10 of the integration notes lists what is open.
