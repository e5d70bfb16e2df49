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
      in flight. The write is done unreported or                  domain asynchronously, and every access      ``test=reg_reset``,
      acknowledged with an error although it took                 that meets it ends with ``reg_error``. The   ``test=softbit``,
      effect. A blanket reset also dropped about                  soft-bit stations have no reset (interface   ``make model``
      100 soft-bit words.                                         specification, section 6.4).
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
