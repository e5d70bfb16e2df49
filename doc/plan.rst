.. ==========================================================================
.. plan.rst : Jerboa-ILV specification and implementation plan
.. ==========================================================================

==============================
Jerboa-ILV specification
==============================

1. Design
=========

Jerboa-ILV is the interleaver address and permutation fabric of one decoder
cluster, built in ASAP7 for a 1.125 GHz main clock (888 ps). It holds 32 message
banks and joins them to 32 decoder-core lanes through a read Benes network (bank
to lane) and a write Benes network (lane to bank), each 32 ports wide. The
cluster is one hardened quadrant, ``ilv_quadrant``, placed four times as
``u_quad_nw``, ``u_quad_ne``, ``u_quad_sw`` and ``u_quad_se``, and a top level,
``jerboa_ilv``, whose logic and memories lie in a horizontal spine.

What is seen at the ports is given in the interface specification (Jerboa-ILV
interface). This document gives the function inside, the pipeline, the
floorplan, the clocks and the power grid.

2. Units
========

Quadrant q (NW 0, NE 1, SW 2, SE 3) holds lanes 8q to 8q+7, banks 8q to 8q+7
and network positions 8q to 8q+7. The units are listed below.

=======================  ======== =========================  ================================================
Unit                     Level    Count                      Function
=======================  ======== =========================  ================================================
lane recursion           quadrant RECURSION_UNITS/4 each     bank index (tag) of each lane at each step, one
                                                             mixed-radix update a cycle, no division
bank recursion           quadrant 8 each                     bank offset of each step: natural, QPP, ARP,
                                                             LDPC wrap, polar reversal, channel deinterleave
bank                     quadrant 8 each                     two 128x64 two-port SRAMs, 1,024 words, 4:1
                                                             word select, masked 16-bit write
outer network stages     quadrant read and write             write stages 0 to 2 and 6 to 8, read stages 0
                                                             to 2 and 6 to 8, 4 switches a stage
lane ports               quadrant 8 each                     lane input and output registers
quadrant replay          quadrant 1 each                     three 32x46 SRAM delay lines and register tails
middle network           top      read and write             stages 3 to 5, eight 4x4 subnetworks
switch-setting unit      top      1                          self-routing, conflict flag, bank activity,
                                                             replay of the middle settings (two 32x46)
command unit             top      1                          command queue, parameter copy, step issue,
                                                             pass fence, done and error
register port            top      1                          handshake crossing, registers, counters,
                                                             LDPC table (256x32)
soft-bit stations        top      2                          512-bit bus, exactly two cycles
=======================  ======== =========================  ================================================

``RECURSION_UNITS`` is 16 or 32. With 32 every lane has its own recursion and a
pass of W steps takes W cycles. With 16 each unit serves two lanes in turn: cycle
c of a pass serves step c div 2 of the lanes whose index is even when c is even
and odd when c is odd, so a pass takes 2W cycles and each step of the network
carries half the lanes. The value chosen after the first synthesis is recorded
in section 10.

3. Addresses
============

3.1 Elements and recursions
---------------------------

The element that each lane receives is defined in the interface specification
(section 3). In every mode the bank offset at a step is the same for all lanes,
because every mode keeps lanes on whole windows of W elements. Each lane
recursion therefore computes the bank index of its lanes, and each bank
recursion computes the offset, which all banks of a step share. Both are
recomputed locally in each unit, so that no offset bus crosses the die.

The lane recursion keeps x = (bank, offset) and the increment g in mixed radix,
the offset modulo W and the bank modulo P. One update is

  offset' = offset + g.offset, less W with a carry of 1 when the sum reaches W,
  bank'   = (bank + g.bank + carry) mod P,

and g advances by ``REC_STEP2`` in the same way. A mode selects what is added
or applied after the update:

==========================  =============================================================
Mode and order              Lane bank index at step t
==========================  =============================================================
natural (every mode)        l
QPP, ARP interleaved        bank part of x, plus ``REC_PERIOD`` (t mod 4) in ARP
LDPC interleaved            bank part of (l, t) + (s div W, s mod W) with carry
polar interleaved           bit reversal of l over log2 P bits
channel deinterleave        l, or 2l + ``base`` bit 9 when W is over 512
==========================  =============================================================

The bank recursion follows the same rules for the offset part. For the channel
deinterleave it keeps j mod s, the group start s*(j div s) and the count
(16*j) div N as counters, and splits m into (16*m) div N and m mod (N/16) by
the same carry rule, so it needs no divider.

3.2 Bank words and rows
-----------------------

A bank offset o (10 bits) selects word o[9:8] of row o[6:0] in SRAM o[7]. With
the word select on the upper bits, the four words of a row lie 256 offsets
apart, so a pass whose array spans at most 256 offsets of a bank never reads
and writes one row in one cycle. Longer arrays can (802.16 CTC with N = 2,400
couples, deinterleave blocks over 256 values, and LDPC passes whose column
offsets differ by about 256). The bank compares the read and write rows in every
cycle and, when they agree, drops the read as the interface specification
states, because a two-port SRAM need not return correct data from a row that it
writes in the same cycle.

4. Networks
===========

4.1 Self-routing rule
---------------------

Both networks are 32-position Benes networks of 9 stages of 16 two-by-two
switches. Seen from the lane side of the write network, stage k pairs positions
p and p + 2^b(k) (bit b(k) of p clear) with b = 0, 1, 2, 3, 4, 3, 2, 1, 0. Switch
j of a stage pairs the j-th such position, counted upward, with its partner, so
quadrant q holds switches 4q to 4q+3 of stages 0 to 2 and 6 to 8. A set switch
crosses its two words.

Each word carries its lane's tag (bank index) and valid bit. The settings of a
step are computed stage by stage from the lane side:

- stages 0 to 3: if the upper word is valid, the switch crosses when its tag bit
  b(k) is 1; otherwise it crosses when the lower word is valid with tag bit
  b(k) 0;
- stages 4 to 8: each valid word must leave on the position whose bit b(k)
  equals its tag bit b(k). Two valid words that need the same position are a
  conflict, and the switch is then set as the upper word needs. A switch with
  one valid word is set as that word needs, and a switch with none stays clear.

After stage 8 every valid word stands at its tag when no conflict occurred, so
two lanes that name one bank always cause a conflict. A slot is flagged when
any switch of stages 4 to 8 has a conflict. With 16 recursion units a step
takes two slots, so the step is flagged when either slot is flagged or when a
bank is named in both, and both slots then carry the flag, which
``FLAG_COUNT`` counts once. Bank b is active in a slot when a valid word ends
at position b and its step is not flagged.

The check must include stage 4, since a word sent to the wrong half there could
reach a wrong bank in stages 5 to 8 without a later conflict.

4.2 Read network
----------------

The read network is the write network run backwards: read stage k uses the
settings of write stage 8-k and pairs the same positions. Every switch is its
own inverse, so a word read from bank T(l) reaches lane l. Each network carries
17 bits a position: the 16-bit word and a valid bit. In the read network the
valid bit is set by an active bank whose read was not dropped, and becomes
``lane_rd_valid``. In the write network it is ``lane_wr_valid`` and gates the
bank write.

5. Pipeline
===========

5.1 Read path
-------------

Edge A(s) is the edge at which the macros sample the read address of step s.
The read path has six register stages after it.

======  ===============================================  =====================================
Edge    Register                                         Logic before it
======  ===============================================  =====================================
A-1     read address beside each macro                   bank recursion
A+1     bank output, beside the macro                    SRAM read, 4:1 word select
A+2     quadrant read output (``rd_to_top``), spine      read stages 0 to 2
A+3     top read output (``rd_from_top``)                quadrant-to-spine wire, stages 3 to 5
A+4     quadrant lane-side input, spine edge             spine-to-quadrant wire
A+5     lane band input                                  crossing over the SRAM array on M5
A+6     lane output register                             read stages 6 to 8
======  ===============================================  =====================================

Bank read data thus reaches its lane port 6 cycles after the address edge.

5.2 Write path
--------------

The write path counts from edge W(s) = A(s) + 6 + L, the end of the cycle in
which the lane drives its word.

=========  ==============================================  ====================================
Edge       Register                                        Logic before it
=========  ==============================================  ====================================
W+1        lane input register                             lane port
W+2        quadrant write output (``wr_to_top``)           write stages 0 to 2, array crossing
W+3        top write output (``wr_from_top``)              stages 3 to 5
W+4        quadrant bank-side input                        spine-to-quadrant wire
W+5        write data, mask and address beside the macro   write stages 6 to 8, 4-way copy
W+6        macro samples the write                         none
=========  ==============================================  ====================================

The top has no input registers on the networks, so stages 3 to 5 take the
quadrants' registered outputs directly. Write data reaches the macro 6 cycles
after the lane port.

5.3 Control path
----------------

The command unit issues step s at edge A(s) - 13. The quadrant registers it at
A - 12, its lane recursions launch the tags at A - 9, the switch-setting unit
computes the settings and launches them at A - 3, and the quadrant registers
them at A - 2. The bank recursion's offset is aligned to the read address
register at A - 1.

5.4 Replay
----------

The write path needs the settings, bank activity, flags and addresses of step s
again L plus a fixed number of cycles after their first use, as listed below.

===========================  ================  ======================  ============
Item                         First use (edge)  Second use (edge)       Delay
===========================  ================  ======================  ============
middle settings (top)        A+3               W+3 = A+9+L             L + 6
lane-side settings           A+6               W+2 = A+8+L             L + 2
bank-side settings           A+2               W+5 = A+11+L            L + 9
bank write enable            A                 W+5 = A+11+L            L + 11
bank write address           A-1               W+5 = A+11+L            L + 12
===========================  ================  ======================  ============

Each delay line is a 32x46 SRAM written at every edge at address c mod 32 and
read at address (c - L + 1) mod 32, which gives L - 1 cycles for L from 2 to
32 without reading an entry at the edge that writes it. The fixed part is held
in registers after the SRAM. For L = 1 the line is passed by through one
register. The quadrant packs its 80 address bits, 8 write enables and 24
settings into three lines, and the top its 48 middle settings into two.

An SRAM keeps old entries across passes and resets. Each line therefore counts
the cycles since the first entry of the current pass (saturating at 32) and
treats its output as invalid until L - 1 cycles have passed, so only entries of
the current pass can enable a write. After a reset the count starts at zero.
A line takes the new L at the edge that writes its first entry of a pass and
keeps it until the next first entry, because ``pass_latency`` changes at A-12
while the lane-side line still reads the last steps of the pass before. The
quadrant's lines read L from a copy loaded at the edge that takes the pass's
first enable, since the address lines take their first entry two edges after
the settings line, when the quadrant's pass copy may already hold the next
pass's L.
The pass fence (section 5.5) ensures that the last pass has left the line
before the next pass enters it.

Each line port is clocked only in the cycles that need it (section 11.4). An
entry is active when it carries a set bit (an enable or a setting), and the
line knows this one cycle ahead from its ``next_active`` input, so that the
write enable is a register. A line writes every active entry. After the last
active entry, and after a reset, it goes on writing inactive (zero) entries
until 32 of them follow one another, so that every row then holds a zero entry,
and only then stops writing. A skipped entry is therefore read back as the zero
entry that its row already holds. The address lines skip this clearing, because
a bank uses an address only beside its write enable from the settings line. A
line reads only while the entry at its read row belongs to the current pass and
is not older than the last active entry; an entry that is not read leaves the
line as zero.

5.5 Pass fence
--------------

The command unit issues the first step of a pass no earlier than L + 13 cycles
after the last step of the pass before, so that its first read follows the last
write-back. It may accept the next command while it waits, and copies the
parameter registers at that moment.

6. Quadrant boundary
====================

Every quadrant output is driven by a register and every quadrant input is
registered at the spine edge, so one set of port budgets serves all four
placements. The ports of ``ilv_quadrant`` are listed below with the edge of
step s at which each changes (outputs) or is sampled (inputs).

=====================  ====  =====  ==========================  ================================
Port                   Dir   Width  Edge                        Description
=====================  ====  =====  ==========================  ================================
``clk``                in    1                                  main clock
``reset_n``            in    1                                  synchronous reset from the top
``quad_index``         in    2      static                      0 NW, 1 NE, 2 SW, 3 SE
``scan_en``            in    1                                  shift enable, clock-gate test
``scan_in``            in    8                                  chain inputs
``scan_out``           out   8                                  chain outputs
``lane_rd_data``       out   128    A+6                         lanes 8q to 8q+7
``lane_rd_valid``      out   8      A+6
``lane_wr_data``       in    128    A+7+L
``lane_wr_valid``      in    8      A+7+L
``pass_start``         in    1      A-12 of step 0              new pass; ``pass_*`` hold until
                                                                the next one
``pass_mode``          in    3                                  command fields
``pass_order``         in    1
``pass_kind``          in    2
``pass_latency``       in    5                                  L - 1
``pass_lanes``         in    3                                  log2 P
``pass_window``        in    13                                 W
``pass_base``          in    10
``pass_rec_start``     in    18                                 bank 17:13, offset 12:0
``pass_rec_step``      in    18
``pass_rec_step2``     in    18
``pass_rec_lane``      in    15                                 A 4:0, B 9:5, C 14:10
``pass_rec_period``    in    54                                 period n in bits 18n-1 to
                                                                18n-18, each as bank 17:13,
                                                                offset 12:0
``pass_dil_s``         in    2
``step_issue``         in    1      A-12                        high in every slot of a pass,
                                                                in consecutive cycles
``step_entry``         in    1      A-12                        LDPC: the step starts an entry
``step_entry_data``    in    24     A-12                        LDPC entry bits 23:0
``tag_bank``           out   40     A-9                         bank index of lane 8q+i at 5i
``tag_valid``          out   8      A-9                         lane takes part in the step
``set_lane``           in    12     A-2                         bit 4k+j: switch 4q+j of write
                                                                stage k
``set_bank``           in    12     A-2                         bit 4k+j: switch 4q+j of write
                                                                stage 6+k
``set_bank_active``    in    8      A-2                         banks 8q to 8q+7 active
``set_flag``           in    1      A-2                         step flagged
``rd_to_top``          out   136    A+2                         17 bits a position
``rd_from_top``        in    136    A+4
``wr_to_top``          out   136    A+8+L
``wr_from_top``        in    136    A+10+L
``row_collision``      out   8      A+1                         bank read dropped
=====================  ====  =====  ==========================  ================================

Position j of a 136-bit bus is bits 17j+16 to 17j, with the valid bit at 17j+16.
In a mirrored placement the same ports face the spine, because the block is
mirrored about the spine.

7. Quadrant port budgets
========================

The quadrant is timed alone with one set of port delays, which must hold in
all four placements. A delay is the part of the 888 ps cycle taken outside the
quadrant, counted from the mean clock arrival at the quadrant's registers. The
quadrant keeps the rest, less the 27 ps of setup uncertainty. Inputs are
driven by the top's ``BUFx2_ASAP7_75t_L`` and outputs see a load of 5 fF, the
top's buffer at the edge.

The first budgets were built from estimates of each side's delay. Flat
timing of both routed levels (the quadrant of run 17 inside the top of run 25,
with extracted parasitics) then gave the real arrival and requirement of every
boundary bit on each side, counted from the mean clock arrival at the
quadrant's registers, midway between early and late as the sign-off's port
delays are. Each budget is set between the two, so that the top's side keeps
a margin where the quadrant has room: the quadrant's own repair meets its
side against its SDC, while the top's flow sees only the spine outputs' hold
budget, in its last ECO round. Setup
is taken at SS and hold at FF. A minimum delay below zero asks the quadrant to
hold against a top that delivers before the quadrant's mean clock arrival.

The budget set that the quadrant is signed off with, and that goes to the
chip integrator, is that of the constraints constraints/signoff/ilv_quadrant_func.sdc
and ilv_quadrant_shift.sdc. It was set by bus from the flat timing of run 43
(both levels routed, extracted parasitics, every boundary bit of all four
placements): for each bus, the range of budgets that both sides meet, and a
budget inside it. The table lists it.

=====================================  =====  ============  ============
Ports                                  Delay  Maximum       Minimum
=====================================  =====  ============  ============
lane inputs (``lane_wr_*``)            in     500 ps        -30 ps
lane outputs (``lane_rd_*``)           out    420 ps        10 ps
pass controls (``pass_window``,        in     430 ps        -30 ps
``pass_mode``, ``pass_start``,
``pass_order``, ``step_entry``,
``step_issue``)
other spine inputs                     in     470 ps        -30 ps
``reset_n``                            in     556 ps        -30 ps
spine outputs                          out    580 ps        -6 ps
every port, scan shift mode            both   4.3 ns        as above
=====================================  =====  ============  ============

The quadrant flow is built with the implementation constraints
constraints/ilv_quadrant_func.sdc and ilv_quadrant_shift.sdc, which carry the
earlier set: 470 ps on the pass controls, 560 ps on the reset, 600 and -15 ps
on the spine outputs, and minimum delays of 0 in shift. Each budget that
changed is tighter there on the quadrant's side, except the shift mode's
minimum delays, whose hold repair ran on the functional mode's budgets with
the shift enable held high (flow/eco.tcl).

Run 43's flat timing showed why the set changed (runs/records/closure_pass.rst,
section "Budget set by bus"). The pass controls reach units across the whole
quadrant, and the quadrant allowed no more than 443.9 ps on ``pass_window[2]``
once its registers' clock came through the top's tree: the derate of 5% on
that longer path counts against the quadrant, so it took 26.1 ps more than the
470 ps budget left it. The spine outputs ``scan_out`` and ``tag_bank`` missed
hold on both sides at once: the quadrant held ``scan_out[0]`` only to a
budget of -9.8 ps, while the top needed data up to 19 ps later than -15 ps
allowed. The top's last ECO round (flow/eco_budget_hold.tcl) now pads its
paths from the spine outputs to the budget, since nothing else in the top's
flow sees it.

An input budget is the latest arrival that the quadrant accepts, and an
output budget the part of the cycle left to the top after the quadrant's
output, less the 27 ps of setup uncertainty. For outputs the minimum delay is
the top's own hold requirement at the pin: the quadrant holds its output until
its mean clock arrival plus the 8 ps of hold uncertainty less that delay, and
the top needs it no longer. The budget set with the measured range of every
bus is views/budgets/budgets.toml, and its table is in section 5.2 of the
Jerboa-ILV integration notes.

8. Floorplan
============

The top's outline is derived from the quadrant's abstract and from the height
of the LDPC table, so it follows the quadrant whenever that is redone. The
floorplan script reads both sizes from their LEF views and applies the rules
of section 8.1. Two quadrants stand above the spine in R0 (``u_quad_nw``,
``u_quad_ne``) and two below it mirrored in y (``u_quad_sw``, ``u_quad_se``),
so that all four face the spine with the same spine-edge pins. A quadrant's x
origin stays on the M5 pitch (0.048 um), on which its pins stand, and its y
origin on the row height (0.27 um).

8.1 Outline
-----------

The outline follows from the rules listed below, where W and H are the
quadrant's width and height. The values are those of the quadrant floorplan of
section 8.5, 142.290 x 123.930 um, as the top's floorplan script writes them
(build/jerboa_ilv/2_floorplan_outline.txt).

========================================  ==========================================  ==========
Item                                      Rule                                        Value (um)
========================================  ==========================================  ==========
west and east strips                      6 um, rounded up to the M5 pitch            6.000
north and south strips                    4 um, rounded up to a whole row             4.050
channel between the quadrants of a row    6 um at least, and a whole number of 2.16   6.750
                                          um strap pitches from quadrant to quadrant
spine                                     LDPC table (42.0 um) and 9 um above and     60.210
                                          below it, in whole rows
die width                                 2 W + 2 strips + channel, in whole sites    303.372
die height                                2 H + 2 strips + spine, in whole rows       316.170
========================================  ==========================================  ==========

The die is thus 303.4 x 316.2 um (95,917 um2, against the goal of 100,000),
with an aspect ratio of 0.96. The east strip takes the rounding of the die
width (6.042 um). The channel of 6 um lets a pair of the top's M8 straps pass
between the quadrants' own M8 grids (PDN-0179 at 4.4 um), and the whole
number of strap pitches keeps the top's M5 straps in phase with both
quadrants of a row. Cell rows start one row and
four sites inside the die edge, so that the outer rails keep their vias inside
the die.

The spine first had 3 um above and below the LDPC table. With the routed
quadrant's views, the top's global route then overflowed its horizontal
layers in the middle of the spine, where the middle subnetworks meet the
quadrants' spine-edge pins, and spilled onto M6 over the quadrants: 24,388
overflowing edges after two rip-up rounds. With 9 um the same trial left 573
(the Jerboa-ILV run table, runs 18 and 19).

Every plain channel stays at or under 12 um. The channels are listed below.

==================================  ==========  ==========================================
Channel                             Width (um)  Contents
==================================  ==========  ==========================================
west strip                          6.000       buffers of the west ports
east strip                          6.060       buffers of ``softbit_out_*``
north and south strips              4.050       buffers of the lane ports
between the quadrants of a row      4.032       rails and straps only
LDPC table to replay SRAMs          10.000      registers beside the SRAM pins and their
                                                hold buffers
==================================  ==========  ==========================================

8.2 Spine
---------

The west end of the spine holds the three SRAMs. The LDPC table stands at the
west strip with its pins facing east (MY). The two replay SRAMs of the
switch-setting unit follow after the 10 um channel with their pins facing west
(R0), so that both SRAM kinds share the channel. The replay pair is centred on
the spine with a gap of 2.16 um on its centre line, through which the clock
trunk passes. The command unit and the register port settle beside the SRAMs
by their connections, the switch-setting logic settles at the centre of the
die, and the eight middle subnetworks spread along the spine between the
spine-edge pins of their positions. No fence is needed for these units.

The two soft-bit stations are fenced. Each fence spans the spine's rows in two
boxes, above and below a band of 2.16 um on the spine's centre line, and stands
just outside the column of its quadrant's clock pin, on the side away from the
die centre. The fence is sized for the station's cells at half density (about
9.6 um wide), which puts the stations at about a quarter and three quarters of
the die width. The band and the two columns are left for the clock trunk and
its split to the four quadrant clock pins. They are not placement blockages,
because the global placer counts every blockage into the fixed area of each
fence.

Top signals route on M2 to M7 and clocks on M4 to M7. M1 is used inside the
cells only, and M8 and M9 carry power only. Above the quadrants, M6 and M7
carry no power strap, only the small pads of the via stacks of section 8.4.

8.3 Pins
--------

The pins are placed as listed below. A lane port stands straight above or
below the quadrant pin that it feeds, which gives the lane order of section
2.2 of the Jerboa-ILV integration notes. The soft-bit bus enters and leaves at the
same heights, so that it crosses the die in straight M6 wires over the
quadrants' spine-side bands.

===========================================  =====  =====  ==============================================
Ports                                        Edge   Layer  Position
===========================================  =====  =====  ==============================================
``lane_*`` of lanes 0 to 15                  north  M5     above the pin of ``u_quad_nw`` or ``u_quad_ne``
``lane_*`` of lanes 16 to 31                 south  M5     below the pin of ``u_quad_sw`` or ``u_quad_se``
``clk``, ``rst_n``                           west   M4     on the spine's centre line
``cmd_*``, ``scan_*``                        west   M4     above the centre line, every third track
``reg_clk``, ``reg_rst_n``, other ``reg_*``  west   M4     below the centre line, every third track
``softbit_in_valid``, data bits 0 to 255     west   M6     upward from the spine's top edge, every
                                                           second track
``softbit_in_data`` bits 256 to 511          west   M6     downward from the spine's bottom edge
``softbit_out_*``                            east   M6     at the heights of the matching input bits
===========================================  =====  =====  ==============================================

8.4 Power grid
--------------

The top's grid is listed below. The straps of M5 to M7 serve the spine and the
strips and stop at the quadrants, while M8 and M9 cover the whole die. Each
crossing of an M8 strap with a quadrant's M5 supply pin carries a via stack of
four cut rows. Its M6 and M7 pads are 0.29 um long, so the stacks take about a
seventh of the M6 tracks above the quadrants and one M7 track at each supply
pin. V6 arrays use a cut pitch of 0.078 um and V8 arrays 0.114 um, as
the kit's cut spacing requires. Over the LDPC table and the two line SRAMs,
M6 straps at the M5 pitch take the macros' current up from the M5 straps.
With the spine's M6 alone, each line SRAM (7.2 mW with its clock pin's
energy) read 11.7 mV of VSS drop, against about 5 mV for the spine's cells
beside them (run 39).

Over each quadrant, M8 belongs to a grid of its own, set from the midline of
the quadrant's M5 supply pins: a VSS and a VDD strap of 0.48 um, 0.26 um
either side of the midline, repeat at 5.4 um. The drop analysis draws each
pin's current at the pin's middle, and the analysis netlist of the grid put
about 8.6 ohm between the middle of each VSS pin and M8: 1.5 ohm of M5 to the
nearest stack and 7 ohm in the stack's three cut levels. Three more VSS
straps, at 1.02 and 1.78 um below the midline and 1.24 um above it, give
every VSS pin three more stacks near its middle. The flow's estimate at
placement then read 9.07 mV on VSS and 9.47 mV on VDD (run 43), against
11.7 mV on VSS in run 40. The added straps are VSS only: a VSS strap 0.28 um
from the pair's VDD strap made pdngen shrink every VDD stack of the grid, and
a VDD strap below the pair would meet a VSS piece of the west strip at the
quadrant's edge. They take twelve more M6 tracks near each quadrant's
middle.

=======  ==========  =================  ==============================================
Layer    Width (um)  Pitch (um)         Use
=======  ==========  =================  ==============================================
M1, M2   0.018       each row           rails of the spine and the strips
M5       0.12        2.16 for each net  spine and strips, across the SRAMs' M4 stripes,
                                        in the quadrants' phase
M6       0.288       5.4 for each net   spine and strips
M6       0.288       2.16 for each net  over the LDPC table and the line SRAMs
M7       0.544       5.4 for each net   spine and strips
M8       1.6         5.4 for each net   spine and strips
M8       0.48        5.4 for each net   over the quadrants, stacks to their M5 pins, and
                                        three more VSS straps near each quadrant's midline
M9       3.0         8.0 for each net   whole die, VDD and VSS alternate every 4.0 um
=======  ==========  =================  ==============================================

Power enters at the chip's bumps over the cluster (section 12.1). VDD bumps
stand at (20 + 40i, 20 + 40j) um and VSS bumps at (40 + 40i, 40 + 40j) um from
the die's lower left corner, which gives 64 VDD and 49 VSS bumps on the die of
303.4 x 316.2 um of section 8.1 (signoff/jerboa_ilv_bumps.toml, from
scripts/bump_sources.tcl).
The M9 straps stand 1 um west of the bump centres, so that the west strip has
a VDD strap over it and the VSS strap beside it overlaps the strip's edge by
0.5 um. The quadrants cut the strip's M8 short of that strap, so each VSS
piece of M8 in the west strip is drawn on to the quadrant's edge and joined
to it by a via. With the straps centred on the bumps, the strip found VSS only
through its M7, and its port and hold buffers read 11.9 mV of drop (run 39).
Each bump is taken as a pad of 20 um that lands on the three M9 straps of its
net beneath it, and it is fed where those straps cross the pad, at 4 um
steps. The flow writes these points to
``build/jerboa_ilv/power_sources.toml``.
``scripts/bump_sources.tcl`` finds the same points on the straps of the built
grid and writes them to ``signoff/jerboa_ilv_bumps.toml``, a ``[power]`` table
whose ``sources.VDD`` and ``sources.VSS`` are lists of ``["M9", x, y]``. The
top's sign-off configuration includes that committed file, so it must be
written again whenever the outline or the M9 grid changes.

8.5 Quadrant floorplan
----------------------

The quadrant's core holds its cells and macros at 53% utilization, in the
aspect ratio of the plan's 136 x 114 um outline. Its 16 bank SRAMs stand in
eight columns, one bank a column in network order from west to east, each
column two 128x64 SRAMs in R0 with their pins facing the channel on their west
side. A routing channel crosses the whole array between the lower and the upper
SRAM of every column. The three replay SRAMs stand in a column of their own at
the east end, spread evenly over the array's height, with their pins facing the
last bank column. The array sits midway between the spine band along the south
edge and the lane band along the north edge. The main dimensions are listed
below, for the floorplan of run 26 in runs/index.rst (16 recursion units).

===================================  ===============  ===========================================
Item                                 Value (um)       Rule
===================================  ===============  ===========================================
core                                 141.59 x 122.85  cells and macros at 53%, plan aspect ratio
die                                  143.75 x 125.01  core and a 1.08 um margin, 17,970 um2
column pitch                         15.98            core width over nine columns, whole sites
channel on the pins' side            7.61             pitch less the SRAM width, whole sites
middle channel                       8.64             four groups of 2.16 um, the M4 track grid
spine band                           23.76            half of what the array leaves, on 2.16 um
lane band                            23.25            the rest
macro halo                           1.08             each side
===================================  ===============  ===========================================

Lane pins stand on the north edge above their bank column, and the spine-edge
pins at the network position that they serve (section 6), so that the wires
of both edges run straight across the bands. The clock pin is at the centre of
the spine edge.

The floorplan began at the specification's 53% with the replay SRAMs in the
spine band and the two SRAMs of a column abutting. No global route of that
floorplan converged. Every SRAM blocks both horizontal layers that the quadrant
routes (M2 and M4), so east-west wires can pass the array only in its bands.
The replay SRAMs sat in the spine band, where the bank-side network stages
need most of those tracks, and most of the overflow lay around them. With the
replay column, the middle channel and 48%, three router iterations left 18
overflowing cells where the first floorplan left 7,290 (runs/records/quadrant_global_route.rst).
With 16 recursion units the same arrangement routes at the specification's
53%: the global route of run 26 converged with no overflow.

9. Memories
===========

The block uses 79 SRAM macros of three kinds from the ASAP7 kit, listed below.

=======================  =====================  ========  ===  =====  ==============
Macro                    Use                    Quadrant  Top  Total  Size (um)
=======================  =====================  ========  ===  =====  ==============
``fakeregfile_128x64``   bank storage           16        0    64     8.36 x 33.60
``fakeregfile_32x46``    replay delay lines     3         2    14     6.08 x 16.80
``fakeram7_256x32``      LDPC shift table       0         1    1      8.36 x 42.00
all                                             19        3    79
=======================  =====================  ========  ===  =====  ==============

Every macro is instantiated through its wrapper (``ilv_sram_128x64``,
``ilv_sram_32x46``, ``ilv_sram_256x32``). All signal pins lie on the west edge
on M4, the supply stripes run on M4, and the macros block M1 to M4. Each SRAM
input is driven by a register in the channel beside the macro, and any hold
delay is placed ahead of the 4-way copy of the bank write data and masks.

The kit's Verilog models of the two register files have other ports than their
LEF and Liberty views, so the project simulates behavioural models of its own
that follow the LEF pins. They return the inverted old row for a read of the
row that is written at the same edge, because the macro guarantees no data
then. The kit gives every macro a typical view only (TT, 0.7 V, 25 C), with a
read access of 218 ps and setup and hold of 50 ps. Timing therefore derates
the macros by 10% at every corner, which makes the access 240 ps and the hold
55 ps. The behavioural models, and every figure that rests on them or on the
typical views (SRAM paths, macro power, static drop), are estimates and are
marked as such where they are reported.

10. Size
========

The planned sizes were 26,000 cells for each quadrant and 16,000 for the top,
120,000 for the cluster with its 79 macros. The first syntheses of the full
RTL, at commit 1af171a, gave 39,348 cells a quadrant with 32 recursion units
and 34,620 with 16, and 26,529 at the top. Sixteen units come nearest the
planned quadrant, so ``RECURSION_UNITS`` is set to 16, and the planned size is
replaced by the measured one. The synthesis of both levels at commit 6b52b80,
which also resets only the registers that need it (section 11.2), gave the
figures listed below (runs/cell_counts.txt, written by flow/synth.tcl).

==================================  ========  ======  =========  ============
Level                               Cells     Flops   Area um2   Cluster cells
==================================  ========  ======  =========  ============
``ilv_quadrant``, 16 units          32,590    5,439   4,234      130,360
``jerboa_ilv``                      24,993    4,930   3,181      24,993
Cluster                                                          155,353
==================================  ========  ======  =========  ============

The cluster holds about 155,000 cells and its 79 macros. The lane recursions
do not move the size the most: the eight bank recursions of a quadrant, each
computing the same offset beside its own bank, and the replay tails of the 80
write-address bits take about a third of the quadrant. Both sizes lie within
the locked limits of the size check (1.5 times 52,000 and 32,000 cells), and
the floorplan is sized from the synthesized area.

With 16 units a pass of W steps takes 2W cycles, so a half-iteration at
K = 6,144 (W = 192) takes 384 cycles plus a fill of L + 12 cycles between
passes, 44 cycles at L = 32 against the goal of at most 64. The bench's
workload run at commit 6b52b80 measures 428 cycles from start to start
(``halfiter_cycles``).

11. Clocks and resets
=====================

11.1 Clocks
-----------

The clocks are listed below. Both enter on the west edge of the spine.

=============  ========  ========  ==================================================
Clock          func      shift     Registers
=============  ========  ========  ==================================================
``clk``        888 ps    10 ns     all but the ``reg_clk`` side of the register port
``reg_clk``    4.0 ns    10 ns     the ``reg_clk`` side of the register port
=============  ========  ========  ==================================================

A trunk drawn from the floorplan carries ``clk`` from its port on the west
edge to the four quadrant clock pins, one at the centre of each quadrant's
spine edge (flow/clock_trunk.tcl). A BUFx12f at the port drives one at the
spine's centre, which drives one BUFx12f on each side level with that side's
two quadrant pins, so that the four placements see equal latency from the
top; the trunk's nets keep the tree's double-spacing rule. Each quadrant
builds its tree from its pin. The spine's own tree (registers, clock gates and
SRAMs) is built by the tree builder with the quadrant pins taken off the
clock net, hangs on the centre buffer, and is delayed at its root by a chain
of BUFx4 until its window of arrivals is centred on the quadrants' registers
(pin arrival plus the insertion delay of the quadrant's view), never later
than their latest. In release 1.0 the tree builder took the quadrant pins as
macro sinks and clocked them at 380 ps at SS, and the spine's registers at
532 to 715 ps to meet them. The skew over every register of both levels must stay within 100 ps. It is
measured by the project's skew script from flat timing, because the sign-off
command counts only the registers of the level that it judges.

``reg_clk`` serves only the register port at the west end of the spine. It is
asynchronous to ``clk``, and the only crossing is the register handshake through
``ilv_sync``, which is bounded by a maximum delay and has no hold check.

11.2 Resets
-----------

The resets behave as section 6.4 of the interface specification states. Each is
asserted asynchronously and released through an ``ilv_reset_sync`` of its own
clock. The other registers have a synchronous reset where their state needs
one: valid bits, control, settings and counters. Data registers whose words are
read only beside a valid bit or an enable have none, nor have the soft-bit
stations. Every unit registers the synchronized reset once beside itself
(``reset_q``) and resets its flops from that copy, so no reset net crosses the
spine in one cycle. The quadrants take the top's synchronized main reset on
``reset_n``. Only the flops that set a port's reset behaviour take the reset
without the local copy: ``lane_rd_valid`` and the bank write enables, which
fall at the first edge of a main reset. The command unit's flops reset one
edge late, so its outputs are gated by the synchronized reset, and
``cmd_ready`` by the local copy as well, which keeps the edges of section 6.4
of the interface specification.

In the register port, the flops of the state machine take the main-reset flag
through a two-flop synchronizer (``main_sync``), never the flag itself, because
the flag falls asynchronously to ``reg_clk``. The request word and the response
word have no reset. The request word loads only while the crossing is free, so
a main reset cannot change it while the ``clk`` side may still read it, and the
word always belongs to the request that the request level raises. The response
word keeps its value through a main reset, so a reply taken in the two edges
before the synchronizer reports the flag is whole. An access that meets a main
reset therefore ends with ``reg_error`` or, when its reply was already crossing
back, with that reply.

11.3 Test
---------

The block has full scan with 8 chains in each quadrant and 8 at the top, 40 in
all (interface specification, section 2.5). Each quadrant chain passes a plain
``clk`` flop of the top beside its ``scan_in`` port and another beside its
``scan_out`` port, so that no scan port path crosses the spine in one cycle.
These port stages stay out of the scan swap and the top's chains, and make
chains 0 to 31 two flops longer than the quadrant's. A chain never mixes ``clk`` and
``reg_clk`` flops and never ends on the first stage of a synchronizer. The flops
are swapped for the kit's scan flop, and the chains are stitched by placement
with the project's own odb script. The stock insertion is not used, because it
can change clock within a chain without a lockup latch. The flops of the reset
synchronizers keep their asynchronous reset and stay out of the chains, and
``scan_mode`` bypasses both synchronizers.

Clock gates are the kit's ICG cells behind the wrapper ``ilv_clock_gate``, with
their test enable on ``scan_en`` so that every gated register shifts. The two
modes are listed below.

=======  ====================================  ===========  =============
Mode     Clocks                                ``scan_en``  ``scan_mode``
=======  ====================================  ===========  =============
func     ``clk`` 888 ps, ``reg_clk`` 4.0 ns    0            0
shift    every clock 10 ns                     1            1
=======  ====================================  ===========  =============

The port delays of both modes are given in section 3 of the Jerboa-ILV
integration notes.

11.4 Clock gating
-----------------

Every clock gate is an ``ilv_clock_gate``, which synthesis maps to the kit's
ICG cell, with its test enable on ``scan_en``. Each SRAM port is clocked
through a gate of its own, inside its wrapper, whose enable is the port's
registered enable, as listed below. The clock tree places each SRAM gate
beside its macro's clock pin and sizes it to that pin's load.

=======================  =========================  ==========================================
Macro                    Port clock                 Enable
=======================  =========================  ==========================================
``fakeregfile_128x64``   ``rclk``, ``wclk``         the bank's ``read_enable_q``, ``write_enable_q``
``fakeregfile_32x46``    ``rclk``, ``wclk``         the line's read and write enables (section 5.4)
``fakeram7_256x32``      ``clk``                    the register file's ``table_enable``
=======================  =========================  ==========================================

A register group that loads only on a condition (a valid bit, a load, a step
of the pass) is clocked through one gate whose enable is that condition, taken
from registers. Groups with a synchronous reset have the reset in their enable,
so that a reset reaches them. The words of the network buses, the bank read
word and the lane words load with their valid bit, one edge after it and in a
reset, so that an idle slot carries the zero word at every edge as in release
1.0, and the stages fed from another level's ports zero a word whose valid bit
is low. The groups of each level are listed below, as synthesized at the
commit of section 10's gated figures.

==================================================  ==========================================
Group                                               Enable
==================================================  ==========================================
bus words, lane words, bank read word               valid bit, own valid bit, reset
bank read address, held address, write word         slot of the bank
replay address and enable tails                     the bank's enable in the tail
replay settings and delay-line pass registers       active entry window, first entry, reset
settings shift registers of the quadrant            a lane or bank of the quadrant in the slot
control and recursion pipelines                     step, entry and pass-copy loads
switch setting and middle network stages            valid or set bit arriving or held
command word, sequencer, register file and port     accept, go, access, launch
==================================================  ==========================================

These registers stay on the free clock: valid bits and one-bit control flags,
the reset copies (``reset_q``), the synchronizers and handshake levels of the
register port, counters that change in every cycle (line ages and row
counters, slot phases), and the soft-bit stations, whose bus delays every word
with or without a qualifier (interface specification, section 2.4). A gate
whose enable were held at 1 would pass no edge in static timing and is not
used.

12. Power
=========

12.1 Grid
---------

Each quadrant has M1 rails, a strap mesh up to M5 and its supply pins on M5,
which cross the SRAMs' M4 supply stripes. The top has M8 and M9 straps over the
whole die, via stacks down to the quadrants' M5 straps, and its own grid up to
M7 in the spine and the strips. Power enters from the chip's bumps over the
cluster, taken as VDD and VSS on a 40 um pitch for each rail. This bump plan is
an assumption, and section 5 of the Jerboa-ILV integration notes states it as
such.

12.2 Drop budget
----------------

The requirements allow a static drop of 2.5% on each rail. The drops of the two
levels add, so the budget is shared out as listed below. The drop is judged at
the typical corner (0.7 V), on the power of the workload run.

==============  =====  =======  =============================================
Level           Share  Drop     Measured from
==============  =====  =======  =============================================
quadrant        1.0%   7.0 mV   its M5 supply pins
top             1.5%   10.5 mV  the bumps, to the quadrants' supply pins and
                                the top's own cells and macros
==============  =====  =======  =============================================

At the top each quadrant counts with the power of its own sign-off run, which is
the sign-off command's default for a hardened block. The top's 1.5% is
therefore judged with the whole load of the cluster on its grid.

12.3 First estimate of current
------------------------------

The first estimate takes the macro power of the requirements (2.5 mW for each
128x64, 1.0 mW for each 32x46 and 1.5 mW for the 256x32) and 0.6 uW a logic
cell at 1.125 GHz, clock tree included. The logic figure is an estimate until
the power check gives the workload's own.

===========================  ========  ==========  ========
Item                         Quadrant  Top alone   Cluster
===========================  ========  ==========  ========
bank SRAMs                   40.0 mW   0           160.0 mW
replay SRAMs                 3.0 mW    2.0 mW      14.0 mW
LDPC table                   0         1.5 mW      1.5 mW
logic                        15.6 mW   9.6 mW      72.0 mW
total                        58.6 mW   13.1 mW     247.5 mW
current per rail at 0.7 V    84 mA     19 mA       354 mA
===========================  ========  ==========  ========

The quadrants draw about 95% of the current. A 40 um pitch gives 64 VDD and
49 VSS bumps over the die of 303.4 x 316.2 um, or about 6 to 7 mA a bump. The 84 mA
of a quadrant enter through its M5 pins within a budget of 7.0 mV.

12.4 Workload power by group
----------------------------

``make power-breakdown`` divides each level's sign-off power under the
workload into the groups listed below, from the sign-off run's final database,
typical parasitics and pin activity. The SRAM clock-pin group is the Liberty
energy of the macros' clock pins, and the fixed figures are the requirements'
SRAM power, which the sign-off adds to each macro. At the top each quadrant
counts with its per-copy figure (its cells and its fixed SRAM figures). The
release 1.0 figures are those of run 45 (runs/power_breakdown_release_1.0.txt).

==========================  ================  ================
Group (mW)                  ``ilv_quadrant``  ``jerboa_ilv``
==========================  ================  ================
SRAM clock pins             115.11            15.15
SRAM other pins             0.16              0.00
SRAM fixed figures          43.00             3.50
clock tree and gates        5.68              5.17
registers                   9.11              8.98
logic and data buffers      6.44              14.36
leakage                     2.50              0.43
quadrants (4 copies)                          257.20
total                       182.01            304.80
sign-off ``power_mw``       182.05            307.03
==========================  ================  ================

The top's groups add up to 2.2 mW less than its sign-off figure, all of it in
the spine's data buffers; the cause was not found.

Every macro clock pin toggles in every cycle in release 1.0, at 3.03 mW a pin.
Gated by its access, a pin draws that figure times the share of cycles in which
its enable is high, which the workload run gives. The savings expected from
each measure are listed below.

==========================================  ==============  ====================================
Measure                                     Expected        From
==========================================  ==============  ====================================
bank SRAM ports (32 pins a quadrant)        79.2 mW         read and write enables high in
                                                            24.4% and 12.2% of cycles
replay lines of a quadrant (6 pins)         4.1 mW          the lines' enables in 73% to 81%
top lines (4 pins) and LDPC table (1 pin)   10.9 mW         lines in 33% to 36%, table never
register gates, each level                  a part of the   flops and clock tree, 14.8 mW a
                                            flop and tree   quadrant and 14.2 mW at the top
                                            power
==========================================  ==============  ====================================

The SRAM gates thus bring the quadrant to about 99 mW, within its goal of
127 mW. They lower the top by the 10.9 mW of its own macros only, to about
296 mW, because each quadrant counts at the top with its cells and its fixed
SRAM figures. The remaining 6 mW to the top's goal of 290 mW must come from
the register gates and the shorter clock tree of both levels.

13. Verification
================

13.1 Models
-----------

The specification (this document and the interface specification) and the
reference model come before the RTL. The reference model
(``model/ilv_model_pkg.sv``) gives the bank and offset of every slot directly
from the formulas of the interface specification, the recursion as the hardware
computes it, the self-routing rule of section 4.1 and the row rule of section
3.2. The testbench uses it as its scoreboard.

``make model-check`` runs the model over every supported size of every mode,
with P as section 3.5 of the interface specification gives it: all 188 LTE
sizes, all 802.16 CTC sizes, every NR lifting size with several shifts, polar
sizes from 32 to 1,024, and deinterleave blocks of every multiple of 16 up to
1,024 with s from 1 to 3. For each step it checks that the recursion equals the
formula, that no step is flagged, and that the networks deliver every word to
its bank and back to its lane, also for the half-lane sets of 16 recursion
units. It also counts, for every L from 1 to 32, the read-modify-write steps in
which a read and a write meet on one bank row. These are the dropped reads of
section 3.2, which the check reports and does not fail. It ends with
``MODEL CHECK PASS`` or ``MODEL CHECK FAIL``.

The ordering and replay rules are model-checked in Murphi (rumur) by
``make model``, which runs outside CI. Each model is built at the smallest size
at which requests collide and must finish within five minutes.

- The message model covers the command handshake with its one-deep queue, the
  four-phase register handshake across the two clocks with synchronizers of any
  delay, the main-reset flag, and each reset alone at any moment. It checks that
  every access has one outcome unless ``reg_rst_n`` drops it, that an access
  ended with ``reg_error`` had no effect, that no access is performed twice,
  and that nothing deadlocks.
- The pipeline model covers the bank read-modify-write pipeline cycle by
  cycle, with the replay lines, the L = 1 bypass, the masking of section 5.4,
  the write and read rule of the gated lines, the pass fence, flagged steps,
  back-to-back passes with L changing, and a main reset at any cycle. It checks
  that every read returns the last word written to its address, that the
  write-backs of a pass land before the next pass reads, that no stale replay
  entry is written back, and that nothing deadlocks.

Both models pass: the message model in 185,451 states (about 2 s) and the
pipeline model in 1,607,836 states (about 70 s on two threads). Ten seeded
faults, kept as patches in tests/cases (murphi_*.patch), each make their model
fail. Two of them shorten the fill of rule 7 by one row
(murphi_fill_one_short) or remove it (murphi_no_fill), and the pipeline model
finds a stale write-back in each.

The pipeline model is cut to the shortest timing: a step issues at A-1, reads
at A and is written back at A+L+1, with a replay line of 4 entries and L from 1
to 4, so that L = 4 meets old entries as L = 32 does at full size. Its fill is
4 inactive entries for the 32 of the RTL, and an entry is active when it
enables a write-back. It folds lanes and banks into one, has no Benes settings,
no row-collision drop, no ``lane_wr_valid`` low in a slot and no 16-unit
sharing, and models the write pass as a read-modify-write. The message model
has no invalid commands, no register data, STATUS bits or counters, one table
entry only, and takes the two clearing registers of the main-reset flag as one
release step.

The models settled the rules below, which the RTL follows. Each is needed,
because the model fails without it.

1. The main side's acknowledge resets high and falls only on a ``reg_req``-low
   sample taken after its reset. Otherwise the register side can raise a new
   request before the main side has seen the old one low, and both wait.
2. The request synchronizer's reset value does not count as ``reg_req`` seen
   low.
3. The register side's request level and acknowledge synchronizer belong to
   the main-reset flag, not to ``reg_rst_n``. A ``reg_rst_n`` lets the
   handshake in flight finish and drops its reply.
4. The first ``reg_clk`` edge after ``rst_n`` falls clears the request level.
   The message model takes the flag at that edge, so there the access in
   flight always ends with ``reg_error``. The RTL's port takes the flag
   through ``main_sync`` (section 11.2), so it can also end the access with
   its whole reply when that reply was already crossing back (interface
   specification, section 6.4).
5. The LDPC table lock is decided at the ``clk`` edge that performs the
   access, from the commands queued and running at that edge.
6. A replay line takes the new L at the edge that writes its first entry of a
   pass and keeps it until the next first entry.
7. A replay line writes every active entry and, after the last active entry
   or a reset, goes on writing inactive entries until 32 of them follow one
   another, and L = 1 uses the bypass register. A fill one row short, or none,
   lets a skipped inactive entry of a pass return an old entry from its row.
   The read condition of section 5.4 only saves power, because the model also
   passes when every entry of the pass is read.
8. The mask of section 5.4 is needed back to back when the next pass's L
   exceeds the last one's by 14 or more, after a reset, and on the first pass
   after power-up. Opening it one cycle early does no harm.
9. The fence of L + 13 cycles is exact: with L + 12 the first read of the
   next pass meets the last write-back in one cycle and returns the older
   word.

The model also reaches one case that interface section 6.4 allows: a table
write performed just before ``rst_n`` asserts can end with ``reg_error`` and
still have taken effect. The counterexamples became testbench cases in
``test=latency``, ``test=hazards``, ``test=main_reset`` and
``test=reset_edges``. The message model takes the flag at the first
``reg_clk`` edge and has no word registers, so the synchronizer and the
unreset words of section 11.2 rest on the register crossing bench
(``make check-register-crossing``), which holds the port to section 6.4 of the
interface specification while one group of its flops resolves a reset edge
late and each bit of the request word crosses with its own delay, and on the
read sweep of ``test=main_reset`` in the testbench (section 13.2).

13.2 Testbench
--------------

The self-checking testbench of ``jerboa_ilv`` is written from the specification,
not from the RTL. It emulates the 32 decoder cores,
keeps every bank word in a scoreboard, and checks every lane word, valid and
command output at the edge that section 6.2 of the interface specification
gives. The quadrant is tested where it stands in the top. The RTL also asserts
both 6-cycle bounds, and that each bank recursion's copies of the pass terms
equal their sources whenever a step uses them. In every run ``reg_rdata`` is
checked at both edges of the ``reg_ack`` cycle and in its middle, and the
control outputs are checked for unknown values. A run may name several tests,
which then follow each other in one simulation. The runs are listed below.

======================================  ===============================================================
Run                                     Covers
======================================  ===============================================================
``test=workload``                       back-to-back natural and interleaved QPP read-modify-write
                                        half-iterations at K = 6,144, L = 32, on 32 lanes, with the
                                        figures ``halfiter_cycles`` and ``recursion_units`` and the
                                        activity for power
``test=modes``                          ARP, LDPC on 16 lanes with several table entries, polar,
                                        channel deinterleave in both halves, and a block over 512
                                        values on 16 lanes
``test=latency``                        L = 1, 2 and 32, and L falling (32 then 8) and rising (2 then
                                        32) between dependent passes
``test=collide``                        a flagged pass, a pass whose reads and write-backs meet on one
                                        bank row, slots returned with ``lane_wr_valid`` low, a bank
                                        named in both slots of a step, and four lanes on one bank
``test=main_reset,main_reset_traffic``  ``rst_n`` alone in mid-traffic, with a register access in
                                        flight, and a command and an access in the first cycle after
                                        release, a read in flight at a main reset with ``rst_n``
                                        falling in each ``reg_clk`` cycle of the read in turn (it ends
                                        with ``reg_error`` or, at the first edge after the fall, with
                                        its whole reply, and both outcomes must occur), followed by
                                        ``main_reset_traffic``: with counters, registers and table
                                        entries away from zero, ``rst_n`` alone while two passes, lane
                                        words and a table write are in flight, the outputs during the
                                        reset, a command held through it and taken at the fourth edge,
                                        a request that fails at the second ``reg_clk`` edge and one
                                        taken at the third, every register cleared and the table kept
``test=reg_reset,reg_reset_traffic``    ``reg_rst_n`` alone in mid-traffic, and an access in the first
                                        cycle after release, followed by ``reg_reset_traffic``: the same
                                        state, ``reg_rst_n`` alone while passes run and a table write is
                                        in flight, commands taken and completed during the reset, a read
                                        from the first cycle after it, and every register, table entry
                                        and counter kept
``test=registers``                      every register, reserved and read-only addresses, counters,
                                        a table access during an LDPC pass, registers written while a
                                        command is queued, and invalid commands
``test=softbit``                        random soft-bit words, delayed by exactly two cycles, also
                                        across ``rst_n``
``test=small``                          QPP K = 40 and other sizes on 8 and 16 lanes
``test=reset_edges``                    ``rst_n`` pulses of 0.2, 0.6 and 1.5 ns in mid-traffic, each
                                        followed at once by a pass, and a register request while
                                        ``reg_rst_n`` is low
``test=hazards``                        row collisions in all 32 banks, loop latency rising at the
                                        shortest fence with noise on idle lanes, and LDPC table
                                        accesses after an LDPC pass and during other passes
``test=windows``                        polar windows from 2 to 4,096, crafted recursions up to
                                        W = 8,191, and deinterleave blocks of 768 values with s = 1
                                        to 3
======================================  ===============================================================

13.3 Sign-off
-------------

Sign-off is the installed command ``signoff``, configured in ``signoff/`` for
the quadrant and for the top, and run on the quadrant first. It checks the
groups listed below.

===========  ==================================================================
Group        Checks
===========  ==================================================================
function     testbench on the RTL and on both netlists, coverage, mutants
logic        size, equivalence with the synthesized netlist and the RTL,
             netlist structure, clock-domain crossings
timing       setup, hold and the other checks in both modes at the slow and
             fast corners with extracted parasitics and 5% OCV, port budgets,
             clocks, slew, capacitance and fanout, the SDC against the limits,
             exceptions
layout       placement, macros, power grid, routing, antennas, power on the
             workload, static drop
decks        DRC and LVS
project      lock, goals, levels, rebuilt views, record
===========  ==================================================================

The goals of the top's limits hold the figures of ``test=workload`` to a fill
of at most 64 cycles a half-iteration and to 16 to 32 recursion units.

The project's own scripts cover what the command does not measure. They are
listed below with their targets.

==========================  ========================================================
Script                      Target
==========================  ========================================================
scan shift simulation       a pattern passes through each of the 40 chains
reset simulation (Icarus)   no control output is unknown after reset, in four-state
                            simulation
flat timing                 both levels with extracted parasitics, no port path over
                            its budget on either side of a quadrant boundary
skew                        100 ps over all registers of both levels
utilization                 53% in the quadrant at the start of placement
                            (section 8.5)
channel widths              every plain channel at most 12 um
SLVT share                  at most 28% of cells
pin sides and orders        as sections 6 and 8, and section 2 of the integration
                            notes
==========================  ========================================================

A target that is not met stands in ``signoff/pending`` with its figure until it
is. Coverage is judged from RTL freeze, and mutants from the first landing
whose testbench passes. ``make signoff`` rebuilds both levels from a clean
checkout and runs the command and the scripts. The block is signed off when
one such run gives ``SIGNOFF PASS`` at both levels and every script passes.

CI (``bash .ci/run``) runs on every landing: the lock, the model check, the
design, bench and mutant checks of both levels, the quadrant's flow through
global placement with its floorplan check, the top's synthesis, and the early
sign-off of both levels.

14. RTL freeze
==============

The RTL is frozen at commit 65b92ef, the last commit that changed rtl/. It
passes all twelve testbench runs, the mutant check of both levels (top 27 of
30 and 16 of 20, quadrant 27 of 30 and 14 of 20) and the coverage check of the
top. From this point every change to rtl/ names its reason in its commit
message: a report, a row of the review table or a failing test.

One change followed the review of the first full pass (runs 17 to 25), at
commits c5b33e6 and 6b52b80. ``RECURSION_UNITS`` is set to 16, the size
nearest the plan (section 10). Registers reset only where their state needs
it, from a copy of the reset beside each unit, because the main reset reached
the middle subnetworks' data registers across the spine in one cycle (section
11.2). Chains 0 to 31 take a port stage at each end, because their ports
reached the quadrants across the spine in one cycle (section 11.3). Each bank
recursion copies the pass terms of ``u_control`` beside itself, because the
window reached the far banks' recursions in one cycle, and an assertion shows
that the copies equal their sources whenever a step uses them.

The bench's ``test=collide`` then failed its own check that the
row-collision pass drops a read, since its crafted pass placed reads and
write-backs on one row for one step a cycle. Its step offset now follows the
number of recursion units (commit 3805dc0), with every check unchanged, and
776 reads are dropped at 16 units. The sign-off command's bench, coverage and
mutant checks at that commit give the figures below, as the mutants caught of
those drawn over all modules and in control logic. The survivors are argued
in runs/records/mutant_survivors.rst.

================  ==========  ==========  ========  ========
Level             Lines       Branches    Mutants   Control
================  ==========  ==========  ========  ========
``ilv_quadrant``  495 of 495  164 of 164  27 of 30  18 of 20
``jerboa_ilv``    872 of 872  313 of 314  27 of 30  16 of 20
================  ==========  ==========  ========  ========
