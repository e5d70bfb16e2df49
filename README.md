# Jerboa-ILV

Jerboa-ILV is the interleaver address and Benes permutation fabric of one decoder cluster in a 5G base-station decoder, built in ASAP7 for a 1.125 GHz clock. It joins 32 message banks to the 32 lanes of the decoder cores and moves one 16-bit word per lane per cycle in each direction, for LTE turbo, 802.16 CTC and channel deinterleave, NR LDPC and polar codes. The design is one hardened quadrant, `ilv_quadrant`, placed four times around a spine that holds the top level `jerboa_ilv`.

![Routed top level, run 39](runs/jerboa_ilv_route.png)

## Targets

The targets of the requirements are listed below against the figures of
the second full pass. The quadrant's figures are those of run 37, built by
`make quadrant` at commit 174eb66 with the ECO round of commit 74a530c, and
judged by a whole run of the sign-off command; the top's are those of run
39 on the views of run 37 (runs/index.rst names the commit and thread count
of each; the records are in runs/records/closure_pass.rst). The sign-off
command's verdicts are in runs/ilv_quadrant_signoff.txt and
runs/jerboa_ilv_signoff.txt, and every miss stands in signoff/pending.

| Target | Value | Measured | Run |
|---|---|---|---|
| main clock `clk` at SS, 0.63 V, 100 C | 888 ps, 27 ps setup and 8 ps hold uncertainty | quadrant setup +0.49 ps, hold +6.2 ps (sign-off run, both modes, all corners); top setup -21.5 ps at SS on two endpoints of the switch, hold +2.4 ps at FF, on its routed database before the ECO round (the ECO round read +5.1 ps after its repair; its final database was not judged) | 37, 39 |
| register port clock `reg_clk` | 250 MHz, asynchronous | the top's crossings pass (10 of 10) | 39 |
| port delays | lanes 355 ps, command and soft-bit bus 400 ps, register port 2.0 ns | in the SDC as specified; the quadrant's port budgets (plan, section 7) pass its sign-off run | 37 |
| clock skew across both levels | 100 ps | quadrant 55.9 ps, port registers within 36.9 ps of the mean arrival; across both levels not measured this pass (the flat check needs the top's final database) | 37, 39 |
| SLVT share | at most 28% of cells | 0% (LVT only) | runs/cell_counts.txt |
| static IR drop | 1.0% in the quadrant, 1.5% at the top | quadrant 0.56% (3.94 mV); top VDD within 1.5%, VSS 1.70% (fails), at the switch's line SRAMs; both levels 2.27% on VSS against 2.5% | 37, 39 |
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

`ilv_quadrant` is signed off: run 37 passed a whole run of the sign-off
command (SIGNOFF PASS, runs/ilv_quadrant_signoff.txt) at commit 1b011c4,
with setup +0.49 ps at SS and hold +6.2 ps at FF. It was built by `make
quadrant` at ten threads: the stages through detailed routing are those of
run 31 (commit 174eb66), and the ECO round is that of commit 74a530c, which
gives the main reset's worst loads branches of their own from the port's
buffer (runs/records/closure_pass.rst). The RTL is that of commit 6b52b80,
changed after freeze (commits c5b33e6 and 6b52b80) for the review of the
first full pass.

`jerboa_ilv` is not signed off. Run 39 built it with `make top` at
fourteen threads on the views of run 37, and its routed database
(`6_final`) was judged by a whole sign-off run while its ECO round, the
hand-off stage, was still running (runs/jerboa_ilv_signoff.txt). It fails
setup by 21.5 ps at SS on two endpoints of the switch, data slew on nine
pins of the command unit (350 ps against 320 ps), the drop on VSS (1.70%
against 1.5%), every gate-level bench run, on a pass-term check of the
quadrant's RTL that does not wait for a reset, and the committed views,
which are still those of runs 17 and 25. Each stands in signoff/pending
with its cause.
Its other checks passed or were not applicable in that run, among them
bench, coverage, mutants, equivalence, crossings, constraints, clocks, DRC,
LVS and levels (the top stands on the GDS of the signed-off quadrant); the project's own scan, floorplan and pin checks pass on it.

The project's own checks of scan, reset, flat timing, skew, the floorplan
targets and the drop across both levels (`make own-checks`) were run in
part on runs 37 and 39: the scan shift and the floorplan, utilization,
channel, SLVT and pin checks pass; the reset simulation passes on the RTL
and fails on the gate-level netlists, where `scan_out` shows 16 unknown
values during the pass since the RTL change took the reset off data
registers; flat timing, skew, the hand-off SDC and the drop sum were not
run, since they read the top's final sign-off run.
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
netlist 8.0 MB and each SPEF 77.6 MB (run 37); the top's are listed in
the integration notes, section 1.

Release 1.0 has not been made: it needs both levels signed off and
signoff/pending empty. Section 6 of the integration notes lists what is
open.
