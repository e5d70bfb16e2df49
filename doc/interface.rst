.. ==========================================================================
.. interface.rst : ports, command word, registers and outcomes
.. ==========================================================================

==========================
Jerboa-ILV interface
==========================

Jerboa-ILV joins 32 message banks to the 32 lanes of a decoder cluster. A pass
is started by one 64-bit command. In each cycle of a pass every active lane
receives one 16-bit word from the bank address that its recursion names, and a
fixed loop latency L later the lane returns a word that is written back to the
same address. This document gives everything that is seen at the ports of
``jerboa_ilv``: signals, timing, the command word, the registers and the outcome
of every case in which requests meet on one address or resource.

1. Clocks and resets
====================

The block has two clocks and two resets, listed in the next table.

==============  =========  ======================================================
Port            Type       Description
==============  =========  ======================================================
``clk``         input      main clock, 888 ps (1.125 GHz)
``rst_n``       input      main reset, active low, asynchronous assertion
``reg_clk``     input      register port clock, 4.0 ns, asynchronous to ``clk``,
                           with a period longer than the ``clk`` period
``reg_rst_n``   input      register port reset, active low, asynchronous assertion
==============  =========  ======================================================

Each reset is released inside the block through a two-stage synchronizer of its
own clock. In this document an edge is a rising edge of the clock named, and
"cycle n" is the clock period that starts at edge n.

2. Ports
========

2.1 Lane ports
--------------

Lane ports run on ``clk``. Lane l uses bits 16l+15 to 16l of each data bus and
bit l of each valid bus. Lanes 0 to 15 are placed on the north edge and lanes 16
to 31 on the south edge.

====================  ==========  =====  ================================================
Port                  Direction   Width  Description
====================  ==========  =====  ================================================
``lane_rd_data``      output      512    word delivered to each lane
``lane_rd_valid``     output      32     lane l holds a slot of the running pass
``lane_wr_data``      input       512    word returned by each lane
``lane_wr_valid``     input       32     lane l returns a word for its slot
====================  ==========  =====  ================================================

Both outputs are driven straight from registers. Both inputs are sampled by
registers at the next edge. While ``lane_rd_valid`` is low, ``lane_rd_data``
carries a zero word in that lane, except that a word already in flight may
still appear from the first ``clk`` edge after ``rst_n`` falls. From the sixth
``clk`` edge after the main domain leaves reset (section 6.4) the zero word holds
again. In a write pass, ``lane_rd_data`` carries the zero word.

2.2 Command port
----------------

The command port runs on ``clk`` with a valid/ready handshake. A command is
accepted at an edge at which ``cmd_valid`` and ``cmd_ready`` are both high.
``cmd_valid`` may fall before the command is accepted, and only a command
presented at an accepting edge is taken.

====================  ==========  =====  ================================================
Port                  Direction   Width  Description
====================  ==========  =====  ================================================
``cmd_valid``         input       1      ``cmd_data`` holds a command
``cmd_ready``         output      1      the command unit can accept a command
``cmd_data``          input       64     command word, section 3
``cmd_done``          output      1      one-cycle pulse: a command has completed
``cmd_error``         output      1      high with ``cmd_done`` when that command failed
====================  ==========  =====  ================================================

2.3 Register port
-----------------

The register port runs on ``reg_clk`` with a four-phase request/acknowledge
handshake, described in section 5.

====================  ==========  =====  ================================================
Port                  Direction   Width  Description
====================  ==========  =====  ================================================
``reg_req``           input       1      access request, held high until ``reg_ack``
``reg_write``         input       1      1 for a write, 0 for a read
``reg_addr``          input       12     word address
``reg_wdata``         input       32     write data
``reg_rdata``         output      32     read data, valid with ``reg_ack``
``reg_ack``           output      1      one-cycle pulse: the access has ended
``reg_error``         output      1      high with ``reg_ack`` when the access failed
====================  ==========  =====  ================================================

2.4 Soft-bit bus
----------------

The soft-bit bus carries the demapper's soft bits from the west edge to the HARQ
buffer on the east edge. It has no other function in the block.

======================  ==========  =====  ==============================================
Port                    Direction   Width  Description
======================  ==========  =====  ==============================================
``softbit_in_valid``    input       1      west input, sampled at every edge
``softbit_in_data``     input       512    west input
``softbit_out_valid``   output      1      east output
``softbit_out_data``    output      512    east output
======================  ==========  =====  ==============================================

The values sampled at edge n appear on the outputs in cycle n+1, that is after
edge n+1, so the bus delays every word by exactly two cycles. Neither reset
affects it, and its outputs are unknown until two edges after the first defined
input.

2.5 Scan ports
--------------

The scan ports are used only in the scan shift mode.

==================  ==========  =====  ==================================================
Port                Direction   Width  Description
==================  ==========  =====  ==================================================
``scan_en``         input       1      shift enable, also the test enable of every clock gate
``scan_mode``       input       1      test mode: both reset synchronizers are bypassed
``scan_in``         input       40     chain inputs; chains 0 to 31 in the quadrants
``scan_out``        output      40     chain outputs
==================  ==========  =====  ==================================================

In functional mode ``scan_en`` and ``scan_mode`` are held low.

3. Command word
===============

3.1 Fields
----------

The command word holds the fields listed below. Bits 63 to 53 are ignored.

=========  ==============  ============================================================
Bits       Field           Meaning
=========  ==============  ============================================================
2:0        ``mode``        0 QPP (LTE turbo), 1 ARP (802.16 CTC), 2 channel
                           deinterleave (802.16), 3 LDPC cyclic shift (NR), 4 polar
                           bit reversal; 5 to 7 are invalid
3          ``order``       0 natural, 1 interleaved
5:4        ``kind``        0 read, 1 write, 2 read-modify-write; 3 is invalid
10:6       ``latency``     loop latency minus one, L = ``latency`` + 1, 1 to 32
13:11      ``lanes``       log2 of the active lane count P, 0 to 5; 6 and 7 invalid
26:14      ``window``      W, steps for each lane, 1 to 8,191 (LDPC: steps per entry)
36:27      ``base``        bank offset of the array, 0 to 1,023
44:37      ``first``       LDPC: first table entry
52:45      ``count``       LDPC: number of table entries minus one
=========  ==============  ============================================================

A command is invalid when a field holds an invalid code, when ``window`` is 0,
when ``mode`` is polar with ``order`` 1 and W is not a power of two, or when
``mode`` is channel deinterleave with W over 512 and P over 16. An invalid command
is accepted like any other, issues no step and completes in its turn with
``cmd_done`` and ``cmd_error``.

3.2 Elements, banks and offsets
-------------------------------

A pass works on one array of P times W elements. Element e of the array is
stored in bank e div W at bank offset ``base`` + (e mod W), taken modulo 1,024.
At step t (0 to W-1) lane l (0 to P-1) receives the element listed below. Lanes
at or above P take no part in the pass, nor do banks at or above P, or at or
above 2P in a channel deinterleave over 512 values.

========================  =========== =========================================================
Mode                      Order       Element for lane l at step t
========================  =========== =========================================================
any but deinterleave      natural     e = l*W + t
QPP                       interleaved e = pi(l*W + t), pi(i) = (f1*i + f2*i*i) mod K, K = P*W
ARP                       interleaved e = pi(l*W + t), the 802.16 CTC second step, N = P*W
LDPC                      interleaved for table entry n: e = (l*W + t + s_n) mod Z, Z = P*W,
                                      at offset ``base`` + c_n + (e mod W)
polar                     interleaved e = bitrev_m(t*P + l), N = P*W = 2^m
channel deinterleave      both        lane l's own block, section 3.4
========================  =========== =========================================================

The ARP permutation is pi(j) = (P0*j + 1 + Q(j mod 4)) mod N with Q(0) = 0,
Q(1) = N/2 + P1, Q(2) = P2 and Q(3) = N/2 + P3 (IEEE 802.16 CTC interleaver,
second step). The first step, which swaps the two bits of every other couple, is
left to the cores. For ARP, W must be a multiple of 4.

An LDPC pass visits ``count`` + 1 table entries in order, W steps each, so it
has (``count`` + 1) times W steps. Entry n, read from table address
``first`` + n modulo 256, gives the shift s_n and the column offset c_n (section
4.3), and t counts the steps within the entry. The column offset is added in
natural order too.

3.3 Code parameters
-------------------

The QPP and ARP recursions take their parameters from the recursion registers
(section 4.2), in a split form that the controller computes once per code. A
value v is taken modulo K (N for ARP) and split as (v div W, v mod W). Offset
parts must be below W and bank parts below P, in every recursion register (A, B
and C count as bank parts) and in the shift of a table entry (section 4.3).
Other values give undefined elements. The registers are set as follows.

=================  =================================  =======================================
Register           QPP                                ARP
=================  =================================  =======================================
``REC_START``      split(0)                           split(1)
``REC_STEP``       split((f1 + f2) mod K)             split(P0 mod N)
``REC_STEP2``      split(2*f2 mod K)                  split(0)
``REC_LANE``       A = f1 mod P, B = f2*W mod P,      A = P0 mod P, B = 0, C = 0
                   C = 2*f2 mod P
``REC_PERIOD1-3``  split(0)                           split(Q(1)), split(Q(2)), split(Q(3))
=================  =================================  =======================================

Lane l then starts at x = (START.bank + A*l + B*l*l, START.offset) and with the
increment g = (STEP.bank + C*l, STEP.offset). At every step x advances by g and g
by ``REC_STEP2``, in mixed radix: the offset part modulo W with a carry into the
bank part, and the bank part modulo P. The element is x, plus the period
register selected by t mod 4 in ARP mode. The reference model derives these
values from f1, f2 and P0 to P3 and checks the recursion against the formulas
of section 3.2.

3.4 Channel deinterleave
------------------------

In channel deinterleave mode every lane works on a block of its own, N = W soft
values, with d = 16 and s = ``DIL_S`` (1, 2 or 3, from the bits per carrier).
With W up to 512, lane l uses bank l. With W over 512 (at most 16 lanes), lane
l uses bank 2l + ``base`` bit 9 and the block starts at offset 0 of that bank.
At step j the offset within the block is j in natural order and, in
interleaved order, the deinterleaved index

  m = s*(j div s) + ((j + (16*j) div N) mod s),
  k = 16*(m mod (N/16)) + (16*m) div N,

which is the inverse of the two-step 802.16 channel interleaver. N must be a
multiple of 16s, as every 802.16 block is, because for other N neither map is a
permutation. An interleaved pass with ``DIL_S`` 0, or with N not a multiple of
16, runs in natural order. A block is written in interleaved order by a write
pass, received value j to offset k, into one half of the bank (``base`` 0 or
512), while the last block is read in natural order from the other half by the
next read pass.

3.5 Active lanes
----------------

P is the largest power of two that the code size allows, up to 32: for QPP the
largest that divides K, for LDPC the largest that divides Z, and for ARP the
largest that leaves N/P a multiple of 4. With these choices no step of a
supported code collides (section 6.1). The command unit does not check P
against the code.

4. Registers
============

4.1 Map
-------

Registers are 32 bits wide and word addressed. The map is listed below.
Unlisted addresses are reserved.

=============  ======================= ======  ==============================================
Address        Name                    Access  Description
=============  ======================= ======  ==============================================
0x000          ``ID``                  R       0x494C5631
0x001          ``STATUS``              R       bit 0 pass running, from edge R0 - 22 of a
                                               pass to the edge at which its ``cmd_done``
                                               rises (section 6.2), bit 1 command queued,
                                               from the edge that accepts a command until
                                               it leaves the queue (section 6.3), bit 2
                                               LDPC table locked (section 4.3)
0x002          ``FLAG_COUNT``          R/W     flagged steps since reset, 16 bits, wrapping,
                                               cleared by a write
0x003          ``PASS_COUNT``          R/W     valid commands completed since reset, failed
                                               ones included, 16 bits, wrapping, cleared by
                                               a write
0x004          ``ERROR_COUNT``         R/W     commands ended with ``cmd_error``, 16 bits,
                                               wrapping, cleared by a write
0x005          ``COLLISION_COUNT``     R/W     bank row collisions since reset, 16 bits,
                                               wrapping, cleared by a write
0x010          ``REC_START``           R/W     bits 12:0 offset, bits 20:16 bank
0x011          ``REC_STEP``            R/W     bits 12:0 offset, bits 20:16 bank
0x012          ``REC_STEP2``           R/W     bits 12:0 offset, bits 20:16 bank
0x013          ``REC_LANE``            R/W     bits 4:0 A, bits 12:8 B, bits 20:16 C
0x014 - 0x016  ``REC_PERIOD1`` - ``3``  R/W     bits 12:0 offset, bits 20:16 bank
0x018          ``DIL_S``               R/W     bits 1:0 s, 1 to 3
0x100 - 0x1FF  ``LDPC_TABLE[0-255]``   R/W     table entry n at 0x100 + n
=============  ======================= ======  ==============================================

Unused bits read as 0 and are ignored on writes. A write to ``ID`` or
``STATUS``, and any access to a reserved address, ends with ``reg_error`` and has
no effect; a read of a reserved address returns 0. Every register but the table
is reset to 0 by ``rst_n``.

4.2 Parameter copy
------------------

The command unit copies every recursion register and ``DIL_S`` together with
the command word at the edge that accepts it, and the pass uses that copy. A
register written after ``cmd_ready`` has accepted a command therefore takes
effect only for commands accepted later.

4.3 LDPC table
--------------

The LDPC shift table is a 256 x 32 single-port SRAM. Each entry holds one
column of the base graph row that a pass visits.

======  =====================================================================
Bits    Field
======  =====================================================================
8:0     shift offset part, s mod W
13:9    shift bank part, s div W
23:14   column offset c, added to ``base``
31:24   read as 0, ignored on writes
======  =====================================================================

The table is not reset. An LDPC pass reads it while it runs, so the table is
locked for any command whose ``mode`` field is 3, valid or not, from the edge
that accepts it to the edge at which its ``cmd_done`` rises. A register access
to the table while it is locked ends with ``reg_error`` and has no effect
(``STATUS`` bit 2 shows the lock).

5. Register handshake
=====================

A master starts an access by raising ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata``, and holds all four until it sees ``reg_ack``
high. ``reg_ack`` is high for exactly one cycle, and ``reg_rdata`` and
``reg_error`` are valid in that cycle. The master then lowers ``reg_req`` for at
least one cycle; the port starts no new access until it has sampled ``reg_req``
low. An access is performed in the ``clk`` domain. At the rated clocks
``reg_ack`` rises no later than the fifth ``reg_clk`` edge after the first edge
at which the register side, out of reset, samples ``reg_req`` high. In the first
access after either reset, and in an access that meets a main reset, it rises no
later than the tenth such edge.

6. Timing of a pass
===================

6.1 Steps and slots
-------------------

A pass issues one step in every cycle, without stalls. The step's P active
lanes receive their words through the read network. Settings come from
self-routing of the lanes' bank indices through the write network (section 4.1
of the plan). A step in which two lanes name one bank, or in which the routing
rule meets a conflict, is flagged: none of its lanes sees ``lane_rd_valid``, its
write-back is suppressed, ``FLAG_COUNT`` increments and the command ends with
``cmd_error``. The fabric still issues the following steps.

6.2 Cycle timing
----------------

Let edge a be the edge that accepts a command. A pass of S steps has S times
32/``RECURSION_UNITS`` slots, one a cycle, and slot n of a pass serves step
n div (32/``RECURSION_UNITS``). With 16 recursion units (the built value) a step
takes two slots. The cycles below hold for every mode, kind and lane count, with t
counting slots.

==============================  =================================================================
Event                           Edge
==============================  =================================================================
step 0 read delivered           R0 = a + 23 if the fabric is idle; ``lane_rd_data`` and
                                ``lane_rd_valid`` change at R0 and hold for cycle R0
slot t read delivered           R0 + t
lane word for slot t sampled    R0 + t + L + 1, so the lane drives it in cycle R0 + t + L
command done                    ``cmd_done`` rises at edge R0 + S - 1 + L + 7, for S slots
next pass, step 0               R0' >= R0 + S - 1 + L + 13, and R0' >= a' + 23
==============================  =================================================================

Lane l drives ``lane_wr_data`` and ``lane_wr_valid`` for a slot exactly L cycles
after the cycle in which it saw ``lane_rd_valid`` for that slot. The written word
reaches the macro at edge R0 + t + L + 6. The next pass reads nothing before all
writes of the last pass have reached the macros, so back-to-back passes at
L = 32 and W = 192 (384 slots) start 428 cycles apart. A command can be accepted while the
previous pass runs (one command is queued). Commands complete in order. An
invalid command raises ``cmd_done`` and ``cmd_error`` at edge a + 3, or one
edge after the ``cmd_done`` of the command before it if that is later.

6.3 Outcomes where requests meet
--------------------------------

The table below gives the outcome of every case in which requests can meet on
one address or resource.

====================================================  ==================================================
Case                                                  Outcome
====================================================  ==================================================
two active lanes name one bank in a step, or the      the step is flagged (section 6.1)
routing rule meets a conflict
a read and a write of one bank in one cycle, at       both take effect; the read returns the word
different addresses in different rows                 before this cycle
a read and a write of one bank row in one cycle       the read of that bank is dropped: its lane sees
(bits 7:0 of the two offsets agree)                   no ``lane_rd_valid`` for the slot, the slot's
                                                      write-back does not happen,
                                                      ``COLLISION_COUNT`` increments and the command
                                                      ends with ``cmd_error``. A write pass does not
                                                      read the banks, so its slots meet no row
back-to-back passes on one array                      the later pass reads only after every write-back
                                                      of the earlier one, so it sees them all
a command while a pass runs or drains                 queued (one deep); ``cmd_ready`` falls at the edge
                                                      that accepts a command and rises at the edge at
                                                      which that command leaves the queue: edge
                                                      R0 - 19 of its pass (a + 4 when the fabric is
                                                      idle), or the edge of an invalid command's
                                                      ``cmd_done``
``lane_wr_valid`` low in a slot                       no write; the bank keeps its word
``lane_wr_valid`` high outside a slot, or on a lane   ignored
at or above P, or during a read pass
register access to the LDPC table while it is         ``reg_error``, no effect
locked (section 4.3)
write of a recursion register while a command is      the queued or running command keeps its copy
queued or running
``rst_n`` alone, in mid-traffic                       the running and queued commands are dropped
                                                      without ``cmd_done``; writes in flight are lost,
                                                      except those that reach the macros at the first
                                                      ``clk`` edge after ``rst_n`` falls; every
                                                      register but the table is reset; the soft-bit
                                                      bus keeps flowing
``reg_rst_n`` alone, in mid-traffic                   passes continue untouched; an access in flight
                                                      may or may not take effect and gets no
                                                      ``reg_ack``
register access that meets ``rst_n``                  ends with ``reg_ack`` and ``reg_error``, or with
                                                      its whole reply when that reply was already
                                                      crossing back (section 6.4)
====================================================  ==================================================

6.4 Resets
----------

While ``rst_n`` or its synchronizer holds the main domain in reset,
``cmd_ready``, ``cmd_done`` and ``cmd_error`` are low and lane writes are
ignored. ``lane_rd_valid`` comes straight from registers, so it falls at the
first ``clk`` edge after ``rst_n`` falls and stays low until the reset ends. The main domain leaves reset at the second ``clk`` edge
after ``rst_n`` rises. ``cmd_ready`` rises at the third edge, so a command held
on the port from the first cycle after the reset ends is accepted at the fourth
edge after ``rst_n`` rises.

The register side learns of a main reset through a flag that ``rst_n`` sets
asynchronously in the ``reg_clk`` domain and that is cleared at the second
``reg_clk`` edge after ``rst_n`` rises. A request first sampled at the first or
the second ``reg_clk`` edge after ``rst_n`` rises therefore still fails. A request seen while the flag is set, or
in flight when it is set, ends with ``reg_ack`` and ``reg_error``, except that
an access whose reply was already crossing back when the flag was set can end
with that whole reply. A failed access has no effect on the registers, which
the reset clears anyway. A table
write that meets a main reset may have been performed, so the controller must
write that entry again. The main domain performs no request whose ``reg_req``
it has not seen low since its reset ended.

While ``reg_rst_n`` or its synchronizer holds the register side in reset,
``reg_ack`` and ``reg_error`` are low and no request is taken. The register side
leaves reset at the second ``reg_clk`` edge after ``reg_rst_n`` rises, and a
request held from the first cycle after the reset ends is then taken.
