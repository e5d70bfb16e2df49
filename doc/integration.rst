.. ==========================================================================
.. integration.rst : notes for the chip integrator
.. ==========================================================================

==============================
Jerboa-ILV integration notes
==============================

Jerboa-ILV is the interleaver address and permutation fabric of one decoder
cluster, and the baseband chip places it once for each of its four clusters. It
is delivered as the top level ``jerboa_ilv``, which contains four placements of
the hardened quadrant ``ilv_quadrant``. The ports and their behaviour are
specified in the Jerboa-ILV interface specification. The floorplan, clocks and
power grid are specified in the Jerboa-ILV specification.

The figures below come from the runs named beside them in the Jerboa-ILV run
table. Run 43 rebuilt both levels from an empty build folder with ``make``:
its quadrant repeats runs 37 and 42, and its top has three more VSS straps
over each quadrant. Run 44 signed off run 43's quadrant layout again with the
budget set of section 5.2, and added the top's budget hold round (section
5.2) to run 43's top; both levels of run 44 are signed off. The hand-off
views under ``views/``, the budget set and the pin files are those of run 44.
Tables that name an earlier run (the flat clock figures of section 4) were not
measured again on run 44. A figure that names a run is that run's and changes
when the level is built again.

1. Hand-off views
=================

``make views`` builds the views of both levels into ``build/views/NAME/`` from
the final databases, and ``make`` builds them after both levels. The stage
is that of the project's own checks (``TOP_STAGE=6_final`` takes the routed
top before its ECO round). The small views are committed under ``views/``, each
naming its generator in its first line, and the sign-off run of each level
compares them with the ones just built. ``make views-update`` copies the
built ones there.

==============  =========================================  ==============================================
View            Files                                      Source
==============  =========================================  ==============================================
GDS             ``NAME.gds``                               stream of the final database; the top's holds
                                                           the four quadrant layouts
GDS, top alone  ``jerboa_ilv_alone.gds``                   the top's stream with ``ilv_quadrant`` left as
                                                           an empty cell
LEF             ``NAME.lef`` (committed)                   abstract of the final database
Liberty         ``NAME_slow.lib``, ``NAME_typical.lib``,   timing model of the final database with its
                ``NAME_fast.lib`` (committed)              parasitics, one corner a session
netlist         ``NAME.v``                                 final netlist of the level
SPEF            ``NAME_slow.spef``, ``NAME_fast.spef``     parasitics extracted from the final layout
SDC             ``NAME_func.sdc``, ``NAME_shift.sdc``      constraints of each mode, stand-alone
                (committed)
budget set      ``budgets/budgets.toml`` (committed)       section 5.2
pin orders      ``pins/lanes.csv``, ``pins/harq.csv``,     section 3
                ``pins/command.csv`` (committed)
==============  =========================================  ==============================================

The corners are those of ASAP7: SS (0.63 V, 100 C) for setup, FF (0.77 V,
0 C) for hold and TT (0.7 V, 25 C) for power. The kit's extraction rules have
one corner, so the slow and the fast SPEF carry the same extraction, which
each corner's Liberty scales. The Liberty views are written from an SDC
without a driving cell, so that the clock port's arcs carry no assumed driver
and the top's hold is not read better than flat timing gives it.

The hand-off SDC is the project's constraint file of the mode with the
variables that depend on the layout resolved. Each port budget counts from a
named register of the level, the one nearest the mean clock arrival at both
SS and FF, and the file reads no other file. ``make check-handoff-sdc``
loads each level's netlist, SPEF and SDC alone into OpenSTA at SS and FF and
compares the worst setup and hold slack of each mode with the sign-off run's
report. It fails on a difference over 2.0 ps, the room that one reference
register for both corners leaves against the sign-off run's choice for each
corner. In shift mode it holds the clock gates' test enable at 0, as the flat
timing check does, because OpenSTA passes no clock edge through an ASAP7 gate
whose test enable is held at 1.

On the databases of runs 17 and 25 the check agrees within 0.8 ps for the
quadrant and within 1.8 ps for the top's shift mode, whose hold reads lower
than the run's. The top's functional mode reads -229.4 ps of setup at SS
against the run's -32.8 ps, on the release of ``rst_n`` at the register port's
main-reset flag. The constraints have kept that path's crossing bound since
run 25, whose SDC made it false. Generated from the constraints of run 25,
the hand-off SDC agrees within 0.5 ps, so the check passes again after the
top's next sign-off run.

The built files of the final databases of run 44 have the sizes listed
below. The GDS, SPEF and netlists are built, not committed.

=========================  ============  =========================  ============
Quadrant file              Size          Top file                   Size
=========================  ============  =========================  ============
``ilv_quadrant.gds``       75.5 MB       ``jerboa_ilv.gds``         194.0 MB
                                         ``jerboa_ilv_alone.gds``   119.1 MB
``ilv_quadrant.v``         8.0 MB        ``jerboa_ilv.v``           7.1 MB
``ilv_quadrant_*.spef``    77.6 MB each  ``jerboa_ilv_*.spef``      90.3 MB each
``ilv_quadrant.lef``       0.18 MB       ``jerboa_ilv.lef``         0.39 MB
``ilv_quadrant_*.lib``     0.88 MB each  ``jerboa_ilv_*.lib``       1.92 MB each
=========================  ============  =========================  ============

For a flat timing run, the top's netlist is linked with the quadrant's, the
top's SPEF is read first, and the quadrant SPEF is read once for each
placement with its instance path (for example ``u_quad_nw``).

2. Outline, abutment and layers
===============================

The die is 303.372 x 316.170 um. Two quadrants (142.290 x 123.930 um), 6.75
um apart, stand above a horizontal spine of 60.21 um and two, mirrored in y,
below it. The
block's edge is the die edge of its LEF, and every cell row starts one row and
four sites inside it, so a neighbour may abut the block on any edge. The strips
between the die edge and the quadrants (6.0 um west, 6.042 um east, 4.05 um
north and south) hold the port buffers and belong to the block.

The decoder cores abut the north and south edges, where the lane pins stand
on M5. The cluster controller and the register master sit west of the block,
and the HARQ buffer east of it. A neighbour's pin must meet the block's pin at
the same position and on the same layer, or be joined by a straight wire on
that layer.

The layers are used as listed below. Nothing of the chip may route over the
block on M1 to M7. M8 and M9 carry the block's own power grid over the whole
die and join the chip's bumps (section 6).

=======  ===============================  ===============================================
Layer    Over the quadrants               Over the spine and strips
=======  ===============================  ===============================================
M1       the quadrant's cells             the top's cells
M2-M5    the quadrant's signals and grid  the top's signals, clocks from M4 up
M6       the top's spine and soft-bit     the top's signals and clocks
         bus, via-stack pads of the grid
M7       the top's wires, one track a     the top's signals and clocks
         supply pin for the via stacks
M8, M9   power straps of the top          power straps of the top
=======  ===============================  ===============================================

In run 25 the top routed 125,001 um on M6 and 6,857 um on M7, and the quadrant
in run 17 nothing above M5.

3. Pins
=======

The pin orders are generated from the top's final database by
scripts/pin_orders.tcl, with the position of each pin's centre, its layer, its
width along the edge, its depth into the die and its order along the edge
(from the west end on the north and south edges, from the south end on the
west and east edges). Each row also names the clock and the budget of the
chip's side (section 5.1). The tables below summarize the files of run 44's final
database (``make pin-orders``), which equal those of runs 39 to 43. ``make check-pins`` holds the files to the edges of the
requirements and to the database.

3.1 Decoder cores
-----------------

Each lane has 34 pins in one group: ``lane_rd_data`` bits 16l+15 to 16l,
``lane_rd_valid`` bit l, ``lane_wr_data`` bits 16l+15 to 16l and
``lane_wr_valid`` bit l. Lanes 0 to 15 stand on the north edge and lanes 16 to
31 on the south edge, each group above or below the quadrant that serves it
(lanes 0 to 7 ``u_quad_nw``, 8 to 15 ``u_quad_ne``, 16 to 23 ``u_quad_sw``,
24 to 31 ``u_quad_se``), and the lanes ascend from west to east. Every lane pin
is a clk port with a budget of 355 ps on the cores' side (section 5.1). The
lanes lie as listed below (views/pins/lanes.csv gives every pin).

====  =====  ====  ==================  ==========  =====  ==========
Lane  Edge   Pins  x (um)              Order       Layer  Width (um)
====  =====  ====  ==================  ==========  =====  ==========
0     north  34    7.308 to 22.668     1 to 34     M5     0.024
1     north  34    23.148 to 38.796    35 to 68    M5     0.024
2     north  34    38.940 to 54.300    69 to 102   M5     0.024
3     north  34    54.780 to 70.140    103 to 136  M5     0.024
4     north  34    70.620 to 86.316    137 to 170  M5     0.024
5     north  34    86.412 to 101.772   171 to 204  M5     0.024
6     north  34    102.252 to 117.612  205 to 238  M5     0.024
7     north  34    118.044 to 133.836  239 to 272  M5     0.024
8     north  34    156.348 to 171.708  273 to 306  M5     0.024
9     north  34    172.188 to 187.836  307 to 340  M5     0.024
10    north  34    187.980 to 203.340  341 to 374  M5     0.024
11    north  34    203.820 to 219.180  375 to 408  M5     0.024
12    north  34    219.660 to 235.356  409 to 442  M5     0.024
13    north  34    235.452 to 250.812  443 to 476  M5     0.024
14    north  34    251.292 to 266.652  477 to 510  M5     0.024
15    north  34    267.084 to 282.876  511 to 544  M5     0.024
16    south  34    7.308 to 22.668     1 to 34     M5     0.024
17    south  34    23.148 to 38.796    35 to 68    M5     0.024
18    south  34    38.940 to 54.300    69 to 102   M5     0.024
19    south  34    54.780 to 70.140    103 to 136  M5     0.024
20    south  34    70.620 to 86.316    137 to 170  M5     0.024
21    south  34    86.412 to 101.772   171 to 204  M5     0.024
22    south  34    102.252 to 117.612  205 to 238  M5     0.024
23    south  34    118.044 to 133.836  239 to 272  M5     0.024
24    south  34    156.348 to 171.708  273 to 306  M5     0.024
25    south  34    172.188 to 187.836  307 to 340  M5     0.024
26    south  34    187.980 to 203.340  341 to 374  M5     0.024
27    south  34    203.820 to 219.180  375 to 408  M5     0.024
28    south  34    219.660 to 235.356  409 to 442  M5     0.024
29    south  34    235.452 to 250.812  443 to 476  M5     0.024
30    south  34    251.292 to 266.652  477 to 510  M5     0.024
31    south  34    267.084 to 282.876  511 to 544  M5     0.024
====  =====  ====  ==================  ==========  =====  ==========

3.2 HARQ buffer
---------------

The soft-bit bus enters on the west edge (``softbit_in_valid``,
``softbit_in_data[511:0]``) and leaves on the east edge (``softbit_out_valid``,
``softbit_out_data[511:0]``) exactly two ``clk`` cycles later. Both edges hold
the bus on M6 in the same bit order and at the same heights, so that it crosses
the die in straight wires. The bus has no other path in the block, and no
reset acts on it. Its budget is 400 ps on the HARQ side of both edges. The bus
lies as listed below (views/pins/harq.csv gives every pin).

=================  ====  ====  ==================  ==========  =====  =====  =====================
Bus                Edge  Pins  Position (um)       Order       Layer  Clock  Budget max / min (ps)
=================  ====  ====  ==================  ==========  =====  =====  =====================
softbit_out_data   east  512   95.184 to 221.072   1 to 513    M6     clk    400 / 0
softbit_out_valid  east  1     188.304 to 188.304  257 to 257  M6     clk    400 / 0
softbit_in_data    west  512   95.184 to 221.072   1 to 513    M6     clk    400 / 0
softbit_in_valid   west  1     188.304 to 188.304  257 to 257  M6     clk    400 / 0
=================  ====  ====  ==================  ==========  =====  =====  =====================

3.3 Command, register, clock, reset and scan ports
--------------------------------------------------

Every other port stands on the west edge on M4: ``clk`` and ``rst_n`` on the
spine's centre line, the command and scan ports above it and the register
port below it. They lie as listed below (views/pins/command.csv gives every
pin). A scan port is timed against the clock of its chain (section 8).

=========  ====  ====  ==================  ==========  =====  =======  =====================
Bus        Edge  Pins  Position (um)       Order       Layer  Clock    Budget max / min (ps)
=========  ====  ====  ==================  ==========  =====  =======  =====================
clk        west  1     158.076 to 158.076  84 to 84    M4     -        - / -
cmd_data   west  64    158.364 to 167.436  85 to 148   M4     clk      400 / 0
cmd_done   west  1     167.580 to 167.580  149 to 149  M4     clk      400 / 0
cmd_error  west  1     167.724 to 167.724  150 to 150  M4     clk      400 / 0
cmd_ready  west  1     167.868 to 167.868  151 to 151  M4     clk      400 / 0
cmd_valid  west  1     168.012 to 168.012  152 to 152  M4     clk      400 / 0
reg_ack    west  1     157.356 to 157.356  80 to 80    M4     reg_clk  2000 / 0
reg_addr   west  12    155.628 to 157.212  68 to 79    M4     reg_clk  2000 / 0
reg_clk    west  1     157.644 to 157.644  82 to 82    M4     -        - / -
reg_error  west  1     155.484 to 155.484  67 to 67    M4     reg_clk  2000 / 0
reg_rdata  west  32    150.876 to 155.340  35 to 66    M4     reg_clk  2000 / 0
reg_req    west  1     150.732 to 150.732  34 to 34    M4     reg_clk  2000 / 0
reg_rst_n  west  1     157.500 to 157.500  81 to 81    M4     reg_clk  2000 / 0
reg_wdata  west  32    146.124 to 150.588  2 to 33     M4     reg_clk  2000 / 0
reg_write  west  1     145.980 to 145.980  1 to 1      M4     reg_clk  2000 / 0
rst_n      west  1     157.932 to 157.932  83 to 83    M4     reg_clk  355 / 0
scan_en    west  1     168.156 to 168.156  153 to 153  M4     clk      355 / 0
scan_in    west  40    168.300 to 173.916  154 to 193  M4     clk      355 / 0
scan_mode  west  1     174.060 to 174.060  194 to 194  M4     clk      355 / 0
scan_out   west  40    174.204 to 179.820  195 to 234  M4     clk      355 / 0
=========  ====  ====  ==================  ==========  =====  =======  =====================

4. Clocks
=========

The block has two clocks in functional mode, listed below.

=============  ==============  ==============================================
Clock          Period          Notes
=============  ==============  ==============================================
``clk``        888 ps          uncertainty 27 ps (setup) and 8 ps (hold)
``reg_clk``    4.0 ns          asynchronous to ``clk``, register port only
=============  ==============  ==============================================

The ``clk`` tree runs from the pin on the west edge to every register of both
levels, through equal buffer chains to the four quadrant clock pins. The
insertion delay and its spread over the registers are listed below, from the
flat clock-skew check of both levels (27,005 ``clk`` and 84 ``reg_clk``
registers, ``make check-skew`` on runs 17 and 25) and from the sign-off runs'
mean arrivals.

=============================================  ==================  ==================
Figure                                         SS                  FF
=============================================  ==================  ==================
``clk`` insertion delay, all registers         586.7 to 675.1 ps   341.0 to 410.9 ps
``clk`` spread, all registers                  88.4 ps             69.9 ps
``clk`` mean arrival, top registers (run 25)   572.1 ps            335.2 ps
``clk`` mean arrival inside a quadrant from    279.8 ps            167.3 ps
its clock pin (run 17)
``reg_clk`` insertion delay                    82.0 to 88.7 ps     46.7 to 52.4 ps
``reg_clk`` spread                             6.6 ps              5.7 ps
=============================================  ==================  ==================

The chip's tree must deliver ``clk`` to the block's pin so that the block's
registers (600 to 630 ps after the pin at SS on average) line up with those of the decoder
cores and the cluster controller. The Liberty view gives the latency from
``clk`` to the port registers. ``reg_clk`` is asynchronous to ``clk`` and has
no phase relation to it. Every crossing between them lies inside the block: a
four-phase request/acknowledge handshake through two-stage synchronizers. The
chip needs no synchronizer of its own and no timed path between the two
clocks. In scan shift both clocks run at 10 ns.

5. Port budgets
===============

5.1 The chip's side
-------------------

A budget is the time that the chip's side of a path may take, counted from the
mean arrival of the clock at the block's registers. The block's side takes the
rest of the cycle, less the uncertainty. The budgets of the functional mode
are listed below, and every minimum delay is 0.

========================  ===========  =======  ======================  =====
Ports                     Clock        Delay    Driver assumed          Load
========================  ===========  =======  ======================  =====
``lane_*``                ``clk``      355 ps   ``BUFx2_ASAP7_75t_L``   5 fF
``cmd_*``, ``softbit_*``  ``clk``      400 ps   ``BUFx2_ASAP7_75t_L``   10 fF
``reg_*``                 ``reg_clk``  2.0 ns   ``BUFx2_ASAP7_75t_L``   10 fF
other ``clk`` ports       ``clk``      355 ps   ``BUFx2_ASAP7_75t_L``   10 fF
========================  ===========  =======  ======================  =====

In the scan shift mode every port has a delay of 4.0 ns against the clock of
its chain, with a load of 10 fF.

5.2 Quadrant budget set
-----------------------

The quadrant is timed alone with one set of port delays for all four
placements: the budget set of its sign-off constraints,
constraints/signoff/ilv_quadrant_func.sdc and ilv_quadrant_shift.sdc, whose
stand-alone form is the hand-off SDC. A budget is a port delay, counted from
the mean ``clk`` arrival at that quadrant's registers, each register taken
midway between its early and late arrival. An input budget is the latest
arrival that the quadrant accepts and the earliest that it holds against; an
output budget is the part of the cycle left to the top after the quadrant's
output, less the 27 ps of setup uncertainty, and for hold the quadrant holds
its output until its mean arrival plus the 8 ps of hold uncertainty less the
minimum delay. The set is that of section 7 of the Jerboa-ILV specification.

``make budget-set`` (part of ``make views``) checks the set against the flat
timing of both levels on the hand-off netlists and parasitics
(scripts/budget_set.tcl, setup at SS and hold at FF, in both modes). For every
boundary bit of every placement it takes the range of budgets that both sides
meet, so that the top's part and the quadrant's part of each path fit the
period less the uncertainty; a bus's range is the intersection over its bits
and the four placements. views/budgets/budgets.toml lists each bus's budget
with its range and the mean arrivals that it assumes, and
views/budgets/budgets_ports.csv the same rows with both margins. The project's
flat timing check (``make check-flat-timing``) fails on any port path of any
copy over its budget on either side.

The mean arrivals of run 44 (``make views`` on its final databases) are
listed below.

==================================  ========  ========
Mean ``clk`` arrival                SS        FF
==================================  ========  ========
registers of each quadrant          573.5 to  340.0 to
                                    587.4 ps  352.8 ps
registers of the top                558.7 ps  327.2 ps
==================================  ========  ========

The set of run 44 is listed below as scripts/budget_set.py writes it
(build/views/budgets/table.rst), each budget with the quadrant's and the
top's margin in ps (quadrant/top). All 138 budgets lie inside their ranges;
the least margin is 3.8 ps, on the quadrant's side of ``scan_out`` hold.
``reset_n`` is held constant in the shift mode.

===============  ====  ===================  ==================  ======================  =================
Bus              Dir.  func setup (ps)      func hold (ps)      shift setup (ps)        shift hold (ps)
===============  ====  ===================  ==================  ======================  =================
lane_wr_data     inp   500 (+87.9/+71.5)    -30 (+5.5/+9.9)     4300 (+5399.9/+226.1)   -30 (+5.5/+10.5)
lane_wr_valid    inp   500 (+121.6/+71.5)   -30 (+10.7/+9.7)    4300 (+5433.6/+226.1)   -30 (+10.7/+10.3)
pass_base        inp   470 (+98.4/+98.5)    -30 (+34.9/+52.1)   4300 (+5380.4/+3928.5)  -30 (+34.9/+52.1)
pass_dil_s       inp   470 (+36.6/+74.9)    -30 (+46.0/+69.6)   4300 (+5318.5/+3904.9)  -30 (+46.0/+69.6)
pass_kind        inp   470 (+94.5/+156.7)   -30 (+34.2/+54.8)   4300 (+5376.5/+3986.7)  -30 (+34.2/+54.8)
pass_lanes       inp   470 (+53.1/+135.0)   -30 (+45.6/+54.3)   4300 (+5335.1/+3965.0)  -30 (+45.6/+54.3)
pass_latency     inp   470 (+123.3/+91.7)   -30 (+34.5/+54.7)   4300 (+5405.3/+3921.7)  -30 (+34.5/+54.7)
pass_mode        inp   430 (+24.8/+83.6)    -30 (+24.5/+53.7)   4300 (+5266.8/+3953.6)  -30 (+24.5/+53.7)
pass_order       inp   430 (+50.9/+107.8)   -30 (+41.6/+50.1)   4300 (+5292.9/+3977.8)  -30 (+41.6/+50.1)
pass_rec_lane    inp   470 (+108.0/+106.1)  -30 (+45.0/+56.1)   4300 (+5390.0/+3936.1)  -30 (+45.0/+56.1)
pass_rec_period  inp   470 (+92.3/+64.8)    -30 (+38.6/+50.1)   4300 (+5374.3/+3894.8)  -30 (+38.6/+50.1)
pass_rec_start   inp   470 (+117.4/+50.7)   -30 (+32.8/+52.9)   4300 (+5399.4/+3880.7)  -30 (+32.8/+52.9)
pass_rec_step    inp   470 (+106.7/+72.8)   -30 (+36.0/+55.4)   4300 (+5388.7/+3902.8)  -30 (+36.0/+55.4)
pass_rec_step2   inp   470 (+110.0/+38.9)   -30 (+32.9/+56.0)   4300 (+5392.0/+3868.8)  -30 (+32.9/+56.0)
pass_start       inp   430 (+47.2/+106.0)   -30 (+24.2/+60.8)   4300 (+5289.2/+3976.0)  -30 (+24.2/+60.8)
pass_window      inp   430 (+13.8/+14.5)    -30 (+34.6/+62.7)   4300 (+5255.8/+3884.5)  -30 (+34.6/+62.7)
rd_from_top      inp   470 (+75.1/+209.3)   -30 (+7.6/+26.1)    4300 (+5357.1/+4039.3)  -30 (+7.6/+26.1)
reset_n          inp   556 (+4.2/+4.7)      -30 (+14.1/+116.2)  -                       -
scan_in          inp   470 (+99.0/+163.7)   -30 (+21.7/+27.5)   4300 (+5381.0/+3993.7)  -30 (+21.7/+27.5)
set_bank         inp   470 (+89.5/+221.9)   -30 (+18.5/+29.9)   4300 (+5371.5/+4051.9)  -30 (+18.5/+29.9)
set_bank_active  inp   470 (+112.7/+240.6)  -30 (+15.2/+26.6)   4300 (+5394.7/+4070.6)  -30 (+15.2/+26.6)
set_flag         inp   470 (+83.4/+136.6)   -30 (+38.2/+75.5)   4300 (+5365.4/+3966.7)  -30 (+38.2/+75.5)
set_lane         inp   470 (+90.5/+227.8)   -30 (+16.5/+31.4)   4300 (+5372.5/+4057.8)  -30 (+16.5/+31.4)
step_entry       inp   430 (+26.0/+144.5)   -30 (+74.7/+51.2)   4300 (+5268.0/+4014.5)  -30 (+74.7/+51.2)
step_entry_data  inp   470 (+29.1/+10.1)    -30 (+59.5/+59.1)   4300 (+5311.1/+3840.2)  -30 (+59.5/+59.1)
step_issue       inp   430 (+55.2/+74.4)    -30 (+64.9/+82.0)   4300 (+5297.2/+3944.4)  -30 (+64.9/+82.0)
wr_from_top      inp   470 (+74.0/+217.3)   -30 (+9.5/+28.0)    4300 (+5356.0/+4047.3)  -30 (+9.5/+28.0)
lane_rd_data     out   420 (+231.9/+41.0)   10 (+18.2/+23.3)    4300 (+5463.9/+262.6)   10 (+18.2/+27.9)
lane_rd_valid    out   420 (+251.5/+45.1)   10 (+25.6/+23.3)    4300 (+5483.5/+266.6)   10 (+25.6/+28.0)
rd_to_top        out   580 (+29.5/+26.6)    -6 (+7.5/+35.2)     4300 (+5421.5/+3746.7)  -6 (+7.5/+35.2)
row_collision    out   580 (+14.0/+327.9)   -6 (+9.4/+7.7)      4300 (+5406.0/+4047.9)  -6 (+9.4/+7.7)
scan_out         out   580 (+61.3/+444.5)   -6 (+3.8/+6.8)      4300 (+5453.3/+4164.5)  -6 (+3.8/+6.8)
tag_bank         out   580 (+39.2/+391.9)   -6 (+10.6/+5.3)     4300 (+5431.2/+4111.9)  -6 (+10.6/+5.3)
tag_valid        out   580 (+45.9/+416.9)   -6 (+7.4/+6.7)      4300 (+5437.9/+4136.9)  -6 (+7.4/+6.7)
wr_to_top        out   580 (+41.4/+62.7)    -6 (+7.1/+36.6)     4300 (+5433.4/+3782.7)  -6 (+7.1/+36.6)
===============  ====  ===================  ==================  ======================  =================

The top meets its side of the spine outputs' hold budget through its last ECO
round (flow/eco_budget_hold.tcl), which pads the paths from those outputs to
the budget, since the top's own repair sees only the quadrant's timing model.
A top that is built again on a changed quadrant needs that round, or its own
way of meeting the budget, to keep the set.

6. Power
========

The block is fed from the chip's bumps over the cluster onto its M9 straps.
Its grid is designed, and its static drop is judged, for 64 VDD and 49 VSS
bumps on a 40 um pitch for each rail over the whole die (the feed points of
signoff/jerboa_ilv_bumps.toml). This bump plan is an assumption of the block,
not a given of the chip. A bump map with a wider pitch, an offset grid or bumps
missing over the block needs a new drop analysis of the top. The block has one
supply pair, ``VDD`` and ``VSS``, whose pins are the M9 straps of its LEF over
the whole die. Inside, the quadrants take their supply at their M5 pins.

The currents and drops of the sign-off runs are listed below, at TT and 0.7 V
in the testbench's workload. They rest on the SRAMs' typical-only views, so
they are estimates. In the top's analysis each quadrant draws its own run's
power with its SRAMs at the requirements' figures: 64.3 mW, of which 21.3 mW
in its cells and 43.0 mW in its SRAMs, at its M5 supply pins.

===================================  ==================  ======================
Figure                               Quadrant (run 44)   Top (run 44)        
===================================  ==================  ======================
power, each level's own run          182.0 mW            307.0 mW, four
                                                         quadrants included
power drawn for a quadrant at the    64.3 mW             4 x 64.3 mW
top
static drop, VDD                     0.56% (worst rail)  1.47% (10.3 mV)
static drop, VSS                     0.46%               1.20% (8.37 mV)
===================================  ==================  ======================

The drops of the two levels add, and the requirements allow 2.5% per rail
for both together, of which the specification gives the quadrant 1.0% and
the top 1.5%. The sums are 2.03% on VDD and 1.66% on VSS (``make
check-drop`` on the sign-off runs of run 44, runs/drop_sum.txt). Over each
quadrant, the top's M8 carries three more VSS straps near the midline of the
quadrant's supply pins (Jerboa-ILV specification, section 8.4); they take
twelve more M6 tracks near each quadrant's middle.

7. Resets
=========

Both resets are asserted asynchronously and released inside the block through
a two-stage synchronizer of their own clock. Either may be asserted alone, with
the effects listed below (interface specification, section 6.4).

=============  ==========================================================================
Reset alone    Effect
=============  ==========================================================================
``rst_n``      ``cmd_ready``, ``cmd_done`` and ``cmd_error`` are low and lane writes are
               ignored; ``lane_rd_valid`` falls at the first ``clk`` edge and stays low.
               The main domain leaves reset at the second ``clk`` edge after ``rst_n``
               rises, and a command held from the first cycle after that is accepted at
               the fourth edge. A register access that meets the reset ends with
               ``reg_ack`` and ``reg_error``, or with its whole reply when that reply
               was already crossing back (interface specification, section 6.4); a
               table write that meets it must be written again.
``reg_rst_n``  ``reg_ack`` and ``reg_error`` are low and no request is taken. The register
               side leaves reset at the second ``reg_clk`` edge after ``reg_rst_n``
               rises, and a request held from the first cycle after that is taken. The
               main domain runs on.
=============  ==========================================================================

The soft-bit bus has no reset, and neither reset acts on it.

8. Scan
=======

The block has 40 scan chains from ``scan_in[k]`` to ``scan_out[k]``, shifted
with ``scan_en`` and ``scan_mode`` high at 10 ns. ``scan_mode`` bypasses both
reset synchronizers, so the tester drives the resets directly, and must hold
them inactive while the chains shift. The chains are listed below, from the
stitching of the placed databases (runs 31 and 39).

==========  ===================  ===========  ==========  ===============
Chains      Where                Clock        Flops each  Shift at 10 ns
==========  ===================  ===========  ==========  ===============
0 to 7      ``u_quad_nw``        ``clk``      681 or 682  6.82 us a load
8 to 15     ``u_quad_ne``        ``clk``      681 or 682  6.82 us a load
16 to 23    ``u_quad_sw``        ``clk``      681 or 682  6.82 us a load
24 to 31    ``u_quad_se``        ``clk``      681 or 682  6.82 us a load
32 to 38    top                  ``clk``      682 or 683  6.83 us a load
39          top, register port   ``reg_clk``  80          0.80 us a load
==========  ===================  ===========  ==========  ===============

Chain 0 of each quadrant has 679 flops inside the quadrant and the others
680. At the top, chains 0 to 31 also pass one flop after ``scan_in[k]`` and
one before ``scan_out[k]``, beside the ports, which invert nothing; the
table counts them. The longest chain sets a load of 683 shift cycles. ``make check-scan`` shifts every chain alone in
the quadrant and all 40 through the top.

9. Four clusters on the chip
============================

The chip carries four clusters, so it places ``jerboa_ilv`` four times, each
with its own 32 decoder cores, HARQ buffer port, cluster controller and
register master. The instances share nothing: each has its own ``clk``,
``reg_clk``, resets, scan ports and bumps, and the same views serve all four.
The four draw four times the block's current
of section 6; the first pass's estimate was 3.16 W at TT (runs 17 and 25).

10. Open items
==============

Both levels are signed off on run 44: the quadrant's and the top's sign-off
runs gave SIGNOFF PASS (runs/ilv_quadrant_signoff.txt,
runs/jerboa_ilv_signoff.txt), and the project's own checks pass on them,
flat timing and the budget set included (runs/own_checks.txt). Release 1.0
is run 45, which rebuilt both levels from a clean checkout of commit 21e93f5
with the same figures and passed ``signoff run --release`` on both
(the Jerboa-ILV release note). Release 1.0.1 (tag release-1.0.1, the
Jerboa-ILV release 1.0.1 note) is release 1.0 with the mends of four faults
of its RTL, laid out again in runs 67 and 69; its release runs gave SIGNOFF
PASS on both levels and the project's own checks pass on them
(runs/release_1.0.1_own_checks.txt). The pending list of release 1.0 was
empty; main's (signoff/pending) lists the open items of release 1.1's RTL.
The items below are open for the released layouts.

=================================================  ===================================  ========
Item                                               Figure                               Run
=================================================  ===================================  ========
top VDD drop                                       1.47% against 1.5%, 0.03 points      44, 45,
                                                   of margin (1.4686% in run 69)        69
budget hold round pads other paths                 282 of its 475 hold buffers sit on   45
                                                   scan-in paths that no quadrant
                                                   output reaches (runs/records/
                                                   budget_hold_cost.rst)
=================================================  ===================================  ========

Release 1.1 adds clock gates to every SRAM port and to most register groups
(Jerboa-ILV specification, sections 11.4 and 12.4). Its RTL is on main, with
the same function at the ports (``make check-port-trace``). The gated
quadrant has been routed (run 53) and draws 98.3 mW under the workload, but
misses setup after its ECO round, so it is not signed off
(runs/records/clock_gating.rst). In the gated design the top clocks the four
quadrant pins through a trunk drawn from the floorplan at about 182 ps at
SS, against 380 ps in release 1.0, and a quadrant's routed view gives an
insertion delay of 196.3 to 309.1 ps, its minimum being that of its clock
gates' clock pins (run 54). The top's power, the skew across both levels and
the budget set of the new boundary are open. Until a gated layout is signed
off, the views of this document and of views/ are those of release 1.0;
release 1.0.1's are committed on its tag.

The timing, power and drop figures rest on the SRAMs' typical-only views and
are estimates. The drop at the top rests on the bump plan of section 6.
