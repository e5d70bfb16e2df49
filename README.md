# Jerboa-ILV

Jerboa-ILV is the interleaver address and Benes permutation fabric of one decoder cluster in a 5G base-station decoder, built in ASAP7 for a 1.125 GHz clock. It joins 32 message banks to the 32 lanes of the decoder cores and moves one 16-bit word per lane per cycle in each direction, for LTE turbo, 802.16 CTC and channel deinterleave, NR LDPC and polar codes. The design is one hardened quadrant, `ilv_quadrant`, placed four times around a spine that holds the top level `jerboa_ilv`.

![Routed top level, run 40](runs/jerboa_ilv_route.png)

## Targets

The targets of the requirements are listed below against the figures of
run 43, which rebuilt both levels with `make` at ten threads from an empty
build folder, the top with the grid of commit 8d98938 (three more VSS straps
over each quadrant), and repeated the quadrant of runs 37 and 42. The
figures are those of the sign-off runs of run 43
(runs/ilv_quadrant_signoff.txt, runs/jerboa_ilv_signoff.txt);
runs/index.rst names the commit and thread count of each run, and the records
are in runs/records/closure_pass.rst. Every miss stands in signoff/pending.

| Target | Value | Measured | Run |
|---|---|---|---|
| main clock `clk` at SS, 0.63 V, 100 C | 888 ps, 27 ps setup and 8 ps hold uncertainty | quadrant setup +0.49 ps, hold +6.2 ps; top setup +4.5 ps at SS, hold +3.22 ps at FF (sign-off runs, both modes, all corners) | 43 |
| register port clock `reg_clk` | 250 MHz, asynchronous | the top's crossings pass | 43 |
| port delays | lanes 355 ps, command and soft-bit bus 400 ps, register port 2.0 ns | in the SDC as specified; the quadrant's port budgets (plan, section 7) pass its sign-off run | 37 |
| clock skew across both levels | 100 ps | 81.3 ps at SS and 72.1 ps at FF over the 26,602 `clk` registers of both levels (`make check-skew`, runs/own_checks.txt) | 43 |
| SLVT share | at most 28% of cells | 0% (LVT only) | runs/cell_counts.txt |
| static IR drop | 1.0% in the quadrant, 1.5% at the top | quadrant 0.56% (3.94 mV); top VDD 1.47% (10.3 mV), VSS 1.20% (8.37 mV), each at the middle of a quadrant's supply pins; both levels 2.03% on VDD and 1.66% on VSS against 2.5% (`make check-drop`, runs/drop_sum.txt) | 43 |
| quadrant utilization | 53% at the start | 53% at the floorplan (die 142.29 x 123.93 um, 17,634 um2 against the goal of 18,600), 60.6% final | 31, 37 |
| plain channels | at most 12 um | 6.75 um between the quadrants of a row, 6.0 to 6.04 um strips | 39 |
| bank read to lane, lane to bank write | at most 6 cycles each | 6 and 6, asserted in every bench run | sign-off bench, run 37 |
| size | about 155,000 cells and 79 SRAM macros (specification, section 10) | 155,353 cells (4 x 32,590 + 24,993) after synthesis with 16 recursion units, 79 macros | runs/cell_counts.txt |
| half-iteration at K = 6,144, L = 32 | 384 cycles plus a fill of at most 64 | fill 44 (428 cycles start to start, 16 recursion units) | sign-off bench, run 37 |

## Build and test

| Command | What it does |
|---|---|
| `make` | builds both levels and their hand-off views |
| `make model` | runs the Murphi models (outside CI) |
| `make model-check` | checks the reference model over every supported size of every mode |
| `make signoff` | rebuilds both levels from a clean checkout and runs the sign-off (hours) |
| `bash .ci/run` | the CI run of every landing |

The project needs Yosys, OpenROAD with the ASAP7 platform of its flow scripts, Verilator, Icarus Verilog, KLayout, rumur (the Debian package) and the installed `signoff` command, which is the project's sign-off.

## Documents

- `doc/interface.rst`: ports, command word, registers and timing at the ports
- `doc/plan.rst`: the specification, with pipeline, floorplan, clocks, power and verification
- `doc/integration.rst`: views, pins, budgets and power for the chip integrator
- `doc/design_review.rst`: review findings and the tests that cover them

## Status

`ilv_quadrant` is signed off: run 43 rebuilt it from an empty build folder
and passed a whole run of the sign-off command (SIGNOFF PASS, 30 passed,
runs/ilv_quadrant_signoff.txt) with setup +0.49 ps at SS and hold +6.2 ps at
FF, the figures of runs 37 and 42.

`jerboa_ilv` is signed off: its sign-off run on run 43's final database gave
SIGNOFF PASS, 31 passed (runs/jerboa_ilv_signoff.txt), with setup +4.5 ps at
SS, hold +3.22 ps at FF, 306.93 mW, a clean route, a gate-level bench of 24
of 24 items, and the static drop within 1.5% on both rails (VDD 1.47%, VSS
1.20%). The VSS drop, 1.62% in run 42, was closed by three more VSS straps
over the middle of each quadrant (commit 8d98938, runs/records/closure_pass.rst).
The top's VDD drop, 1.47%, keeps 0.03 points of margin.

The project's own checks ran on run 43 (runs/own_checks.txt): the scan
shift, the reset simulation, the floorplan, utilization, channel, SLVT and
pin checks, the clock skew across both levels (81.3 ps at SS and 72.1 ps at
FF against 100 ps), the hand-off SDC (within 1 ps of the sign-off runs) and
the drop across both levels pass. Flat timing of both levels together meets
setup and hold (func at SS: +4.5 ps setup, +19.5 ps hold), but fails on the
quadrant-side setup budgets: the paths inside three quadrant copies from
`pass_window[2]` and `step_entry` take up to 26.1 ps more than the budget
allows, counted from each copy's mean clock arrival, and on the hold budgets
of `scan_out` and `tag_bank` in func at FF on both sides (down to -5.2 ps).
With the budget set's three misfit groups this stays open in
signoff/pending.
Each was seen to fail on a bad input (runs/own_checks_bad.txt, from an
earlier build). The testbench's reset and register-handshake checks fail on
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
netlist 8.0 MB and each SPEF 77.6 MB (run 42); the top's are listed in
the integration notes, section 1.

Release 1.0 has not been made: it needs both levels signed off and
signoff/pending empty. Section 10 of the integration notes and
signoff/pending list what is open.
