.. ==========================================================================
.. mutant_survivors.rst : surviving mutants at 16 recursion units
.. ==========================================================================

Surviving mutants at 16 recursion units
=======================================

Both levels were judged by ``signoff run CONFIG --only
lock,design,bench,coverage,mutants -j 4`` at commit 3805dc0, the RTL of the
freeze with 16 recursion units and the bench whose ``test=collide`` sets the
step offset of its row-collision pass from ``RECURSION_UNITS``. Every run of
the bench passed at both levels, so coverage and mutants were judged on this
RTL for the first time. The row-collision pass of ``test=collide`` drops 776
reads at 16 units. On a scratch copy of the RTL built with 32 units, outside
the repository, it drops 829 and ``test=collide`` and ``test=hazards`` pass.
The results of the sign-off runs are listed below.

================  ========  ==========  ==========  ========  ========
Level             Bench     Lines       Branches    Mutants   Control
================  ========  ==========  ==========  ========  ========
``ilv_quadrant``  15 of 15  495 of 495  164 of 164  27 of 30  18 of 20
``jerboa_ilv``    16 of 16  872 of 872  313 of 314  27 of 30  16 of 20
================  ========  ==========  ==========  ========  ========

The missed branch of the top is the scan-mode arm of the reset synchronizer
(``ilv_reset_sync``, line 27). The 12 survivors were read one by one. No test
was added, because each one either changes no port in any sequence that the
specification allows or changes only a port value that the specification
leaves undefined. The reasons follow.

1. Quadrant survivors
---------------------

Survivor 11 (``u_control.u_parameter_gate``, ``clk & enable_latched`` with
``clk`` stuck at 1). The gated clock becomes the latched enable, so the pass
terms load at the falling edge inside the ``pass_start`` cycle instead of the
next rising edge, and consumers see them one edge earlier. The terms already
change at A-12 while the previous pass drains, and the write path of that pass
uses only replayed enables, addresses and settings. The read path of the
previous pass has used its terms by A(last)+1, before the earliest A'-12 that
the pass fence allows. The shortest-fence passes of ``test=latency`` and
``test=hazards`` ran with the mutant and passed. A long enable (reset) gives one
load instead of many, of the reset value.

Survivor 17 (``period_pipe`` reset inverted). In Yosys's form only
``period_pipe[3]`` loses its reset, because the shift assignment follows and
wins while ``reset_q`` is high. The stale value is replaced at the first edge
after the reset ends and leaves stage 7 four edges later, long before the first
step of any pass can reach it (a command is accepted at the fourth edge after
``rst_n`` rises, and its first step reaches stage 7 about twelve edges after
that).

Survivor 29 (``~read_offset[7]`` stuck at 1 in the bank read enable). Macro 0
is also read when offset bit 7 selects macro 1. Its output is never selected
(``select_q[0]`` picks macro 1), and the collision test uses the OR of both
enables, which macro 1's enable already sets. Only the pins of a macro change,
for a read that no output uses.

Survivor 97 (bank recursion ``reset_q`` stuck at 1, bank 0). The recursion
registers are not reset. Every one of them is loaded at ``init_s7`` of the
first step of each pass, or at every edge (``element_offset``,
``period_offset_s9``), before a step uses it. Read enables and write slots are
reset elsewhere, so the offset reaches a macro only on its idle address pins.

Survivor 105 (bit 3 of ``remainder`` stuck at 0, bank 5). The counter starts
at 0 and adds 16, less W on a wrap. When W is a multiple of 16 every value is a
multiple of 16, so bits 3:0 are always 0. When it is not, the pass runs in
natural order (interface specification, section 3.4), ``offset_deinterleaved``
is low and the counter reaches no output.

2. Top survivors
----------------

Survivor 14 (``~lower_bit`` inverted in switch 1 of stage 3). The switch
pairs positions 1 and 9, and the mutant matters only when position 1 is empty
and position 9 holds a word. At 16 units a slot carries the even or the odd
lanes below P, and in every mode the tags of a slot are c + a*l + b*l*l mod P
(QPP, ARP and LDPC, since the offset and its carry are common to all lanes),
the bit reversal of l, or 2l + ``base`` bit 9. The routing rule of the plan
(section 4.1) was evaluated with and without the mutant, on every switch of
stages 0 to 3, for every P, a, b and slot parity, and on the fixed patterns:
the flag and every bank reached agree in all cases. Random tag sets do tell
the two apart (22 of 400,000 random slots at P = 8 to 32, all at P = 32 and all
with distinct banks), but no register setting produces them.

Survivor 27 (``reset_q`` stuck at 1 on ``element_offset``, south-west bank 3).
The register loads at every edge from the recursion, and its reset value is
read only while no read enable or write slot is set, as for survivor 97.

Survivor 30 (``MODE_DEINTERLEAVE`` bit 1 inverted in ``deinterleave`` of the
south-west quadrant). The flag becomes high for QPP and low for the channel
deinterleave. For QPP ``deinterleave_wide`` is low, so the fixed tag is the
lane, as without the flag. For the deinterleave the tag changes only when W is
over 512, and then P is at most 16 (interface specification, section 3.1), so
the south lanes 16 to 31 that this quadrant serves take no part in the pass.
The same mutant in a north quadrant would be caught by the wide deinterleave
passes of ``test=windows``.

Survivor 96 (``reply`` stuck at 1 as the load of ``reg_rdata``). ``reg_rdata``
follows ``response_rdata`` in every busy cycle instead of loading it only with
``reg_ack``. In the ``reg_ack`` cycle it holds the same value, so every read
returns the correct word. The port does differ in the cycles before
``reg_ack``, where the read data of the running access may appear early.
The interface specification (sections 2.3 and 5) defines ``reg_rdata`` only in
the ``reg_ack`` cycle, so this is not equivalent at the pins, but no check
written from the specification can kill it.

Survivor 102 (``step_entry`` stuck at 1 as the load of ``entry_hold_s0``,
north-west). ``step_entry_data`` changes only at the edge that raises
``step_entry``, so the hold register loads the same value one edge later in
both cases. The only difference is after a main reset, when the hold register
keeps the last table entry instead of 0. It is read only by LDPC steps
(``column_s10`` and ``init_from_entry`` are gated by the LDPC mode), and the
first step of every LDPC pass carries ``step_entry``, which reloads it.

Survivor 107 (``tail_pipe`` reset inverted). As for survivor 17, only
``tail_pipe[4]`` (``middle_write``) loses its reset. The stale middle settings
are replaced at the first edge after the reset ends. The bank write enables are
reset from the port, and the first write-back of a new pass comes tens of
cycles later.

Survivor 108 (``step_s7`` inverted as the enable of ``g_offset``, south-east
bank 4). At 16 units ``step_s7`` is high only in the phase-0 cycle of a step,
and ``init_s7`` holds its value through the phase-1 cycle that follows. The
mutant therefore loads or advances the increment in the phase-1 cycle instead
of the phase-0 cycle, and ``x_offset``, its only reader, samples it at the
next phase-0 edge, where it holds the same value as without the mutant. Between
passes it keeps advancing, but the first step of the next pass loads
``x_offset`` from ``start_offset_s7`` and reloads the increment. At 32
recursion units (no phase-1 cycle) the mutant would change the offsets.

3. Not run
----------

Gate-level simulation and the other sign-off checks were not run for this
record. The survivors were not forced and simulated one by one beyond the
sign-off command's own runs, and the equivalence of survivors 11, 17, 27, 97,
102 and 107 is argued from the RTL, not proved.
