.. ===========================================================================
.. design_review.rst : review findings and their fixes
.. ===========================================================================

=========================
Design review findings
=========================

The implementation plan was reviewed twice by reading, against the
requirements and the chip limits. Each finding below is stated as the case
that fails, with its severity, the fix now in the design, and the testbench
run or layout run that covers it. Runs named ``test=...`` are runs of the
top-level testbench.

1. First review
===============

The following table gives the findings of the first review.

=====  ==================================================  ========  ====================================================  ==============================
No.    Failing case                                        Severity  Fix                                                   Covered by
=====  ==================================================  ========  ====================================================  ==============================
R1     A trigger wait between two back-to-back segments    high      Every FIFO entry carries a tag (start, wait,          ``test=review``
       could not reach the hub, because the words of                 trigger source, length).                              ``test=triggers``
       the second follow the first in the FIFO with
       nothing marking its start.
R2     The sizing rule could pick a FIFO depth at which    high      The depth is chosen only among depths at which        ``test=workload``
       32-sample segments no longer chain without a gap.             32-sample segments chain without a gap.
R3     With the FIFO full, an engine word waits in a       medium    Engines read only with room downstream, the SRAM      ``test=traffic``
       DOUT register, and an SPI read of that bank                   and DOUT clocks are enabled by either access, and
       replaces it.                                                  SPI words go to a separate read-back register.
R4     A free-running divider lets a divider-8 stream      medium    The decision restarts every divider phase.            ``test=dividers``
       start up to 7 clocks after a divider-1 stream.
R5     The frame reset cleared the SPI holding registers   high      Holding registers and the request toggle are          ``test=frames``
       before the core captured them, and a read cut                 cleared only by the chip reset. Each request
       short left a stale response.                                  carries a sequence bit that its response returns.
R6     The SPI domain could not leave the chip reset       high      The SPI domain takes ``rst_n`` directly and leaves    ``test=chip_reset``
       without ``spi_sclk``, losing the first bits.                  it at once.
R7     A stream reset of the sample domain alone left      high      One stream reset covers both domains and is           ``test=stream_reset``
       the engines pushing words that armed out of step.             released when both have released it. The settings
                                                                     are copied again before the hub may arm.
R8     A core soft reset cleared the bridge that wrote     high      The stream reset leaves the register file and the     ``test=stream_reset``
       it, so the write repeated without end.                        bridge running, and its bit clears itself.
R9     ``spi_cs_n`` (a scan input) and reset               medium    In test mode every asynchronous reset pin is driven   scan shift simulation
       synchronizers on a chain reset the design                     from ``rst_n`` alone.
       while shifting.
R10    ``run`` falling and rising restarted the streams    medium    ``run`` low asserts the stream reset, the hub stops   ``test=stream_reset``
       through separate pointer synchronizers, a cycle               all three streams on one edge, and a restart goes
       apart.                                                        through armed heads and one decision.
R11    ``rst_n`` falling in the SRAM address hold window   medium    SRAM input flip-flops have no asynchronous reset,     ``test=frames``
       during an SPI write mixed the written address.                and the memory path is cleared by a reset
                                                                     synchronized on both edges.
R12    The spine could not hold the gain lanes, FIFOs      high      Each stream's bank mux, gain lanes, packing and       runs R2 and R3
       and hub at the planned utilization.                           FIFO storage sit in a band beside its strip. The
                                                                     spine keeps the hub and the vertical buses.
R13    The plan's layer directions were the reverse of     medium    TopMetal2 straps horizontal, TopMetal1 straps         ``make check-bus-plan``
       the kit's.                                                    vertical, buses on Metal4 and TopMetal1 vertically,
                                                                     on Metal5 horizontally.
R14    The planned outline ended above 56%                 medium    The outline is set at freeze from the measured        ``make check-floorplan``
       utilization.                                                  areas of the first routed layout.
R15    The unit estimates did not reach 31,000 cells.      medium    Counted at the first synthesis. The depth rule of     run S1
                                                                     R2 applies and the plan states the corrected size.
R16    Hold at the SRAM inputs was not budgeted.           medium    Hold buffers at the SRAM input pins, repaired after   sign-off hold, run R4
                                                                     the clock tree at both corners.
=====  ==================================================  ========  ====================================================  ==============================

2. Second review
================

The following table gives the findings of the second review.

=====  ==================================================  ========  ====================================================  ==============================
No.    Failing case                                        Severity  Fix                                                   Covered by
=====  ==================================================  ========  ====================================================  ==============================
S1     A first segment without a trigger wait starts on    high      Whenever the streams are idle, every segment starts   ``test=review``
       each stream as soon as its own words arrive, so               through the decision once all three heads are
       the pattern bus leads the DACs.                               armed. A segment without a wait only omits the
                                                                     trigger condition.
S2     With different dividers the segment length has      high      One segment length, counted in sample clocks. Each    ``test=review``
       no single meaning, and either a queue fills or a              engine fetches only the words that its divider
       stream idles.                                                 needs, and all three switch at that count.
S3     The stream reset cleared the DOUT registers and     high      DOUT registers, their marks and ``mem_port`` are on   ``test=review``
       the read-back path, so memory reads with ``run``              the chip reset only. The stream reset discards
       low returned nothing.                                         only the engines' own reads.
S4     The SPI domain left the chip reset only after two   high      As R6, the SPI domain leaves the chip reset at once   ``test=chip_reset``
       clock edges inside the first frame, so its first              when ``rst_n`` rises.
       two command bits were lost.
S5     ``rst_n`` released in mid-frame turned the rest     high      Two flags that only ``spi_cs_n`` clears mark a        ``test=frames``
       of the frame into a new command.                              frame whose bit counter a reset has cleared, and
                                                                     the rest of it is ignored. A reset that ends before
                                                                     the frame's first clock edge leaves it whole, as
                                                                     the interface specification states.
S6     ``rst_n`` asserted just before a clock edge could   medium    The memory path is cleared by a reset synchronized    ``test=frames``
       clear the station that feeds the SRAM inputs in               on both edges, after the SRAM cycle in progress.
       part, with write enable still set.
=====  ==================================================  ========  ====================================================  ==============================

3. Mutant survivors
===================

The sign-off draws 30 mutants over all modules and 20 more in control logic
and asks that the testbench catch 26 and 14 of them. The following table
gives each mutant that the testbench did not catch in an earlier run, the
stated behaviour that a test could show, and the test now in place. The
verdicts are those of the mutant check run on this testbench, with the SRAM
access rule in its macro model (runs/signoff.rst, section "Release 1.1").
The reasons for the survivors come from reading the RTL and, for number 5,
from a probe of all twelve runs.

=====  ==================================================  ==================================================  ==============================
No.    Mutant                                              Stated behaviour that a test can show               Verdict and test
=====  ==================================================  ==================================================  ==============================
5      Wave A bank 1: the wrapper's read enable stuck      The SRAM access rule (implementation                caught by the access rule's
       at 1, so writes also read (write-through to         specification, section 2.1): ``A_WEN`` and          check in the macro model; the
       ``A_DOUT``).                                        ``A_REN`` never both high. No register captures     two release 1.1 runs name
                                                           ``A_DOUT`` in a write cycle, so no pin shows it.    ``test=review`` and
                                                                                                               ``test=start_state``. From a
                                                                                                               start of zeros, a probe of three
                                                                                                               runs saw each fail on it.
10     Wave A lane 2: ``flags_sum`` loses its reset.       None. ``slot_out`` loads ``flags_sum`` only when    survives, within the bar's
                                                           ``lane2_valid`` is set, which follows               allowance
                                                           ``lane1_valid`` by one clock, and that edge has
                                                           already written ``flags_sum``; all valid bits
                                                           are reset. It is written before it is read.
11     Scan output mux 0: the scan input stuck at 0.       None. The RTL ties that input low through a tie     survives, within the bar's
                                                           cell that stands in for the chain's last flop       allowance
                                                           until the chains are stitched, so the mutant
                                                           changes nothing; the proof cuts the tie cell out
                                                           and cannot show that.
15     FIFO B: the write guard ``wr_free != 0`` stuck      None reachable. An engine issues a read only when   survives, within the bar's
       at 1.                                               the FIFO has room for every word in flight, so no   allowance
                                                           write arrives while ``wr_free`` is 0; only a
                                                           forced write inside the design could show it,
                                                           which the testbench may not make.
22     Stream control: ``settings_hold_final`` loses its   None. The settings copy starts in the first         survives, within the bar's
       reset.                                              clock after reset and writes the flag together      allowance
                                                           with the toggle; the sample domain reads it only
                                                           on a toggle change. It is written before it is
                                                           read.
91     Sequencer: ``access_enable`` stuck at 1 in the      None found. The fetch is due only after the         control draw, survives within
       fetch condition.                                    stream reset's release, which follows the memory    the bar (17 of 20, bar 14)
                                                           path's release.
100    Register file: ``bus_request`` stuck at 1 as the    None found. ``read_word`` is taken only with the    control draw, survives within
       enable of ``read_word``.                            response to a request, when the enable was set.     the bar
102    Stream control: the pattern idle value copied       None found. After the final settings copy the       control draw, survives within
       also after the stream release.                      sample domain takes no further copy, so the         the bar
                                                           frozen value on the pins does not change.
=====  ==================================================  ==================================================  ==============================

The design and the sign-off's draw were not changed for any of these. The
reasons for 91, 100 and 102 were found by reading the RTL only; no probe
was run for them.

4. Review of ECO 1
==================

The change of revision 2 (implementation specification, section 8, and
interface specification, section 5.1) was reviewed by reading, against the
requirements, before the patch was written. The reviewer had the
requirements, that section and the interface specification, and no RTL.
The following table gives each finding, what was changed in the plan, and
the test or run that covers it. Runs named ``test=...`` are runs of the
revision 2 testbench.

=====  ==================================================  ========  ====================================================  ==============================
No.    Failing case                                        Severity  Fix                                                   Covered by
=====  ==================================================  ========  ====================================================  ==============================
E1     A register loaded from an address that already      high      None needed in the design: the execute address        ``test=errors`` (``HALT`` at
       holds the next fetch reads 0x101 after ``JUMP``               holds the executing instruction through its           0x1D after ``JUMP`` 0x1B, and
       0x010 to 0x100 and ``HALT`` at 0x100.                         execute cycle, and ``SEQ_PC`` loads it in that        at 0x22 after an ``ENDLOOP``
                                                                     cycle. The plan now says so.                          that loops back)
E2     If the stream reset cleared the sequencer           high      The plan states that the core domain's stream         sign-off timing (setup and
       asynchronously, ``SEQ_PC`` could sample a                     reset is asserted and released by a ``clk_core``      recovery into the new
       half-cleared address when ``run`` falls.                      register, so the new register samples the             registers); ``test=stream_reset``
                                                                     sequencer synchronously and the path is timed.
E3     Clearing with ``STATUS.HALTED`` would keep the      medium    ``SEQ_PC`` clears at every start, whether the         ``test=stream_reset`` (a start
       old value across a start after a stop that was                sequencer had halted or not. The interface            after ``run`` fell mid-program);
       not a halt.                                                   specification now states that ``HALTED`` and          ``test=errors``, ``test=review``
                                                                     ``SEQ_PC`` hold through the stream reset.             (reads with ``run`` low)
E4     0x000 at a start cannot be told from a halt at      low       Software reads ``STATUS`` with it; a read whose       ``test=chip_reset``;
       address 0, and a read across a start may return               frame spans a start may return either value.          the 0x000 state is accepted,
       either value.                                                                                                       not required (weakness)
E5     The read window ends at bit 31, not bit 32, and     low       Window corrected; the specification says that         reads while running in
       ``SEQ_PC`` runs ahead of playback.                            ``SEQ_PC`` gives the sequencer's position.            ``test=registers``,
                                                                                                                           ``test=traffic``,
                                                                                                                           ``test=workload``, ``test=review``
E6     Synthesis could infer a clock gate for the          medium    Checked at synthesis: the nine registers have an      the ECO record; sign-off
       enabled register, a new clock tree cell.                      input multiplexer and no clock gate.                  ``frozen`` (clock tree)
E7     Clock, reset and scan hookup were not stated;       medium    Clock from a leaf with fanout to spare, reset from    sign-off ``slack``,
       new sinks change leaf arrivals, and scan links                the core reset after its test-mode multiplexer,       ``electrical`` and the ``shift``
       can make shift hold paths.                                    scan enable from its tree, and one stitched link;     mode; the scan shift
                                                                     shift hold is timed by the sign-off.                  simulation of revision 2
E8     Frozen items were incomplete, and buffers and       medium    Section 8.3 adds the wiring of unchanged nets and     sign-off ``frozen`` and
       diodes were not allowed for.                                  counts buffers; the revision 2 configuration has      ``goals``
                                                                     goals on the frozen figures.
E9     The interface specification still gave one          medium    Both revisions' ``ID``, ``SEQ_PC``, writes to         ``test=registers``
       ``ID`` and 0xF as reading 0.                                  read-only registers and chain 2 of revision 2 are
                                                                     now specified.
E10    Reset cases of the requirements were not named      low       Chip reset with ``run`` high and low, reads with      ``test=chip_reset``,
       for the new register.                                         ``run`` low after a halt and after a stream reset     ``test=stream_reset``,
                                                                     pulse.                                                ``test=errors``
=====  ==================================================  ========  ====================================================  ==============================

Two further points from the review stay as stated weaknesses. The cones are
copied whole, so the 1.1 gates that fed the replaced register inputs remain
in the layout with unloaded outputs, and they serve no function. After an
SPI write of the instruction memory while a program runs, the word read
back at ``SEQ_PC`` need not be the one that executed.

5. Review of the spare cells and ECO 3
======================================

The spare plan of revision 3 and the change of revision 4 (implementation
specification, sections 9 and 10, and interface specification, sections 5,
5.2, 7.2 and 9) were reviewed by reading, against the requirements, before
the patch landed. The reviewer had the requirements and those sections, and
no RTL, patch or layout. The following table gives each finding, what was
done, and the test or run that covers it. Runs named ``test=...`` are runs
of the revision 4 testbench.

=====  ==================================================  ========  ====================================================  ==============================
No.    Failing case                                        Severity  Fix                                                   Covered by
=====  ==================================================  ========  ====================================================  ==============================
M1     The nearest clock leaf of a new flip-flop may lie   high      The connection script takes leaves only from the      the connection log of run E3;
       behind a clock gate, which would lose the copy                domain's free-running tree and stops if that tree     sign-off ``frozen``
       that carries the flag.                                        starts at a clock gate. Section 10.2 says so.         (clock tree)
M2     The nearest reset net may be the stream reset, or   high      The script stops unless the reset tree starts at the  the connection log of run E3;
       a net ahead of the test-mode selection.                       domain's chip reset after its test-mode multiplexer.  ``test=stream_reset``,
                                                                                                                           ``test=chip_reset``
M3     Nothing would prove the layout netlist equal to     high      None needed: the sign-off of revision 4 proves the    sign-off ``equiv``, ``lvs`` and
       the patched RTL, so a tie on the wrong pin or a               final netlist against the patched netlist and the     ``rtl`` of run E3-S
       NAND on the wrong term could pass.                            patched RTL, and runs LVS on it.
M4     Events after saturation need 65,535 missed          high      The testbench saturates the count with pin events,    ``test=triggers``; the fault
       events first, too long for a run.                             six missed events a segment over 10,934 segments      ``missed_trigger_saturated``
                                                                     (4.6 ms simulated), and checks the bit after a        fails it
                                                                     clear at 0xFFFF on every source.
M5     The chain of ``errors[6]`` and the chain lengths    medium    Interface specification, section 9, gives chains 3    the scan shift simulation of
       were not stated.                                              and 4 and their growth.                               revision 4
M6     Tapping the trigger decision nets loads a path of   medium    The tap adds one NAND2 input to two nets of fanout    sign-off ``slack``; the
       the trigger latency, with no repeater possible.               one and two; the latency is checked on the layout.    netlist latency checks of
                                                                                                                           revision 4
M7     It was not stated whether a copy takes the count    medium    Section 10.1 now states it: the count before the      ``test=triggers``
       before or after an event in the copy cycle.                   edge, so the event and its flag go with the next
                                                                     copy together.
M8     A copy handshake on the stream reset could clear    medium    The handshake is on the chip reset only; section      ``test=stream_reset``
       ``MISSED`` or set a cleared bit again.                        10.1 says so.
M9     The new crossing needs the constraints and          medium    ``missed_flag_hold`` is declared beside               sign-off ``crossings`` and
       declaration of ``missed_hold``.                               ``missed_hold`` in the configuration of revision 4.   ``slack``
M10    New loads could take a net over the fanout limit    medium    The script takes tree nets under the limit; the       sign-off ``electrical``
       of 8.                                                         other nets read had five loads or fewer.
M11    Short new paths can miss hold at the fast corner,   medium    None needed unless the sign-off shows a miss: the     sign-off ``slack`` (hold, both
       in function and in shift, with weak repair.                   chain links join neighbours on the same tree, and     modes)
                                                                     the spare buffer can add delay.
M12    Antenna repair is not allowed, and no DRC waiver    medium    The router may change layers; the route stage stops   sign-off ``antenna``, ``drc``
       exists.                                                       on an antenna violation.
M13    Spare flip-flops have no clock and are in no        medium    The interface specification now says "every           sign-off of revision 3
       chain; timing and equivalence of revision 3 must              flip-flop in use"; the sign-off of revision 3 runs
       accept them.                                                  on the layout netlist.
M14    The tie split of a group was not given.             low       The group has five tie cells with at most eight       sign-off ``electrical``
                                                                     loads each (section 9.1).
M15    A missed trigger must not halt playback through     medium    None needed: ``error_flag`` drives only the           ``test=triggers``
       ``error_flag``.                                               ``error`` pad.
M16    A trigger in the cycle in which the last head is    low       Left as specified: the event is either counted or     none (weakness)
       armed has no stated outcome.                                  starts the segment.
M17    It was unclear whether the software trigger is a    low       Section 7.2 now names the software trigger as a       ``test=triggers``
       source.                                                       source.
M18    The 108 ns bound lies between internal edges.       low       Left as specified; the testbench checks it from the   ``test=triggers``
                                                                     counted edge.
M19    ``error`` could lag ``ERRORS`` by a cycle.          low       None needed: ``error_flag`` takes the next state.     ``test=errors``
M20    One MUX2 and one OAI21 a group, and the reach is    low       Accepted; the change used 3 MUX2 and 2 OAI21 from     the record of run E3
       given for flip-flops only.                                    five groups.
M21    An event between a read of ``ERRORS`` and its       low       Section 5.2 now says so.                              none
       clear is cleared with it.
M22    Comparing after scan stitching would find more      low       None needed: the comparison runs on the netlists of   the comparison of run E3
       changed inputs.                                               synthesis, before scan.
M23    Unloaded inverters and tie cells, and changed       low       The unloaded drivers are listed for the SDF check;    sign-off ``drc`` (density),
       metal density.                                                the GDS is filled again.                              ``lvs``
=====  ==================================================  ========  ====================================================  ==============================

6. Review of the compact derivative
===================================

The plan of the compact derivative (implementation specification, section
11) was reviewed by reading, against the requirements, the interface
specification and the kit's views of both macros, before the derivative's
layout was fixed. The reviewer had those documents and the derivative's RTL,
and no run record or layout script. The following table gives each finding,
what was done, and the test or run that covers it. Runs L1 to L4 are the
derivative's first layouts (run record of the derivative's layout).

=====  ==================================================  ========  ====================================================  ==============================
No.    Failing case                                        Severity  Fix                                                   Covered by
=====  ==================================================  ========  ====================================================  ==============================
C1     On a 10 um step only one die puts utilization       high      The outline was chosen at global route, with the      runs L1 to L4: utilization
       between 55% and 56%, which fixes the spine width,             hub, stations and every vertical bus placed: 2,690,   and overflow at 2,690, 2,670
       and the plan budgets no cells for the hub,                    2,670 and 2,660 um were tried, and 2,670 um holds     and 2,660 um; sign-off
       stations and glue that stand in the spine. If the             55.46% with no overflow. Section 11 gives the spine   ``placement`` and ``routing``
       spine overflows at that die, no die meets the                 and its cells. Had the spine overflowed, routability
       rule.                                                         would have gone before utilization, up to the
                                                                     locked ceiling.
C2     With the instruction SRAM at the pattern band, its  medium    The instruction SRAM stands at the top of the north   run L1 onwards; sign-off
       fetch loop (instruction register to the SRAM                  row, so its pins face the free slot beside the        ``slack``
       address) crosses the macro twice, about 0.45 to               pattern macro, which holds the sequencer with its
       1.2 mm more wire, on TopMetal1 tracks that the                instruction register and SRAM input flops. No
       grid does not leave free.                                     signal crosses it.
C3     The Metal5 VDD straps must cross the short          low       The SRAM grid is drawn in each macro's own frame,     sign-off ``grid`` and ``ir``
       ``VDD!`` pins in the lowest 38.8 um of every                  with a VDD strap 10 um above its pin edge, in R0 on
       macro; a grid laid out for the chip's rows could              both masters.
       miss them and leave the periphery fed through
       four narrow stripes.
C4     The interface specification gave the chip's bank    low       Section 4 of the interface specification states the   ``test=traffic``,
       split (address[10:9], rows [8:0]), which does not             derivative's split, which software does not see.      ``test=registers`` on the
       hold for the derivative.                                                                                            derivative
=====  ==================================================  ========  ====================================================  ==============================

The reviewer also checked, and found sound, the read budget at the slow
corner with OCV (the 1024x64 on the chip's tree at -0.05 ns, and +0.36 to
+0.67 ns with the macro clock 0.3 to 0.6 ns ahead), hold into the DOUT
registers (``A_DOUT`` changes no sooner than 2.5 ns after the clock, derated)
and into the SRAM inputs, the SRAM input setup margin, the bank switch at
word 1,023 to 1,024 and the wraps at 2,047 and 1,023 in the RTL, SPI access
against an engine read on the same and on another bank, the pad pitch, the
trigger budget, scan and the resets at the SRAMs. It noted that the
derivative reads the ``ID`` of revision 1, which the locked testbench
requires.

7. Review of the speed grade
============================

The plan of the speed grade (implementation specification, section 12) was
reviewed by reading, against the requirements, the interface specification
and the chip's sign-off figures. The following table gives each finding,
what was done, and the test or run that covers it.

=====  ==================================================  ========  ====================================================  ==============================
No.    Failing case                                        Severity  Fix                                                   Covered by
=====  ==================================================  ========  ====================================================  ==============================
F1     The sign-off adds the first clock's ``period_ns``   medium    The workload run of the ``[power]`` table gets        the speed grade's sign-off
       (8.5106 ns) to the workload run, 10% off the                  ``+period_ns=7.7369``. The power, IR drop and pad     ``power``; the DC current
       constrained 7.7369 ns, so its power check would               current figures are marked as carrying the pads at    check
       fail. The locked testbench keeps the sample clock             100 MHz, and their share at 110 MHz is a scaled
       at 10 ns.                                                     estimate (section 12.7).
F2     The forwarded edge comes from the falling edge of   medium    The interface specification bounds the duty cycle     the sign-off's ``slack`` and
       ``clk_sample``, so every window margin moves with             of ``clk_sample`` to 48 to 52%, and the constraints   ``sdc`` (port budgets) with
       its high time. A 45/55 source at 110 MHz takes                time both windows at that bound, with 0.1818 ns of    those constraints
       pattern setup at the fast corner from about                   uncertainty from ``clk_sample`` into each forwarded
       +0.27 ns to -0.18 ns. The chip tolerates about 7%             clock.
       of duty error, the speed grade about 3%.
F3     Six periods of 9.09 ns and the pads, clock tree     medium    The budget takes the measured figures, 7.86 ns (run   the speed grade's latency
       and flip-flops measured by the chip's SDF runs                R4) to 8.13 ns (run C2) and the 0.25 ns phase step    check with SDF at 7.7369 and
       leave about 1 ns against 63.6 ns. The locked                  (section 12.6). The speed grade gets its own latency  9.0909 ns, slow and fast
       testbench and the chip's latency bench with SDF               run with SDF at 7.7369 and 9.0909 ns.                 corners
       both fix the sample clock at 10 ns, so nothing
       measured the path at 110 MHz.
F4     Revision 1, the compact derivative and the speed    medium    A distinct ``ID`` would fail the locked testbench,    none, a documentation item
       grade all read the ``ID`` of revision 1. Revision             so none is given. The interface specification and
       1 on a 110 MHz board fails timing by about                    the integration notes say that the part marking
       0.55 ns, and software cannot detect it.                       tells the grades apart, and the release notes list
                                                                     it as a weakness.
=====  ==================================================  ========  ====================================================  ==============================

The review recomputed the budgets from the chip's sign-off figures, and run
F0 re-timed the chip's final layout at the speed grade's clocks
(implementation specification, section 12.2). The following table compares
them.

==============================================  ======================  ===============================
Budget                                          Review                  Run F0
==============================================  ======================  ===============================
SRAM read into DOUT, chip's clock tree          about +0.11 ns          +0.107 ns (DAC A bank 3),
                                                                        +0.165 ns (instruction)
Worst ``clk_sample`` path                       needs about 0.55 ns     -0.551 ns (FIFO B read)
Worst ``clk_core`` path                         --                      -0.539 ns (read-back station)
Least output margin, without the duty term      about +0.27 ns          +0.088 ns with the 0.1818 ns
                                                (pattern setup, fast)   term, so +0.27 ns without
Paths that fail                                 every path below        six endpoints, slow corner only
                                                0.75 ns
==============================================  ======================  ===============================

F0 agrees on the SRAM read, the worst sample path and the least output
margin. It adds the read-back station in the core domain, which needs
0.54 ns as well. The review's rule that every path below 0.75 ns fails
holds for ``clk_core`` only. A ``clk_sample`` path loses 0.88 ns, so the
bound there is 0.88 ns. F0 counted the failing endpoints directly at the
speed grade's clocks (F10).

7.1 Second review
-----------------

The second review read only the requirements, the interface specification
and section 12 of the implementation specification. The following table
gives its findings, what was done, and the test or run that covers each.

=====  ==================================================  ========  ====================================================  ==============================
No.    Failing case                                        Severity  Fix                                                   Covered by
=====  ==================================================  ========  ====================================================  ==============================
F5     Nothing bounds the edge rate of ``clk_sample`` at   high      The interface specification (section 2.5) bounds the  the sign-off's port budgets,
       the pin. Data launch on its rising edge and the               rise and fall time (10% to 90%) of every input pin    which time the early (0.5 ns)
       forwarded clocks come from its falling edge. The              of the speed grade, ``clk_sample`` and ``trig[3:0]``  and the late (1.0 ns)
       falling delay of ``sg13g2_IOPadIn`` grows about               included, to 0.5 to 1.0 ns. The chip's constraints    transition
       0.5 ns per ns of input transition (0.300, 0.486               already time every input at that range, 0.5 ns early
       and 1.016 ns at 0.12, 0.5 and 1.5 ns at the fast              and 1.0 ns late, so the timed bound and the board's
       corner, 0.678, 0.817 and 1.341 ns at the slow),               agree.
       while its rising delay does not change. With
       0.12 ns edges in place of 0.5 ns the forwarded
       edges come 0.186 ns earlier, and pattern setup at
       the fast corner goes negative.
F6     The trigger latency depends on the fall time of     medium    The same bound of 1.0 ns at most at the pins. The     the speed grade's latency
       the trigger. A falling trigger takes 1.34 ns                  SDF of the latency run is written from the            check with SDF at the slow and
       through its input pad in the chip's SDF run, and              sign-off's constraints, which time that transition    fast corners
       would take 2.13 ns at a fall time of 3.0 ns, which            (section 12.6).
       leaves 63.72 ns against 63.64 ns.
F7     Pattern setup at the fast corner (+0.088 ns in run  medium    Section 12.5 gives all four margins of each bus at    the sign-off's port budgets
       F0) is below the 0.10 ns by which the flow's                  both corners from the sign-off's parasitics of the    (run FS3 and the whole
       parasitics and the sign-off's differ on the SRAM              final layout (run FS3). The least is +0.081 ns,       sign-off)
       read, and the valid-after margins were not given.             pattern setup at the fast corner, on the sign-off's
                                                                     own parasitics, on which the target is judged. A
                                                                     later pattern clock was not tried, since its delay
                                                                     is built of whole ``sg13g2_dlygate4sd3_1`` cells
                                                                     (about 0.55 ns each at the slow corner) and one more
                                                                     would take slow hold (+0.362 ns) below zero. The
                                                                     margin is stated as a known weakness.
F8     At the fast corner ``A_DOUT`` changes 2.316 to      low       The figure is corrected in section 12.3. Hold into    the sign-off's hold check
       2.477 ns after ``A_CLK`` in the kit's table                   the DOUT registers keeps about +1.6 ns with the lead
       (2.20 ns with the 5% early derate), not at least              of 0.6 ns.
       2.64 ns as section 12.3 said.
F9     Section 12.1 says that the testbench runs           low       Section 12.7 states the clocks of the power run       the sign-off's power check and
       ``clk_core`` at 8.5106 ns, but the power run takes            (7.7369 ns and 10 ns, ratio 1.29). The workload run   the DC current check
       it at 7.7369 ns with ``clk_sample`` at 10 ns. No              must still pass the testbench's own checks at that
       other run of the testbench uses that ratio of                 ratio, and the sign-off's power step shows whether
       1.29, and the SRAM reads and multiplies that                  it does. The power that follows the sample rate (the
       follow the sample rate then run at 100 MHz.                   pads, the sample domain, and the core's reads, gain
                                                                     lanes and FIFO writes) is scaled by 1.1 as an
                                                                     estimate.
F10    Run F0's screen of 8 endpoints below +0.8 ns at     low       Run F0 counted the failing endpoints directly. Six    run F0
       the chip's clocks lies below the 0.88 ns that a               fail at the speed grade's clocks at the slow corner
       ``clk_sample`` path loses, so it does not bound               (four at the read-back station, two at the FIFO B
       the paths that fail.                                          read) and none at the fast corner, as section 12.2
                                                                     now says.
=====  ==================================================  ========  ====================================================  ==============================

The review found the following sound: the clocks and uncertainties, the
period losses (0.7505 ns in the core, 0.8818 ns in the sample domain)
against run F0, the SRAM read budget and input setup, the window and latency
arithmetic, SPI, hold, the resets, scan shift, the FIFO depth and chaining,
the stream rate, the crossing bound, and the scaling of power and IR drop.

7.2 Review of release 1.5
-------------------------

The following table gives the findings of the review of release 1.5, what
was done, and the test or run that covers each.

=====  ==================================================  ========  ====================================================  ==============================
No.    Failing case                                        Severity  Fix                                                   Covered by
=====  ==================================================  ========  ====================================================  ==============================
F11    The SDF latency testbench numbered each bus's       medium    The testbench labels each forwarded edge by the       the latency check of all six
       forwarded clock edges from the trigger. A trigger             ``clk_sample`` edge that launched it, its time less   configurations at the slow and
       between two buses' forwarded clock pins, a window             that bus's measured clock delay, counted from one     the fast corner in the release
       as wide as their spread (15 to 45 ps), gave one               reference edge ahead of the trigger. It adds trigger  1.6 run;
       bus a higher edge index for the same                          phases placed inside the pins' spread at both         ``latency-sdf-late-bus`` (must
       ``clk_sample`` edge, although all three buses                 trigger polarities.                                   fail) and
       changed on one sample clock. The misses of runs                                                                     ``latency-sdf-skewed-clocks``
       CS1 and FL1 came from this.                                                                                         (must pass)
F12    The speed grade's repair stage held every endpoint  medium    The margin is derived from a comparison of the two    the speed grade's sign-off
       to the chip's hold margin of 0.15 ns on parasitics            extractions endpoint by endpoint (implementation      (runs FH1 to FH4, FL7, FS6)
       that it already extracts as the sign-off does. It             specification, section 12.8), 0.06 ns, and the
       added 3,231 hold buffers on 1,448 endpoints (about            repair pads only the endpoints under it.
       14% of its logic cells) and took utilization from
       55.02% to 55.67%, and the sign-off's worst hold
       equalled the margin (+0.149 ns).
F13    Runs 1.4-M and 1.5-M ran with 16 GB of swap added   medium    ``make signoff`` runs the six sign-offs in three      the release 1.6 run, without
       by hand as a guard, since four sign-offs at once              slots of two, one after the other in each slot, and   swap
       took up to 41 of the machine's 47 GB.                         a slot goes on after a failure too. It logs the
                                                                     memory in use every 10 s (``scripts/memory_log.sh``,
                                                                     ``build/signoff_memory.tsv``) and prints its peak.
F14    The README and the release notes named tags 1.0 to  low       Each release is named by its commit.                  none, a documentation item
       1.5, which the repository does not carry.
F15    The documents gave the spread of the forwarded      low       The documents give the testbench's fault (F11) as     none, a documentation item
       clock pins as the cause of the misses of runs CS1             the cause, and the spread as the skew between the
       and FL1, and the README said that only the clock              buses at the board (45 and 15 ps on the speed grade,
       stage's structure kept the speed grade's pins                 run FS5).
       within 15 ps.
=====  ==================================================  ========  ====================================================  ==============================
