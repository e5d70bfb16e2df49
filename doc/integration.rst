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

1. Hand-off views
=================

Both levels are handed over with the views listed below. ``make handoff``
collects them into ``build/handoff/jerboa_ilv/`` and
``build/handoff/ilv_quadrant/``, with NAME standing for the level.

============  =========================  ==============================================
View          Files                      Source
============  =========================  ==============================================
GDS           ``NAME.gds``               finishing stage of the level; the top's GDS
                                         contains the quadrant's
LEF           ``NAME.lef``               abstract of the routed database
Liberty       ``NAME_CORNER.lib``        timing model of the routed database, written
                                         one corner a session
netlist       ``NAME.v``                 final netlist of the level's sign-off run
SPEF          ``NAME_CORNER.spef``       parasitics extracted by the level's sign-off
                                         run
SDC           ``NAME_func.sdc``,         constraints of both modes, from
              ``NAME_shift.sdc``         ``constraints/``
============  =========================  ==============================================

CORNER is one of the ASAP7 corners: SS (0.63 V, 100 C) for setup, FF (0.77 V,
0 C) for hold and TT (0.7 V, 25 C) for power. The quadrant's port budgets, which
hold in all four placements, are given in section 7 of the Jerboa-ILV
specification and in the quadrant's SDC. For a flat timing run, the top's
netlist is linked with the quadrant's, and each quadrant SPEF is read with its
instance path (for example ``u_quad_nw``).

2. Pins
=======

2.1 Edges
---------

The pins lie on the edges listed below. Lanes 0 to 15 face the decoder cores
north of the cluster and lanes 16 to 31 those south of it.

=====  ==================================================================
Edge   Ports
=====  ==================================================================
north  ``lane_*`` of lanes 0 to 15
south  ``lane_*`` of lanes 16 to 31
west   ``cmd_*``, ``reg_*``, ``scan_*``, ``softbit_in_*``, ``clk``,
       ``rst_n``, ``reg_clk``, ``reg_rst_n``
east   ``softbit_out_*``
=====  ==================================================================

Signals use M1 to M7, and M8 and M9 carry the block's power straps over the
whole die. The exact pin positions are those of the top's LEF.

2.2 Decoder cores
-----------------

Each lane has 34 pins, kept together in one group: ``lane_rd_data`` bits 16l+15
to 16l, ``lane_rd_valid`` bit l, ``lane_wr_data`` bits 16l+15 to 16l and
``lane_wr_valid`` bit l. Each group lies above or below the quadrant that serves
its lane, as listed below, and on both edges the lanes ascend from west to east.

=====  ======  ================
Edge   Lanes   Quadrant
=====  ======  ================
north  0-7     ``u_quad_nw``
north  8-15    ``u_quad_ne``
south  16-23   ``u_quad_sw``
south  24-31   ``u_quad_se``
=====  ======  ================

2.3 HARQ buffer
---------------

The soft-bit bus enters on the west edge (``softbit_in_valid``,
``softbit_in_data[511:0]``) and leaves on the east edge (``softbit_out_valid``,
``softbit_out_data[511:0]``), two ``clk`` cycles later. Both edges hold the bus
in the same bit order at about the height of the spine, so that the bus crosses
the die in straight horizontal wires. The bus has no other path in the block,
and no reset acts on it.

3. Clocks and port budgets
==========================

The block has two clocks in functional mode, listed below.

=============  ==============  ==============================================
Clock          Period          Notes
=============  ==============  ==============================================
``clk``        888 ps          uncertainty 27 ps (setup) and 8 ps (hold)
``reg_clk``    4.0 ns          asynchronous to ``clk``, register port only
=============  ==============  ==============================================

The port budgets of the functional mode are listed below. A delay is the time
that the chip's side of a path may take, counted from the mean arrival of the
clock at the block's port registers. The block's side takes the rest of the
cycle. The minimum delay is 0 on every port.

========================  ===========  =======  ======================  =====
Ports                     Clock        Delay    Driver assumed          Load
========================  ===========  =======  ======================  =====
``lane_*``                ``clk``      355 ps   ``BUFx2_ASAP7_75t_L``   5 fF
``cmd_*``, ``softbit_*``  ``clk``      400 ps   ``BUFx2_ASAP7_75t_L``   10 fF
``reg_*``                 ``reg_clk``  2.0 ns   ``BUFx2_ASAP7_75t_L``   10 fF
every other port          ``clk``      355 ps   ``BUFx2_ASAP7_75t_L``   10 fF
========================  ===========  =======  ======================  =====

In the scan shift mode every clock runs at 10 ns and every port has a delay of
4.0 ns with a load of 10 fF. ``scan_en`` and ``scan_mode`` are held high in that
mode and low in functional mode. The block has 40 scan chains: 0 to 7 in
``u_quad_nw``, 8 to 15 in ``u_quad_ne``, 16 to 23 in ``u_quad_sw``, 24 to 31 in
``u_quad_se`` and 32 to 39 in the top, each from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 31 pass one flop of the top after ``scan_in[k]``
and one before ``scan_out[k]``, so each is two flops longer than its chain in
the quadrant. These two flops do not invert the shifted data.

The block's clock tree runs from the ``clk`` pin on the west edge to every
register of both levels. The Liberty view gives the latency from ``clk`` to the
port registers, against which the chip's tree balances the decoder cores and
the cluster controller.

4. Register port clock
======================

Every ``reg_*`` port is timed against ``reg_clk``, which is asynchronous to
``clk`` and has no phase relation to it. The crossing into the ``clk`` domain
lies inside the block: a four-phase request/acknowledge handshake through
two-stage synchronizers. The chip needs no synchronizer of its own and no timed
path between the two clocks. The master must keep to the handshake of section 5
of the interface specification, and an access takes a few ``reg_clk`` cycles.

Both resets are asserted asynchronously and released inside the block through
a two-stage synchronizer of their own clock. Either reset may be asserted
alone. Section 6.4 of the interface specification gives what each does.

5. Power
========

The block is fed from the chip's bumps over the cluster onto its M9 straps.
Its grid is designed, and its static drop is judged, for VDD and VSS bumps on a
40 um pitch for each rail over the whole die. This bump plan is an assumption
of the block, not a given of the chip. A bump map with a wider pitch, an offset
grid or bumps missing over the block needs a new drop analysis of the top.

The first estimate of the cluster's power is about 248 mW at the typical
corner, or about 354 mA on each rail at 0.7 V, of which about 95% is drawn by
the four quadrants (section 12 of the Jerboa-ILV specification). The drop
budget is 1.0% of the supply inside a quadrant and 1.5% from the bumps to the
quadrants' supply pins.

6. Status of sign-off
=====================

Jerboa-ILV has not been signed off. Both levels have been taken to GDS and
judged in full once (the Jerboa-ILV run table, runs 17 and 25); the
misses of those runs stand in the project's pending list, and the items
below are open.

- The quadrant misses setup by 12.1 ps at SS on three paths from
  ``u_control`` in the spine band to the far banks' recursions, its output
  budget by 7.4 ps on ten ports, its drop budget of 1.0% at the three narrow
  replay and settings SRAMs (1.12%), the clock-pin slew limit of 60 ps at TT
  on 42 pins (79.5 ps) and the data slew limit of 320 ps at SS on seven pins
  (331 ps). A trial second pass (run 20) cleared the drop, the output
  budget and the data slew, and left setup at -6.6 ps and 12 clock pins
  over the slew limit; the hand-off views are not yet from it.
- The top was judged on its routed database before its ECO round. It misses
  setup by 32.8 ps at SS on the main reset's fan-out into the middle
  subnetworks, the output budget of ``scan_out[30]`` by 14.1 ps, the data
  slew limit on 45 pins and the clock-pin slew limit on 8, and its drop
  budget of 1.5% at the switch's line SRAMs (2.22% on VSS).
- The release of ``rst_n`` at the register port's main-reset flag is timed
  from ``reg_clk``. Its crossing from ``clk`` keeps a bound of one period,
  which the ``clk`` tree's latency in the port delay breaks after the tree.
- Flat timing of both levels misses setup by 61.4 ps at SS, and the
  quadrants' port paths exceed their budgets on both sides by up to 67 ps.
  The clock skew over the registers of both levels is 88.4 ps at SS.
- Timing, power and drop figures rest on the SRAMs' typical-only views and
  are estimates.
- The drop at the top rests on the bump assumption of section 5.
- The register crossing relies on the ``clk`` period staying under the
  ``reg_clk`` period.
