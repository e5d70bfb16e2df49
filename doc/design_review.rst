.. ==========================================================================
.. design_review.rst : review findings of the plan and their tests
.. ==========================================================================

==========================
Jerboa-ILV design review
==========================

The plan of Jerboa-ILV was reviewed before any design work by engineers who had
no part in it and who read only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets and reported the faults that
they could show, R1 to R8. A second round reviewed the plan later and found
S1 to S6. Every fix stands in the Jerboa-ILV specification or the Jerboa-ILV
interface specification, and no requirement was eased. Later work that changes
the architecture is reviewed in the same way and added here. Changes that the
implementation runs forced on the floorplan are listed as F rows, with the run
that showed the fault.

1. Findings
===========

The findings are listed below with the test or run that covers each. Testbench
runs are named by their plusarg (``test=NAME``). ``make model-check`` is the
reference model's check over every supported size of every mode, and
``make model`` runs the two Murphi models.

====  ===============================================  =========  ===========================================  ==============================
Item  Failing case                                     Severity   Fix                                          Covered by
====  ===============================================  =========  ===========================================  ==============================
R1    A 32-entry replay line written every cycle has   serious    The SRAM lines give L - 1 cycles for L = 2   ``test=latency`` (L = 1, 2
      only 31 delays free of a same-cycle read and                to 32, and L = 1 passes them by through one  and 32, write-backs checked
      write of one entry. At L = 32 (or L = 1 with                register (specification, section 5.4).       against the model),
      a delay of L - 1) step s is written back with                                                            ``make model``
      the addresses of step s - 32, unflagged.
R2    K = 6,144, L = 32, a natural pass and then an    serious    Pass fence: a pass reads nothing before      ``test=workload``,
      interleaved pass with no gap. The second pass               every write-back of the pass before has      ``test=latency`` (L 32 then
      reads 160 words of each half-iteration before               reached the macros (specification, section   8), ``make model``
      the first has written them back. With L                     5.5).
      falling from 32 to 8, two write-backs meet on
      one bank port.
R3    The write path took 7 cycles from the lane port  serious    The top has no input registers on the        RTL assertions of both
      to the macro, because the top also registered               networks, so stages 3 to 5 take the          6-cycle bounds in every run,
      its network inputs.                                         quadrants' registered outputs (section       port edges in
                                                                  5.2).                                        ``test=workload`` and
                                                                                                               ``test=latency``, placed
                                                                                                               timing of the top
                                                                                                               (quadrant output to top
                                                                                                               output, all four
                                                                                                               placements)
R4    Sizes that are not a multiple of 32 collide on   serious    The command names P, a power of two chosen   ``make model-check``,
      32 lanes (NR LDPC, Z = 208, shift 17, step 5:               by the code size (interface specification,   ``test=small``,
      lanes 15 and 31 both on bank 0), as do 61 of                section 3.5).                                ``test=modes``
      the 188 LTE sizes.
R5    Setting each switch by its own input's tag       moderate   Self-routing rule with the upper input       ``make model-check``,
      flagged every step of a polar bit reversal.                 deciding in stages 0 to 3 and conflicts      ``test=modes`` (polar),
                                                                  checked in stages 4 to 8 (section 4.1).      ``test=collide``
R6    ``rst_n`` alone for 2 ns with a register write   moderate   ``rst_n`` sets a flag in the ``reg_clk``     ``test=main_reset``,
      in flight. The write is done unreported or                  domain asynchronously, and an access that    ``test=reg_reset``,
      acknowledged with an error although it took                 meets it ends with ``reg_error`` or, when    ``test=softbit``,
      effect. A blanket reset also dropped about                  its reply was already crossing back, with    ``make model``,
      100 soft-bit words.                                         that whole reply. The soft-bit stations      ``make
                                                                  have no reset (interface specification,      check-register-crossing``
                                                                  section 6.4).
R7    A register write to the LDPC table during an     moderate   Such an access ends with ``reg_error`` and   ``test=registers``
      LDPC pass either waits indefinitely or makes                has no effect (interface specification,
      a step rotate by a stale shift.                             section 4.3).
R8    About 1,176 signals cross the die centre line    moderate   The two replay SRAMs of the switch-setting   top placement and
      in the 48 um spine. Two replay SRAMs at the                 unit stand at the west end, and part of the  global-route runs
      centre leave fewer M4 and M6 tracks than that.              crossing may use M6 over the quadrants'      (congestion map, overflow)
                                                                  SRAM arrays.
S1    Replay SRAMs keep old entries. When L rises      serious    Each line counts the cycles since the        ``test=latency``,
      between passes (2 then 32), or after a reset,               pass's first entry and masks its output      ``test=main_reset``,
      a line returns steps of an earlier pass and                 until L - 1 cycles have passed (section      ``test=hazards``,
      writes them back.                                           5.4).                                        ``test=reset_edges``,
                                                                                                               ``make model``
S2    K = 6,144, L = 11, interleaved: a bank reads     serious    Word select on offset bits 9:8, so arrays    ``test=collide``, ``test=hazards``,
      and writes one SRAM row in the same cycle, and              of up to 256 offsets never meet. Longer      ``make model-check`` (counts
      the two-port macro does not guarantee the read.             arrays (ARP N = 2,400, deinterleave over     the remaining cases)
                                                                  256, some LDPC layouts) drop the read, with
                                                                  ``COLLISION_COUNT`` and ``cmd_error``
                                                                  (section 3.2).
S3    The top's IR-drop check left out the current of  moderate   The top's sign-off counts each hardened      ``ir`` check of the top's
      the four quadrants, which flows through the                 quadrant with the power of its own run, the  sign-off
      top's grid.                                                 default for a hardened block, so the top's
                                                                  1.5% is judged with the quadrants' load.
S4    A deinterleave block of 576 values does not fit  serious    Blocks over 512 values pair two banks for    ``test=modes``
      a 512-word half of a bank.                                  each lane, on at most 16 lanes (interface
                                                                  specification, section 3.4).
S5    ``lane_wr_valid`` had no path to the bank, so a  serious    A 17th bit through the write network gates   ``test=collide``
      slot returned with the valid low was written.               the bank write (section 4.2).
S6    A queued command could run with the parameters   serious    The parameter registers are copied at        ``test=registers``
      written for the next command.                               acceptance (interface specification,
                                                                  section 4.2).
F1    The quadrant at 53% with the replay SRAMs in     serious    The replay SRAMs stand in a column east of   global route of runs 8, 10,
      its spine band and abutting bank SRAMs: no                  the banks, a channel crosses the array       12 and 26 (runs/index.rst),
      global route converged (7,290 overflowing                   between the two SRAMs of each column. With   ``make check-floorplan``
      cells after three iterations). M2 and M4 end                16 recursion units the quadrant starts at
      at every SRAM, and the replay SRAMs took 19 of              the 53% of the requirements
      the spine band's 26 um where the bank-side                  (specification, section 8.5).
      network stages cross it.
====  ===============================================  =========  ===========================================  ==============================

Sections without a document name refer to the Jerboa-ILV specification.

2. Clock gating of release 1.1
==============================

The clock gating of release 1.1 was reviewed while its RTL landed: the gating
rules (every gate an ``ilv_clock_gate`` with its test enable on ``scan_en``,
each SRAM port gated by its own registered enable, register groups of 8 or more
flops gated by their load condition with the reset in the enable), the SRAM
gates of commit 2f2db67 with the flow and checks of release 1.0 at that commit,
the replay and bank gates of commits a7b40ed and 3a7e167, the top's gates of
commits 4c21f49, c035b3c and df3fecc, the quadrant's gates of commit 66d899f,
the gating check of commits 2b72c00 and 103ef9f, and the clock tree of commit
48b0196 with the shorter tree planned for release 1.1. The cases were worked on
the quadrant synthesized at 2f2db67, on small placed blocks, on the Liberty
views, on the workload activity of run 45, on the pipeline model, and by
comparing every output of the top at every edge with release 1.0 in all twelve
testbench runs. Resets through the gates, the replay lines at L = 1, 2 and 32
with back-to-back passes, the pass fence and a reset in mid-pass, and the gates
in Verilator, in Icarus and in the sign-off's gate-level simulation of the
synthesized quadrant (every run from four starts) showed no fault beyond those
below. Every testbench run passes at the head of each branch and on their
merges. The findings are listed below with the test or run that covers each.

====  ===============================================  =========  ===========================================  ==============================
Item  Failing case                                     Severity   Fix                                          Covered by
====  ===============================================  =========  ===========================================  ==============================
G1    The clock tree step (flow/cts.tcl) takes every   serious    The step keeps the gate output on the macro  ``make check-gating`` (SRAM
      SRAM clock pin off its net and hangs it on a                pin, hangs the gate on the tree and places   clocks) on each level's
      buffer from the leaf net of the registers that              it beside the pin. Done at commit 48b0196,   database after the tree, which
      feed the macro. Since commit 2f2db67 that net               whose step also stops on an SRAM clock pin   fails when a read clock is
      is the wrapper's gate output. On a placed block             without a gate.                              moved to the free clock
      of one line SRAM and its two gates, the step                                                             (``bad-gating``). Sign-off
      put both macro pins on the free leaf net and                                                             power then shows the saving.
      left both gate outputs without a load, so the
      38 SRAM ports of a quadrant and the 5 of the
      top would again be clocked in every cycle.
G2    Every gate maps to ICGx1_ASAP7_75t_L. Driving a  serious    The flow sizes the SRAM gates to ICGx4 (55   Sign-off clock-pin slew and
      macro clock pin (25 fF) with no wire, it gives              ps of delay and 58 ps of slew at SS, 38 ps   hold at FF. To be added: slew
      141 ps of delay and 218 ps of slew at SS, 140               of slew at TT, 29 ps at FF), or each gate    and arrival of every SRAM
      ps of slew at TT, where sign-off allows 60 ps               drives its pin through the pin's own BUFx4.  clock pin in the clock tree
      at a clock pin, and 66 ps of delay at FF, which             Commit 48b0196 places each SRAM gate beside  report.
      the hold of every SRAM input must then cover.               its pin and sizes it to its load.
G3    A replay line writes its 32x46 in every cycle,   serious    The write gate of each line takes its        ``make check-gating``
      so ilv_delay_line ties its write gate's enable              enable from a register, so that the port     (constant enables), which
      to 1 and synthesis ties ENA to a TIEHI cell.                keeps its gate and is timed. Done at commit  fails on the quadrant
      OpenSTA passes no rising edge through a gate                a7b40ed, where the register also skips the   synthesized at 2f2db67 with 3
      whose enable is held at 1. In the quadrant                  writes that G11 shows to be safe.            of 39 enables at 1.
      synthesized at 2f2db67, with its functional                                                              ``make model`` with the seeded
      constraints, 294 of the 2,616 SRAM input pins                                                            fault murphi_idle_not_written
      (every write pin of the three lines) have no                                                             (stale write-back in 35,527
      timed path, and check_setup reports none of                                                              states).
      them. The flow then repairs neither their setup
      nor the 55 ps of SRAM hold, which sign-off
      times. The gate saves nothing, and skipping
      writes is not safe by itself: written only in
      cycles that issue a step, a line writes back a
      stale entry (G11).
G4    The shift-mode hold rounds of flow/eco.tcl and   serious    Both rounds hold the SE pin of every gate    Sign-off hold in shift mode at
      flow/eco_budget_hold.tcl hold scan_en at 1, and             at 0 after setting scan_en, as               FF. To be added: each round
      with it the SE pin of every gate, so OpenSTA                flow/quadrant_floorplan.tcl does. Done at    logs how many scan flops have
      passes no clock through any gate. In the                    commit 441df26, in the final reports too.    a timed path into SI, which
      synthesized quadrant, 171 of the 460 flops of                                                            must equal the number of scan
      u_control (those behind the parameter gate) and                                                          flops.
      all 2,616 SRAM input pins then have no timed
      path. With the gates' SE pins held at 0, as the
      floorplan check and the flat timing script hold
      them, all are timed again. A chain link into a
      gated flop, whose clock comes later by the
      gate's delay, gets no shift hold repair, while
      sign-off times it at FF.
G5    In release 1.0 lane_rd_data is zero in every     serious    The port's zero word is kept, and the        ``make check-port-trace``:
      lane-cycle without lane_rd_valid outside a main             interface specification states it (section   every top output at every edge
      reset (1,072,389 such lane-cycles in                        2.1). Every read-side data stage, from the   against release 1.0 in all
      test=workload, modes, collide, hazards and                  bank's read word to the lane output, loads   twelve runs, which fails on a
      latency), because a bank without a read sends a             in a slot, in the cycle after one and in     held lane word (tests/cases)
      zero word through the networks. At commit                   reset, so that it returns to zero one cycle  and passes at b089af9. The
      a7b40ed the bank's read word loads only in a                after its slot, as the middle network of     RTL assertion was not added.
      slot and otherwise keeps the last word, and at              commit 4c21f49 already does.
      66d899f the lane output word loads only beside
      its valid bit. Every output of the top,
      compared at every edge with release 1.0 in all
      twelve runs, is equal at 2f2db67, while at
      a7b40ed lane_rd_data differs in eleven runs
      (3,992 edges of test=workload, with 72,464 of
      its 88,416 invalid lane-cycles nonzero). With
      66d899f merged the differences stay in
      lane_rd_data alone. Every run still passes,
      because the bench reads lane_rd_data only
      beside lane_rd_valid.
G6    The goal of 70% of flops behind a gate needs     moderate   The switch-setting and middle-network        Flop and gate counts of the
      3,451 of the top's 4,930 flops. The two soft-               pipelines are gated by their step and valid  top's synthesis
      bit stations (1,026 flops) cannot be gated,                 bits although they save little, and the      (runs/cell_counts.txt).
      because the bus delays every word, valid or not             stations are listed as ungated with this
      (interface specification, section 2.4), and                 reason. Done at commits 4c21f49 to df3fecc
      test=softbit checks the data in every cycle.                (1,713 of 1,808 and 1,184 of 1,200 flops,
      The other 3,904 flops must then be gated to                 73.9% of the top's 4,964).
      88%, including the switch-setting unit (1,783
      flops, loaded in the 81% of workload cycles
      that issue a step) and the middle network
      (1,192), which the list of registers that may
      stay ungated would leave free.
G7    The top counts each quadrant at 64.3 mW (its     moderate   The top's goal is planned on register gates  Power of both sign-off runs,
      power_mw less macro_power_mw plus the 43.0 mW               alone. Each group's saving is estimated      and the check of the per-copy
      of the requirements' SRAM figures). The SRAM                from its enable's duty in test=workload      figure against the quadrant's
      gates lower both terms by the same 79.7 mW, so              before it is gated, and the per-copy figure  run (scripts/drop_sum.tcl).
      they bring the quadrant from 182.05 to about                of the top is derived again from the gated
      102.3 mW but leave the top's figure alone. The              quadrant.
      top's own gates save 3.03 mW at the LDPC table,
      which test=workload never accesses, and 0.35 mW
      at its two lines (read in 94% of cycles), which
      leaves 303.65 mW. The 13.65 mW still missing to
      the goal of 290 mW must come from register
      gates, out of 73.4 mW of flop and clock-tree
      power in the four quadrants and the top, or
      19%.
G8    The tree of release 1.1 is a designed trunk.     moderate   Gated leaves are balanced against the free   ``make check-skew`` at SS and
      With its tap nets listed to the tree builder,               leaves of their tap, by a matching delay on  FF.
      gated branches are not balanced, and a gate                 the free ones or by a gate one level up
      ahead of a leaf buffer adds its own delay to                with its branch built below it.
      that leaf, about 35 ps at SS for ICGx1 into 4
      fF. With the 81.8 ps of flat skew of release
      1.0 at SS, a gated leaf at the late end gives
      about 117 ps against the limit of 100 ps.
G9    Enable setup at SS (888 ps, 27 ps of             minor      A gate of a group spread along the spine     To be added: the worst path
      uncertainty, 5% OCV, ICG setup 50 ps, clock to              takes its clock below the delay matching,    into each gate's enable at SS,
      output 87 ps) on the release 1.0 tree: a bank               as the pass-copy gate of release 1.0 did     per level, in the record of
      SRAM gate whose enable comes straight from its              (444 ps), or its enable is registered        the first placed run, with the
      register (launch up to 338 ps, gate clock from              beside it. The tree of release 1.1 (480 ps   middle subnetworks' enables
      241 ps) keeps +597 ps, and a quadrant gate just             at most) leaves +153 ps in the same case.    named.
      below the clock pin (30 ps) with three
      registers ORed across half the quadrant keeps
      +333 ps. A top gate ahead of the spine's delay
      matching (about 100 ps), with an enable from a
      spine register at 665 ps through an OR and 150
      um of spine, keeps only +31 ps. At commit
      4c21f49 each middle subnetwork takes its gate
      enables from the valid bits of rd_to_top and
      wr_to_top straight from the quadrant pins,
      whose top side kept only 26.6 and 62.7 ps at SS
      in run 43.
G10   At commit 4c21f49 each middle subnetwork's       moderate   Each side also loads for the first few       ``make check-port-trace``,
      output words load only while a valid word                   cycles after its reset copy rises, until     which found 51 edges in
      arrives or is held. A main reset clears the                 the zero words that follow a reset have      test=reset_edges at a199f5c
      valid bits, so the words that the quadrants                 arrived from the quadrants.                  and none at b089af9.
      still send after it are not taken, and the last
      words before it stay. In test=reset_edges
      lane_rd_data then differs from release 1.0 at
      40 edges (1,548 to 1,567 and 2,107 to 2,126,
      the 20 edges after each short rst_n pulse),
      with lane_rd_valid low. The other eleven runs
      are equal at every edge.
G11   At commit a7b40ed a line writes an entry only    minor      The specification and the pipeline model     ``make model``: the pipeline
      when it is active (a nonzero settings word, or              take the rule of a7b40ed, with the two       model with the rule passes in
      an address with its enable) or one of the 32                shortened fills as seeded faults.            1,607,836 states, and the
      inactive entries after the last active one, and                                                          seeded faults
      reads only when an entry of the window is                                                                murphi_fill_one_short and
      active. The specification (section 5.4, rule 7                                                           murphi_no_fill each end in a
      of section 13.1) and the pipeline model still                                                            stale write-back (73,051 and
      write every entry, so ``make model`` no longer                                                           29,273 states).
      checks the rule that the RTL uses. The pipeline
      model with this rule (a fill of 4 rows at its
      size) finds no error in 1,607,836 states, and
      finds a stale write-back without the fill and
      with a fill one row short.
====  ===============================================  =========  ===========================================  ==============================
