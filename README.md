# Jerboa-ILV

Jerboa-ILV is the interleaver address and Benes permutation fabric of one decoder cluster in a 5G base-station decoder, built in ASAP7 for a 1.125 GHz clock. It joins 32 message banks to the 32 lanes of the decoder cores and moves one 16-bit word per lane per cycle in each direction, for LTE turbo, 802.16 CTC and channel deinterleave, NR LDPC and polar codes. The design is one hardened quadrant, `ilv_quadrant`, placed four times around a spine that holds the top level `jerboa_ilv`.

![Routed top level, run 24](runs/jerboa_ilv_route.png)

## Targets

The targets of the requirements are listed below against the figures of the
first full sign-off runs. The quadrant's figures are those of run 17 and the
top's those of run 25 (runs/index.rst names the commit of each; the
records are in runs/records/signoff_first_pass.rst). Neither level is signed
off: the sign-off command's verdicts are in runs/ilv_quadrant_signoff.txt and
runs/jerboa_ilv_signoff.txt, and every miss stands in signoff/pending.

| Target | Value | Measured | Run |
|---|---|---|---|
| main clock `clk` at SS, 0.63 V, 100 C | 888 ps, 27 ps setup and 8 ps hold uncertainty | quadrant setup -12.1 ps, hold +10.3 ps; top setup -32.8 ps, hold +5.3 ps (routed, before its ECO round); flat setup -61.4 ps at SS, hold +5.6 ps at FF | 17, 25 |
| register port clock `reg_clk` | 250 MHz, asynchronous | crossings bounded by one `clk` period; skew 6.6 ps over its 84 registers; the main-reset flag's crossing from `clk` misses its bound after the tree | 25 |
| port delays | lanes 355 ps, command and soft-bit bus 400 ps, register port 2.0 ns | in the SDC as specified; quadrant output budget missed by 7.4 ps on 10 ports | 17 |
| clock skew across both levels | 100 ps | 88.4 ps at SS over 27,005 `clk` registers of both levels, flat with extracted parasitics | 25 |
| SLVT share | at most 28% of cells | 0% (LVT only) | 17, 25 |
| static IR drop | 1.0% in the quadrant, 1.5% at the top | quadrant 1.12% (fails); top 1.94% on VDD and 2.22% on VSS (fails), at the switch's line SRAMs | 17, 25 |
| quadrant utilization | 53% at the start | 48.8% at the floorplan (fails: set lower for routability, specification section 8.5), 54.9% final | 17 |
| plain channels | at most 12 um | 4.04 to 6.05 um | 25 |
| bank read to lane, lane to bank write | at most 6 cycles each | 6 and 6, asserted in every bench run | sign-off bench, run 17 |
| size | about 155,000 cells and 79 SRAM macros (specification, section 10) | 155,353 cells (4 x 32,590 + 24,993) after synthesis with 16 recursion units, 79 macros | runs/cell_counts.txt, commit 6b52b80 |
| half-iteration at K = 6,144, L = 32 | 384 cycles plus a fill of at most 64 | fill 44 (428 cycles start to start, 16 recursion units) | sign-off bench at commit 6b52b80 |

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

Jerboa-ILV is not signed off. The RTL is frozen at commit 65b92ef
(specification, section 14). Both levels are built by `make` from the
frozen RTL to routed databases and GDS, and each has had one full run of the
sign-off command (runs 17 and 25); their misses stand in
signoff/pending. The project's own checks of scan, reset, flat timing, skew
and the floorplan targets ran on the quadrant's final database and the top's
routed one (runs/own_checks.txt), and each was seen to fail on a bad input
(runs/own_checks_bad.txt). The testbench's reset and register-handshake
checks were seen to fail on five deliberate RTL bugs from tests/cases,
applied to scratch copies of the RTL (runs/bench_bad_inputs.txt).

The quadrant misses setup by 12.1 ps at SS, its output budget by 7.4 ps, its
drop budget (1.12% against 1.0%) and the clock-pin and data slew limits. A
trial second pass of the quadrant (run 20) cleared the drop, the output
budget and the data slew with a finer strap pitch, the SDC read over the
extracted parasitics and slew margins. Its flow is the one that `make`
now runs, but the top was not rebuilt on it, so the hand-off databases of
runs 17 and 25 are from the flow before it.

The top routes with no overflow and no route marker on a spine of 60.2 um,
and its clock tree holds the skew of both levels to 88.4 ps. It was judged
on its routed database before its ECO round, which was stopped for time. It
misses setup by 32.8 ps on the main reset's fan-out into the middle
subnetworks, data and clock-pin slew, its drop budget at the switch's line
SRAMs (2.22% against 1.5%) and the levels check, which needs a passing
quadrant. The main-reset flag's crossing from `clk` had no bound in that
run; it keeps one now, which the clk tree's latency breaks. Flat timing
across both levels misses setup by 61.4 ps at SS on scan-input paths into
the quadrants, and the quadrants' port paths exceed their budgets on both
sides.

The mutant checks of both levels pass with survivors. One test added after
the runs kills two of them; thirteen others were argued from the RTL to
change nothing that the ports show, and one (`reg_rdata` taking a response
before `reg_ack`) has no test, since the interface specification defines
`reg_rdata` only with `reg_ack` (runs/records/signoff_first_pass.rst). The
bench now checks `reg_rdata` at both edges of the `reg_ack` cycle, but that
mutant changes the port only outside the cycle, and the reset and register
runs pass on it in simulation, so it still survives.

Section 6 of the integration notes lists what is open.
