.. ===========================================================================
.. plan.rst : Angelica-SEQ implementation specification
.. ===========================================================================

=============================================
Angelica-SEQ implementation specification
=============================================

Angelica-SEQ is one flat IHP SG13G2 chip with its pad ring. A sequencer in
the core clock domain fetches 64-bit instructions from one SRAM and hands
segment descriptors to three prefetch engines. Each engine reads its own SRAM
banks, and the two DAC engines scale every sample by a gain and an offset.
The engines write whole 64-bit words with a segment tag into three
asynchronous FIFOs. In the sample clock domain a central hub holds the
armed head of each stream, takes the trigger decision, unpacks each stream at
its rate divider and feeds one sample per sample clock to the output
registers at the east, south and west edges. An SPI slave on its own clock
loads the registers and all eleven memories.

What is seen at the pins and registers is specified in the interface
specification. This document gives the implementation: units, memories,
clocks, crossings, budgets, floorplan, power and test.

1. Units
========

The RTL has one module per file. The following table lists the units with
their clock domains, their planned sizes and the cells that synthesis gave
them (run S3 in the run table, FIFO depth 8, scan flip-flops not yet
swapped in), both in cells.

==================  ================  ============  ==============================================  =======  =========
Unit                Module            Domain        Function                                        Planned  Synthesis
==================  ================  ============  ==============================================  =======  =========
Chip top            angelica_seq      all           pads, scan output muxes                         300      102
Core                seq_core          all           wiring                                          0        929
SPI slave           spi_slave         SPI           frame shift, command decode, MISO shift         500      301
SPI bridge          spi_bridge        SPI, core     request and response handshake                  400      410
Register file       reg_file          core          registers, address decode, status               900      801
Stream control      stream_ctrl       core, sample  stream reset handshake, settings copy, status   --       991
Sequencer           seq_ctrl          core          fetch, decode, loop stack, descriptor queues    2,000    1,938
Memory port         mem_port          core          SPI access station, read-back register          900      504
DAC engine (2)      wave_engine       core          addresses, DOUT registers, bank mux, packing    1,000    1,048
Gain lane (8)       gain_offset       core          14 x 16 multiply, offset, saturation            1,400    1,070
Pattern engine      pattern_engine    core          addresses, DOUT registers, bank mux             700      676
Stream FIFO (3)     async_fifo        core, sample  8 entries of 83 bits, Gray pointers             950      750
Realignment (3)     realign           sample        head, divider, unpack, idle value               400      1,300
Trigger unit        trigger_unit      sample        synchronizers, edge detection, decision         150      115
Edge output (3)     edge_out          sample        station, output registers, forwarded clock      150      32
Total                                                                                               25,500   23,692
==================  ================  ============  ==============================================  =======  =========

The total counts the 86 pads and the 11 SRAMs. The wiring level holds the
logic that synthesis placed between units. The realignment units came out
larger than planned, mostly in reset flip-flops and their enables for the
head and current words, the stream control unit was not in the first plan,
and the gain lanes and FIFOs came out smaller.

1.1 FIFO depth
--------------

``FIFO_DEPTH`` is the sizing parameter. Synthesis gave 22,099 cells at
depth 4, 23,951 at depth 8 and 28,070 at depth 16 (run S1). The shortest
segment that chains without a gap is four times the depth, so depth 16
would give 64 samples and break the requirement that 32-sample segments
chain without a gap. Depth 8 is therefore kept, as the nearest to 31,000
cells of the depths that allow 32-sample segments. The corrected planned
size of the chip is 24,000 cells at synthesis. No logic is added to reach
the first estimate of 31,000.

The wrappers sram_512x64, clock_gate, clock_invert, scan_mux, sync_cell and
reset_sync hold every kit cell that the RTL names outside the pad ring.

2. Memories
===========

All eleven memories are RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 um x
191.34 um, 0.1501 mm2) behind the wrapper sram_512x64, which ties the BIST
inputs inactive, ``A_DLY`` to 1 and the bit mask to all ones. The eleven
macros take 1.651 mm2.

The SRAM gives DOUT 6.6 ns after its clock at the slow corner, 6.9 ns with
5% OCV. Its DOUT pins may carry 64 fF. Every DOUT is therefore registered
right at the macro, which leaves 8.51 - 6.9 - 0.26 (uncertainty) - 0.15
(setup) = 1.2 ns for the wire and for the skew between the SRAM clock pin and
its registers. The bank mux works one cycle later from those registers.

The flip-flops that drive SRAM address, data and enables have no
asynchronous reset. Their valid bits are cleared by a copy of ``rst_n`` that
is synchronized on both edges, so that an SRAM cycle in progress is finished
before a chip reset takes effect. The SRAM needs about 1.0 ns of hold on
``A_DIN`` and 0.9 ns on ``A_ADDR`` at the slow corner against about 0.4 ns of
flip-flop clock-to-output. The first placement showed the hold buffers to
fit in the channels, so the layout repairs hold at these pins with buffers
after the clock tree (to a margin of 0.1 ns) and again on the routed
database (0.15 ns), and no input flip-flop moves to the falling edge.

2.1 Access rule
---------------

Every SRAM cycle keeps one rule: with ``A_MEN`` high, ``A_WEN`` and
``A_REN`` are never both high. A write therefore draws no read current and
does not write through to ``A_DOUT``, and ``A_DOUT`` keeps the word of the
last read until the next read of that macro. (The macro's model writes
through to ``A_DOUT`` when both enables are high.) No register captures
``A_DOUT`` in a write cycle, so a breach would show at no pin: it only wastes
read current and changes ``A_DOUT``, which is why the rule is checked where
it is made, at the macro's pins.

The rule covers the pins ``A_MEN``, ``A_WEN`` and ``A_REN`` of all eleven
macros at every rising edge of ``A_CLK``: read cycles, write cycles and idle
cycles. In an idle cycle (``A_MEN`` low) the macro ignores both enables, but
the wrapper sram_512x64 drives ``A_REN`` as the inverse of ``A_WEN`` in every
cycle, so the two are never both high at any clock edge, from the first edge
after power-up on. The BIST port stays disabled (``A_BIST_EN`` low).

The testbench checks the rule at every clock edge of every macro in every
run: its simulation model of the macro (the kit's behavioural core behind a
shell of the testbench's own) prints ``BENCH FAIL`` and raises ``$error`` on a
breach. The same model serves the RTL, the flat design of the sign-off's
mutant runs and the synthesized and routed netlists, whatever the instance
names. The sign-off's fault ``sram_read_during_write`` holds the wrapper's
read enable high and must fail the testbench.

3. Clocks, resets and crossings
===============================

3.1 Clocks
----------

The three clocks enter on their own north pads and are mutually
asynchronous. The following table gives their periods by mode.

=================================  ===========  ===========  ===========================================
Clock                              func         shift        Sinks
=================================  ===========  ===========  ===========================================
``clk_core``                       8.5106 ns    40 ns        sequencer, engines, SRAMs, FIFO write sides
``clk_sample``                     10 ns        40 ns        FIFO read sides, hub, edge outputs
``spi_sclk``                       50 ns        40 ns        SPI slave, SPI half of the bridge
``dac_a_clk``, ``dac_b_clk``,      10 ns        --           generated on the output ports
``pat_clk``
=================================  ===========  ===========  ===========================================

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps, with
5% OCV derates at every corner.

3.2 Resets
----------

The chip reset enters the core and sample domains through reset_sync
(asynchronous assertion, release after two clocks). The SPI domain takes
``rst_n`` directly, because ``spi_sclk`` is stopped between frames and a
synchronizer would swallow the first two bits of the first frame. A flag set
by ``rst_n`` and cleared only while ``spi_cs_n`` is high makes the rest of a
frame that a reset interrupts void.

The stream reset is a four-phase handshake in stream_ctrl. The core side
raises a request when ``run`` is low or for 16 cycles after
``CONTROL.STREAM_RESET``. The sample side asserts its own stream reset and
acknowledges. Each side is released only after the request has fallen and
the acknowledge has fallen again, so both domains leave the stream reset
together. The configuration registers are copied into the stream path while
the stream reset is asserted and frozen at its release. The hub arms only
after the sample-domain copy has arrived.

The SPI write path is reset later than the rest of the core domain: the
SPI half's held request, toggle and response synchronizer, the bridge's
core half, the register file's memory path and bus response, and the
memory port's tracking. Their reset is ``access_enable``, which mem_port
drops only when its own two-flop synchronizer of ``rst_n`` has shown the
reset for 12 ``clk_core`` cycles, and raises on the cycle after it shows the
release. The bridge takes a write below the register space only once a
two-flop synchronizer of ``spi_cs_n`` shows that its frame has ended, and
only while ``write_allowed``, the synchronized reset delayed by two more
cycles, is high. A frame that ``rst_n`` interrupts therefore writes nothing,
and one that has ended always writes. The two synchronizers may resolve the
two pins a cycle apart, so a reset less than two ``clk_core`` periods before
``spi_cs_n`` rises may still let the write through.

The following table gives the drain in ``clk_core`` edges, counted from the
edge R after which the synchronizer shows the reset.

=========================================  ======================================
Event                                      Latest edge
=========================================  ======================================
Bridge takes a write (frame end seen)      R + 3 (R + 2, and one edge for a toggle
                                           that its synchronizer resolves late)
Register file's memory request             R + 4
Station loaded                             R + 5
Presented to the SRAM owner                R + 7
SRAM input registers loaded                R + 8
SRAM write                                 R + 9
Write path reset asserted                  R + 13
=========================================  ======================================

The drain leaves four edges of margin, and the chip reset's minimum of 200 ns
(23 ``clk_core`` periods) covers it. Register writes are still taken at bit
87, and ``core_ready`` keeps the core domain's own reset, so every access
stays refused while the core domain is in reset. The drain has no clock of
its own: with ``clk_core`` stopped the write path keeps its state.

``WR_FAIL`` is cleared at the rising edge of bit 34 of a read frame, and only
when ``spi_miso`` shows it at that edge, which is the value that the master
samples there. A refusal that arrives after the status byte was loaded at
bit 31 is kept for the next frame.

In test mode every asynchronous reset pin is driven from ``rst_n`` alone, so
that shifting through ``spi_cs_n`` (a scan input) cannot reset a chain.

3.3 Crossings
-------------

The following table lists every crossing and its scheme.

==============================  ===============  ==============  ===============================================
Crossing                        From             To              Scheme
==============================  ===============  ==============  ===============================================
``trig[3:0]``                   pin              sample          two-flop synchronizer each
``run``                         pin              core            two-flop synchronizer
``rst_n``                       pin              core, sample    reset synchronizer
FIFO write pointer              core             sample          Gray code, two-flop synchronizer
FIFO read pointer               sample           core            Gray code, two-flop synchronizer
FIFO words and tags             core             sample          qualified by the write pointer
Stream reset request, ack       core, sample     sample, core    four-phase handshake, synchronizers
Settings copy                   core             sample          held data, toggle through a synchronizer
Software trigger                core             sample          toggle through a synchronizer
Hub status and missed count     sample           core            levels through synchronizers, held count
SPI request                     SPI              core            held data, toggle with sequence bit
SPI response                    core             SPI             held data, toggle with sequence bit
Core reset state                core             SPI             two-flop synchronizer
Frame end (``spi_cs_n``)        pin              core            two-flop synchronizer
Write path reset                core             SPI             asserted while no request loads, released
                                                                 while the SPI half loads none
==============================  ===============  ==============  ===============================================

4. Timing budgets
=================

4.1 Trigger to output
---------------------

The path from a trigger pin to the output pins has six registers in the
sample domain: synchronizer stage 1 and stage 2, the decision register, the
hub's head-out register, one station on each edge's bus and the output
register at the pad. The following table gives the worst case.

==========================================  ==========
Part                                        Time
==========================================  ==========
Capture phase (edge arrives just after)     10.0 ns
Five register stages                        50.0 ns
Input pad                                   1.0 ns
Clock tree and flip-flop                    2.0 ns
Output pad into 10 pF                       4.3 ns
Total, against 70 ns (7 sample clocks)      67.3 ns
==========================================  ==========

No stage may be added to this path. The three edges have the same count, so
they switch on the same sample clock.

4.2 Forwarded clocks
--------------------

A data pin changes at T\ :sub:`d` after the output register's clock edge and
the forwarded clock rises at T\ :sub:`c`. The DAC window (valid 4.0 ns before
to 1.0 ns after the rising edge) holds for 4.0 ns <= T\ :sub:`c` -
T\ :sub:`d` <= 9.0 ns, centred at 6.5 ns, which leaves 2.5 ns each side.
The pattern window (4.5 ns, 1.0 ns) is centred at 6.75 ns with 2.25 ns each
side. An inverted sample clock alone gives about 5.0 ns, which leaves only
1.0 ns of setup margin for the DAC and 0.5 ns for the pattern bus. Each
forwarded clock is therefore the local sample clock leaf, inverted in its own
edge_out and delayed by about 1.5 ns (DAC) or 1.75 ns (pattern) through delay
cells, and checked at both corners. Data and forwarded clock use the same pad
type and the same load.

The forwarded edge follows the falling edge of ``clk_sample``, so a high
time within the interface specification's bound of 45% to 55% moves it by
up to 0.5 ns either way. The constraints add that 0.5 ns to the uncertainty
from ``clk_sample`` into each forwarded clock, for setup and for hold, which
leaves 2.0 ns each side for the DAC and 1.75 ns for the pattern bus. The
clock tree stage's hold repair pads the data paths for it before their wires
are known, so each forwarded clock gets one more delay cell
(dlygate4sd1_1, about 0.2 ns at the slow corner) behind its inverter on the
routed database. Run D3 signed the chip's windows off with at least +0.119
ns of setup and +0.575 ns of hold (pattern bus).

4.3 SPI
-------

``spi_mosi`` and ``spi_cs_n`` are sampled on the rising edge of
``spi_sclk`` with 20 ns of input delay, which leaves 30 ns for the input
pad and the setup. ``spi_miso`` must meet a 22 ns output delay at the next
rising edge, which leaves 28 ns. Launched on a falling edge it would have
3 ns for a clock pad, a flip-flop and an output pad, about 6 ns, so MISO is
launched on the rising edge that samples the previous bit. A read frame has
eight turnaround clocks (400 ns) between the address and the status byte for
the transfer through the core domain.

5. Floorplan
============

5.1 Die
-------

Utilization is counted as standard cells and macros over the core inside the
pad ring. At 56%, about 0.64 mm2 of cells after the clock tree and repair and
1.651 mm2 of SRAM need a core of 4.09 mm2, a square of about 2,030 um. The
die adds 70 um of seal-ring offset, 70 um of bond pad, 180 um of pad cell and
about 40 um of core ring on each side, 2,750 um in all.

The first layout on that die reached 57.24% at global route, 2.359 mm2 of
cells and SRAM (run R1). The die is therefore 2,780 um, with a core of
2,060 um (4.244 mm2), where the same layout stands at 55.4% at global route
(run R2) and leaves room for hold repair and the detailed router. The
outline is frozen at RTL freeze from the first routed layout.

Each edge has at most 22 pads. After the 180 um corners and the seal-ring
and bond-pad offsets, 2,140 um are left for them, a pitch of about 97 um for
80 um wide pads, so the pad ring does not limit the die.

5.2 Macros and bands
--------------------

The SRAMs form three horizontal strips. In each strip two rows of two SRAMs
face each other across a channel of about 100 um that holds their DOUT
registers, address drivers and hold buffers. The SRAM pins lie on the bottom
edge, so the upper row is placed R0 and the lower row MX. The south strip
holds DAC B, the middle strip DAC A and the north strip the two pattern
banks and the instruction SRAM, with one slot left for the sequencer. A
vertical spine of 288 um at the core's centre crosses the strips (200 um
in the first plan left too few tracks for the hub's 4,000 cells). It
carries the vertical buses, the FIFO read sides and, at its centre, the hub
and the trigger decision. A band of about 150 um beside each strip holds that
stream's bank mux, gain lanes, word packing and FIFO storage. The north band
holds the SPI slave, the register file, the synchronizers and the reset cells
beside their pads. Bands of 70 um along the east, south and west edges
hold the output registers in their outer half (section 5.5) and the stream
stations in their inner half (section 5.4).

5.3 Layers
----------

The kit's preferred directions are Metal5 horizontal, TopMetal1 vertical and
TopMetal2 horizontal, and the SRAMs block Metal1 to Metal4. Signals route on
Metal1 to Metal5, and on TopMetal1 where the grid leaves tracks. TopMetal2
carries power only.

5.4 Bus stations
----------------

Every long bus has one register station, which the floorplan places in a
region of its own. The region holds the station registers alone, and its
area is their cell area, at the scan flop's size, over the placement
density of 0.60. The sites are these:

* A stream station stands in the inner half of its edge band, where the
  longer of its two hops is shortest. Its output registers span the whole
  edge, about 1,950 um, so the hop from the station to the farthest of them
  is at least half that span, and a station midway between the hub and the
  output registers would lengthen that hop rather than halve the bus.
* A descriptor station stands at the sequencer's edge nearest its engine,
  since its input comes through the queue's read mux, which its output
  feeds back into.
* The gain and read-back stations stand in the free stretch of the spine
  beside the middle strip, and the SPI write station beside the SPI bridge
  at the west end of the control region.

A hop costs 1.0 to 1.5 ns per mm at the slow corner with the repeaters that
the layout adds, clock to output included, against a budget of about 9.1 ns
in the 10 ns sample period, so setup does not limit where a sample-clock
station stands. Hold is the closer margin, at about 0.2 ns on the short
wires from a stream station to its nearest output register at the fast
corner. The bus plan, sections 2 and 3, gives the boxes, the hop timing at
both corners and the derivation.

5.5 Output registers
--------------------

Each output register stands within 100 um of the core pin of its pad.
Across the edge, the pin lies 3.3 um inside the pad cell, the core ring
leaves 40 um between the pad cells and the core, and the register is placed
10 um inside the core edge, 53 um in all. The legalizer then moves a
register by up to 10 um more across the edge and up to about 30 um along
it.
The worst registers of run R5 stand 63 um (south), 75 um (west) and 89 um
(east) from their pins.

The wire costs about 0.17 fF and 2.1 ohm per um, so 100 um adds 17 fF
behind a ``sg13g2_buf_1``, about 0.05 ns at the slow corner. The smallest
port margins in the sign-off timing of run R5 are +0.70 ns for setup
(pattern bus, fast corner) and +0.93 ns for hold (DAC A, slow corner), and
run R4 gave +0.605 ns for setup (pattern bus, slow corner). The bound thus
takes less than a tenth of the smallest margin. The 50 um of the first plan
cannot be met, since the pad pin, the core ring and the inset already make
53 um, and is not needed.

6. Power
========

The core supply enters on four ``vdd``/``vss`` pairs (north 2, east 1,
south 1) and the pad ring on seven ``iovdd``/``iovss`` pairs. A core ring on
TopMetal2 and TopMetal1 joins the pad cells: a VDD and a VSS ring, each
10 um wide, 6 um off the core and 5 um apart, 31 of the 40 um before the
pads. Lines wider than 5 um on TopMetal2 keep 5 um apart where they run side
by side for more than 50 um (the kit's rule TM2.bR), which the two rings'
south and north lines do over about 2 mm. Horizontal TopMetal2 straps
carry power only, vertical TopMetal1 straps leave a gap over the spine's bus
tracks, and horizontal Metal5 straps cross the SRAMs' vertical Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). Metal1 rails feed the rows. The
west side has no core pads and is fed through the ring and the TopMetal2
straps.

The static IR drop is at most 3% of 1.2 V (36 mV) per rail at the power of
the sustained workload. The chip is one level, so the whole budget belongs to
it. The supply pads and the ring must stay inside the DC current limits of
the technology LEF.

7. Test
=======

Scan is full. Every flip-flop that is not a synchronizer's first stage is
swapped for its scan twin after the floorplan and stitched by location after
the first global placement. Clock gates are instantiated through clock_gate
(``sg13g2_slgcp_1``) with the test enable on ``scan_en``, and synthesis adds
more of the same cell. No chain crosses a clock domain, so no lockup latch is
needed. The following table gives the chains.

=======  ==============  ==============================  ==============================
Chains   Domain          Scan input                      Scan output
=======  ==============  ==============================  ==============================
0 to 3   ``clk_core``    ``trig[0]`` to ``trig[3]``      ``pat_data[0]`` to ``[3]``
4        ``clk_sample``  ``spi_mosi``                    ``pat_data[4]``
5        ``spi_sclk``    ``spi_cs_n``                    ``pat_data[5]``
=======  ==============  ==============================  ==============================

8. ECO 1: sequencer address register
====================================

Revision 2 of the chip adds one read-only register, ``SEQ_PC`` at offset
0xF, which gives the address of the instruction that the sequencer executed
last, so that software can tell which instruction halted the program. The
change is made as a functional ECO on the routed database of revision 1.
The RTL, testbench, constraints and layout scripts of revision 1 stay as
they are, so the flow still rebuilds and signs off revision 1 itself. Since
release 1.7 that database is the layout of revision 1 with the repaired SPI
write path (section 3.2), and the ECO runs on it unchanged.

8.1 Register
------------

The interface specification gives the register's value in every state and
the window of a read (section 5.1). The register is nine new flip-flops on
the chip reset, clocked by ``clk_core``. In each execute cycle they load the
sequencer's execute address, which holds the address of the executing
instruction up to and including that cycle and takes the next fetch address
only at its end. They are cleared in the cycle in which ``STATUS.HALTED``
clears, which is the second core clock after every start, whether the
sequencer had halted or not.

The flip-flops are needed because the sequencer's own address registers are
cleared by the stream reset, which would lose the halting address while
``run`` is low, and take the next address when its fetch is issued. The
stream reset of the core domain is asserted and released by a ``clk_core``
register, so the new flip-flops sample the sequencer synchronously and the
path is timed. Synthesis of the patch gives them a multiplexer on their
inputs and no clock gate.

8.2 Method
----------

The patch in eco/ changes the RTL and the testbench, and the flow applies it
to a copy of both under the build folder. The patched copy is synthesized
with the project's own synthesis script, and its netlist is compared with the
revision 1 netlist register by register. Only the cones of the registers
whose next state differs are copied into revision 1's routed database: the nine
``SEQ_PC`` flip-flops and bits 8:0 of the register file's read data
register, which take ``SEQ_PC`` and, in bits 1:0, the new ``ID``. The cones
are copied whole from their source registers and pads, so the revision 1 gates that
fed the replaced register inputs stay in place, unloaded. Removing them
would move no function but would count as removed cells of the frozen
layout.

Revision 1 has no spare cells, so the new cells are placed in the
gaps between the placed cells, next to their loads, with every revision 1
cell locked, and only the fill cells that they overlap are removed. Each new
flip-flop takes its clock and its reset from the nets of a revision 1 flip-flop
nearby that synthesis clocks and resets from the same nets, so the reset is
the core reset after its test-mode selection. The new flip-flops are scan
flip-flops, stitched into one ``clk_core`` chain at the link nearest to
them, which grows by nine. Only the nets whose pins changed are rerouted
(incremental global route, with those nets' wires destroyed, then detailed
route). Antennas are repaired, and the database is filled, sealed and
written to GDS as for revision 1. Each step is a stage of its own with a
saved database.

8.3 Frozen items
----------------

No revision 1 cell moves or is resized. The ports, pins, pin order, outline, power
grid, macros, clock tree buffers and the wiring of every net whose pins did
not change stay as they are. The only cells removed are fill cells, and the
only sinks added to the clock tree are the nine new flip-flops. The design
has no decap cells. The added cells must stay within the count that the
patch's synthesis gives for the copied cones, plus the hold buffers and
antenna diodes that the new nets need, which are listed with the run. The
sign-off of revision 2 states these as goals on the frozen figures.

8.4 Sign-off of revision 2
--------------------------

Revision 2 has its own sign-off configuration, which includes the same
locked limits, so the same bars and outline hold. It names the patched RTL
and testbench, the patched netlist as the synthesis result that equivalence
proves the final netlist against, and a frozen table that starts at
revision 1's routed database. The testbench checks ``SEQ_PC`` after ``HALT`` and
after each halting error at known addresses (a ``HALT`` right after a
``JUMP`` and after an ``ENDLOOP`` that loops back among them), after a chip
reset with ``run`` high and low, while ``run`` is low after a halt, at a
start after a stop that was not a halt, on reads while a program runs
against the window above, and the new ``ID``. Mutants and coverage run on
the patched design and meet the same bars. The project's own checks of the
layout (scan shift, four-state simulation, trigger latency with and without
SDF, DC current, signal layers, wide-line space, bus plan and bonding) run
on revision 2 as well.

9. Spare cells: revision 3
==========================

Revision 3 adds groups of spare cells to the routed database of revision 2,
so that a later change can be made in the metal and via layers alone. Its
function, netlist and ``ID`` are those of revision 2. No cell of revision 2
moves, changes size or is removed, and only the fill under the new cells is
taken out.

9.1 Group
---------

A late change is most likely to touch the register file and its read-back,
the sequencer, the prefetch engines, the hub and trigger decision and the
output stations. Such a change adds a status or control bit, a decode term or
a small handshake: one to three flip-flops, a few two-input gates, a
multiplexer and one complex gate. The following table gives the cells of one
group, all at the drive strength of the kit's smallest cell of their kind but
the buffer, which can also drive a longer net or repair a hold path.

=======================  ======  ==========================================
Cell                     Count   Use
=======================  ======  ==========================================
``sg13g2_sdfrbpq_1``     2       scan flip-flop with reset
``sg13g2_nand2_1``       4       two-input NAND
``sg13g2_nor2_1``        2       two-input NOR
``sg13g2_inv_1``         2       inverter
``sg13g2_mux2_1``        1       2:1 multiplexer
``sg13g2_a21oi_1``       1       AND-OR-invert
``sg13g2_o21ai_1``       1       OR-AND-invert
``sg13g2_buf_2``         1       buffer
``sg13g2_tielo``         3       tie-low cells of the group
``sg13g2_tiehi``         2       tie-high cells of the group
=======================  ======  ==========================================

A group has 34 inputs. The kit limits an output to 8 loads, so each group
has five tie cells. The flip-flops hold their data, scan input, scan enable,
reset and clock low, so they sit in reset with no clock and are no sink of a
clock tree. They are outside every scan chain. Every other input is tied, and
every output is left open. A later change clocks a spare flip-flop from a
nearby leaf of its domain's clock tree, resets it from that domain's reset
tree, takes its scan enable from the scan enable tree and stitches it into a
chain of the same clock, all in metal.

9.2 Spacing
-----------

Groups lie on a grid of 200 um over the core, at each grid point that falls
outside the SRAMs and their halos, which gives 56 groups over the spine, the
bands beside the strips, the north band and the station bands. A register
whose Manhattan distance to the nearest grid group exceeds 250 um gets a group
of its own at the register, repeated until none is left. That adds 21 groups
in the channels between facing SRAMs and at the ends of the station bands. The
77 groups hold 1,463 cells (1,078 logic cells and 385 tie cells). After
legalization, the largest distance from any register of the core, sample
and SPI domains to the nearest spare flip-flop is 239.8 um
(``u_core.u_bridge.u_request_sync.sync_stage2[0]``, layout run D3). On the
layout of release 1.6 the same rules gave 76 groups (20 at registers) of
1,444 cells.

Utilization, counted as in section 5.1, rises by 0.48 points from 55.45%
(revision 2) to 55.93%, within the target of 56% (run D3-R, the recording
checks on the D3 layouts).

9.3 Method and frozen items
---------------------------

The spares are inserted into the final database of revision 2 by a scripted
stage with every revision 2 cell locked. Fill is removed, the groups are
placed at their sites and legalized, and the fill cells that no spare
overlaps return with their names and places, the gaps beside the spares being
filled afresh. Only the 385 tie nets are routed (incremental global route and
detailed route). The database is then sealed and written to GDS as for revision
1. The ports, pins, pin order, outline, placement of every revision 2
cell, clock tree, TopMetal1 and TopMetal2 stay as they are, and the cells
added are exactly the spares and their tie cells. The sign-off of revision 3
states these as frozen items and goals.

10. ECO 3: missed trigger flag, revision 4
==========================================

Revision 4 adds ``ERRORS.MISSED_TRIGGER`` and a new ``ID`` (interface
specification, section 5.2) as a change in the metal and via layers of
revision 3. No cell is added, removed, moved or resized, fill included.

10.1 Logic
----------

Missed events are counted in the sample domain, and the count reaches the
core domain by a toggle handshake that copies it again as soon as the
previous copy is answered. The core domain cannot learn of an event from the
copy alone, because the count stops changing once it saturates. A flag in the
sample domain (``missed_pending``) is therefore set by every missed event,
saturated or not, and cleared when a copy takes it, and a second flip-flop
(``missed_flag_hold``) carries it with the copy. In the cycle in which a copy
arrives, the core domain sets ``errors[6]`` if the copy carries the flag.
A copy takes the count as it stands before the edge of the copy, so an
event counted on that edge reaches the core domain with the next copy, and
its flag goes with that same copy. The bit and the count that includes the
event therefore arrive together. The copy handshake, both flag flip-flops
and ``errors[6]`` are on the chip reset of their domain and never on the
stream reset. ``missed_flag_hold`` crosses as a qualified word beside
``missed_hold``, under the same constraints.

The other changes are ``errors[6]`` in the register file, with its clear,
``error`` and read-back, and bits 1 and 2 of ``ID``.

10.2 Mapping onto spares
------------------------

The patch in eco/ changes a copy of the revision 2 RTL and testbench. The
copy is synthesized with the project's own script and compared with the
netlist of revision 2 register by register. The comparison must find exactly
ten changed register inputs: the data inputs of ``read_word[1]``,
``read_word[2]``, ``read_word[6]`` and ``error_flag``, and the data and reset
inputs of the three new flip-flops. The connection script then realizes these
inputs on spares. It lists each gate of the patch with the spare kind that
realizes it and the nets of revision 3 that it reads, takes the free spare of
that kind nearest to the cells it connects to, and moves the revision 3 pins
that change. It names the nets of revision 3 by instance and pin. On the
layout of release 1.7 each is the net whose function over the same registers
and ports equals that of the net it named on the layout of release 1.6, and
the read strobe's NAND2 takes the write strobe of offset 6, which the
register file now holds whole, on both inputs (record of runs D1 to D3).

===============  =========  ===================================================
Function         Spares     Nets read in revision 3
===============  =========  ===================================================
copy strobe      MUX2, INV  ``missed_toggle``, ``missed_ack`` and its inverse
missed event     NAND2      the trigger unit's waiting-head term and its
                            not-all-armed term
flag next state  2 NAND2,   the copy strobe
                 MUX2
copy arrival     MUX2, INV  the core side's synchronized toggle and
                            ``missed_seen``
``errors[6]``    4 NAND2    the write select of ``ERRORS`` and
                            ``bus_write_data[6]``
``error_flag``   NOR2, INV  the old next state of ``error_flag``
read bit 6       2 NAND2,   the decode of offset 0xD, the read strobe, the
                 OAI21      old read term of bit 6
read bit 2       NAND2,     the decode of offset 0x0, the read strobe, the old
                 OAI21      read term of bit 2
read bit 1       tie-low    the offset 0x0 term of bit 1 loses its decoder
                            input to a spare group's tie-low cell
===============  =========  ===================================================

The two OAI21 gates take the place of the inverters that drove the data
inputs of ``read_word[2]`` and ``read_word[6]``, so the read path keeps its
depth, and those inverters stay in place without a load. Each new flip-flop
takes its clock from the nearest leaf with a load to spare of its domain's
free-running tree, its reset from the nearest net of the domain's chip reset
tree after the test-mode selection, and its scan enable from the scan enable
tree. The script stops if the clock tree it would use starts at a clock gate
or the reset tree anywhere but the chip reset. Each new flip-flop joins the
nearest link of a chain of its own clock: ``errors[6]`` on chain 3 and the
two flags on chain 4. Only the nets whose pins changed are rerouted, and antenna repair is
not allowed, since it would add diodes.

10.3 Frozen items and sign-off
------------------------------

The ports, pins, pin order, outline, placement, base layers (every cell and
fill cell in its place) and clock tree stay as they are, but for the three
flip-flops that join the clock trees. TopMetal2 and its vias, which hold only
the power grid, are frozen. Revision 4 has its own sign-off configuration
with the same limits, the patched netlist as the synthesis result, goals of
no cell added, removed, moved or resized, and a fault that breaks
``MISSED_TRIGGER`` for events after saturation, which the testbench must
catch. The project's own checks run on it as on revision 2.

11. Compact derivative
======================

The compact derivative ``angelica_seq_compact`` is the chip on a smaller
die, for die cost. Only the memories and the outline change. Its function,
ports, pad order and sides (86 bonded pads in the QFN-88, at most 22 to an
edge), package, registers, clocks, modes, scan chains and every target of
the requirements are those of the chip, and the interface specification
holds for it. Its RTL is that of revision 1, so it reads the ``ID`` of
revision 1. The RTL top module stays ``angelica_seq``, and the sign-off
level is ``angelica_seq_compact``. Its sign-off configuration holds the
chip's limits with the derivative's macro area and a die ceiling of 2,720 um
square (7,398,400 um2). The derivative's design file
(designs/angelica_seq_compact.json) names new versions of wave_engine and
pattern_engine and the new wrapper sram_1024x64 in place of the chip's, so
the files that build revisions 1 to 4 stay as they are.

11.1 Memories
-------------

The following table gives the memories. The six macros take 1,469,833 um2,
11% less than the chip's 1,651,126 um2.

=============  ====================================  =========  ==========================
Group          Macro                                 Instances  Content
=============  ====================================  =========  ==========================
Instruction    ``RM_IHPSG13_1P_512x64_c2_bm_bist``   1          512 instructions
DAC A samples  ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  2 banks    2,048 words, 8,192 slots
DAC B samples  ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  2 banks    2,048 words, 8,192 slots
Pattern        ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  1          1,024 words, 4,096 vectors
=============  ====================================  =========  ==========================

The 1024x64 macro measures 784.48 um x 336.46 um (0.2639 mm2). The SPI
memory map and the engines' word addresses (11 bits for a DAC stream, 10
bits for the pattern stream) are those of the chip. A DAC engine selects its
bank by address bit 10 and gives bits 9:0 to the macro, so its bank mux has
two inputs. The pattern engine has one macro, addressed by bits 9:0, and no
bank mux. The word register behind the mux stays in both engines, so the
pipelines keep the chip's depth. The instruction memory is unchanged. The
wrapper sram_1024x64 ties the BIST inputs inactive, ``A_DLY`` to 1 and the
bit mask to all ones, like sram_512x64.

The rest of each engine is as on the chip (section 2): the DOUT registers
at the macro pins, the owner marks, one access per macro per cycle, and the
SPI access first with the engine read retried. The DOUT registers drop from
640 to 320. The access rule of section 2.1 covers all six macros, and the
testbench checks it on the 1024x64 through a model shell of the same kind
as that of the 512x64. The setup and hold tables of the 1024x64 inputs equal
those of the 512x64 (kit's model), so the hold repair at the SRAM inputs
stays as in section 2.

11.2 SRAM read
--------------

At the slow corner the 1024x64 gives ``A_DOUT`` 7.27 to 7.41 ns after
``A_CLK`` across its load axis at the sharpest clock edge, and up to 7.58 ns
at a clock transition of 0.6 ns. The 512x64 gives 6.42 to 6.56 ns (up to
6.73 ns). At every point of the tables the 1024x64 is 0.855 to 0.870 ns
later (kit's model). The worst read of the chip, from bank 3 of DAC A into
its DOUT register, was timed again on the final layout of revision 4 at the
slow corner with the sign-off's parasitics. The following table splits it
and the same read with the 1024x64 at the same clock transition (0.054 ns)
and load (5 fF).

================================================  ============  ====================
Part                                              512x64        1024x64
================================================  ============  ====================
Clock period                                      8.511 ns      8.511 ns
Setup uncertainty (3%)                            -0.255 ns     -0.255 ns
DOUT register setup (``sg13g2_sdfrbpq_1``)        -0.330 ns     -0.330 ns
``A_CLK`` to ``A_DOUT`` with 5% late derate       -6.767 ns     -7.676 ns (kit's model)
DOUT wire and buffer                              -0.142 ns     -0.142 ns
Macro clock behind its register clock, derated    -0.154 ns     -0.154 ns
Slack with the chip's clock tree                  +0.863 ns     -0.046 ns (kit's model)
Macro clock 0.3 to 0.6 ns ahead, less 5%          --            +0.29 to +0.57 ns
Slack planned                                     --            +0.24 to +0.52 ns
================================================  ============  ====================

The chip's worst read thus has about +0.86 ns, and the 1024x64 on the
chip's clock tree would leave about -0.05 ns. The DOUT registers
nevertheless stay at the macro pins, and the read keeps one cycle with no
multicycle path. Instead, the clock of each of the six macros arrives 0.3 to
0.6 ns before the clock pins of its DOUT registers at the slow corner. After
the clock tree is built, each macro's ``A_CLK`` is moved from its leaf to a
net of the ``clk_core`` tree above the leaves that clock its registers. On
the chip's tree, the DOUT registers lay 0.6 to 0.7 ns below the clock input
of their clock gate (the gate and three buffer levels).

The read needs only 0.05 ns of skew (kit's model). The lower bound of 0.3 ns
also covers the difference between the flow's parasitics and the sign-off's
(0.10 ns on this read, +0.966 ns against +0.863 ns) and DOUT wires longer
than the chip's. More skew would gain the read nothing and would take it
from the SRAM input paths.

The skew works on the other paths of the macro as follows. The SRAM input
setup paths lose it, against +4.57 ns of slack on the chip (``A_REN`` of
DAC B bank 0). The hold of the SRAM inputs gains it. At the fast corner the
tree is about 0.46 times as fast, so the chip's worst hold path (+0.069 ns
into ``A_ADDR`` of DAC B bank 2) would gain 0.14 to 0.28 ns. Hold into the
DOUT registers is not at risk, since ``A_DOUT`` changes at least 2.64 ns
after ``A_CLK`` at the fast corner (kit's model). The register-to-register
paths keep their clocks. The first layout sets the taps and the skews, and
the sign-off must show positive setup slack on the read of all six macros.

11.3 Die and pad ring
---------------------

Utilization is counted as on the chip (section 5.1). The chip has 0.69 mm2
of cells after the clock tree and repair (55.24% of its 4.244 mm2 core, less
the SRAMs). The derivative drops the cells of the following table.

=============================================  ===========
Cells dropped                                  Area
=============================================  ===========
320 DOUT flip-flops and their 5 clock gates    0.0205 mm2
Bank mux, at the kit's mux4 and mux2 sizes     0.0037 mm2
Tie cells of five macros, 207 each             0.0075 mm2
Total                                          0.032 mm2
=============================================  ===========

In the bank mux, 128 four-input muxes become two-input muxes and 64
two-input muxes go. The layout gives every tied BIST, mask and delay pin
of a macro a tie cell.

At 56%, the chip's 0.69 mm2 of cells and 1.470 mm2 of SRAM need 3.86 mm2 of
core, a square of about 1,965 um. Each side adds 70 um of seal ring, 70 um
of bond pad, 180 um of pad and 40 um of core ring, 360 um in all, so the die
is about 2,685 um square (7.21 mm2, 6.7% below the chip's 7.73 mm2). With
the cells dropped the same sum gives a core of 1,950 um, so on the 10 um
step the estimate lies between a die of 2,680 um (55.5%) and one of 2,690 um
(55.7% with the chip's cells unchanged).

The outline is the smallest square die on a 10 um step at which
utilization lies between 55% and 56% at global route with no overflow. The
first routed layout sets it. It is frozen at the derivative's RTL freeze,
never grows, and must stay within the ceiling of 2,720 um, where the
estimate stands at 54%.

The pads keep the chip's order and sides and are placed uniformly on the
shorter ring. On a 2,690 um die, the corners, seal ring and bond pads leave
2,050 um of each edge, a pitch of about 93 um for 80 um pads at 22 to an
edge (97 um on the chip). The package body is the same, so the bond wires
are longer. With the package outline that the bonding diagram assumes, the
longest wire grows by about 60 um from the chip's 4.61 mm. The bonding
diagram of the derivative gives its longest wire against the chip's.

11.4 Floorplan
--------------

The chip's three strips of facing SRAM rows give way to one macro row per
stream, two macros wide across the central spine. Every macro stands in R0
with its pins on its bottom edge, facing the band below it. That band holds
the stream's DOUT registers next to the pins, the bank mux, the gain lanes,
the word packing and the FIFO write side, and the FIFO region crosses the
spine at the band. The following table gives the rows and bands from south
to north on a core of 1,965 um, with the lower edge of each counted from the
core's south edge.

==================  ==========  =========  ======================================================
Band or row         Lower edge  Height     Contents
==================  ==========  =========  ======================================================
South edge band     0           70         DAC B output registers and station
DAC B band          70          275        DAC B DOUT registers, bank mux, gain lanes, packing,
                                           FIFO B
DAC B row           345         336.46     two 1024x64, west and east of the spine
DAC A band          681         285        the same for DAC A
DAC A row           967         336.46     two 1024x64
Pattern band        1,303       175        pattern DOUT registers, engine and FIFO P, and east of
                                           the spine the instruction register
North row           1,478       336.46     pattern 1024x64 west of the spine, instruction 512x64
                                           east of it at the top of the row, the sequencer below
North band          1,814       150        SPI slave, register file, synchronizers and reset cells
                                           below their pads, memory port, stream control
==================  ==========  =========  ======================================================

The three rows take 1,009.4 um of the core height, which leaves 955.6 um for
the bands. The south edge band keeps the chip's 70 um. The four other bands
share the rest in proportion to their cells, after the 10 um halo of each
row edge that they touch, so each band is about 38% cells over the 1,825 um
between the edge bands. The cells are those of the chip's final layout, less
the cells dropped, with the repair buffers spread in proportion (17%):
0.182 mm2 for each DAC stream, 0.104 mm2 for the pattern band and 0.097 mm2
for the north band. The instruction SRAM stands at the top of the north row, so that its pins
face the 145 um that it leaves below it beside the pattern macro. That room
and the east half of the pattern band hold the sequencer (0.059 mm2), with
its instruction register and the SRAM input flops at the pins, so no signal
of the fetch loop crosses the macro.

Across the core, two macros (1,568.96 um) and the two 70 um edge bands leave
256 um for the spine, against 288 um on the chip. The macros abut the spine
and the edge bands, and their halos reach into both. The spine carries the
vertical buses and, at its centre, the sample-domain hub and the trigger
decision, near the lower edge of the DAC A row. The spine must route without
overflow at global route, since the outline rule cannot widen it. The east,
south and west edge bands hold the output registers in their outer half,
each within 100 um of the core pin of its pad as on the chip (section 5.5),
and the stream stations in their inner half.

These heights and widths are planned figures. The flow sets the final
figures from the first placement, on whole rows and the router's grid, and
the bus plan document gives the measured routes.

11.5 Buses
----------

The derivative has the chip's long buses, with one station each at the
sites that section 5.4 gives. Each stream bus starts at the head registers
in its FIFO region and runs in its own band, so no stream crosses an SRAM.
The following table gives the planned routes.

================  ====================================================================
Bus               Route
================  ====================================================================
DAC A stream      east along the DAC A band to the east edge band
DAC B stream      down the spine to the south edge band
Pattern stream    west along the pattern band to the west edge band
Trigger syncs     north pads down the spine to the hub
Descriptors       sequencer to the spine, down the spine into each engine's band
Gain A and B      stream control down the spine into the DAC bands
SPI write data    SPI bridge down the spine to the six macros
SPI read-back     DOUT registers of the three bands up the spine to the memory port
================  ====================================================================

The SPI write data reaches six macros instead of eleven. As on the chip,
each bit has a buffer at the spine end of each half of the three bands below
a row, now feeding one macro. The gain and read-back stations stand in the
spine beside the DAC A row, above the hub.

11.6 Power, test and timing
---------------------------

The power grid is that of the chip (section 6). A core ring on TopMetal2
and TopMetal1 joins the pad cells, horizontal TopMetal2 straps carry power
only, vertical TopMetal1 straps leave a gap over the spine's bus tracks, and
horizontal Metal5 straps cross the Metal4 supply pins of each macro
(``VDD!``, ``VDDARRAY!``, ``VSS!``). Both macros have their short ``VDD!``
pins in the lowest 38.8 um, so the Metal5 straps are laid out in each
macro's own frame and start with a VDD strap 10 um above its pin edge. The core and I/O supply pads are those
of the chip, and the static IR drop is at most 3% of 1.2 V per rail.

Test and timing are those of the chip. The six scan chains keep their
pads and lose the 320 DOUT flip-flops, and each mode has the chip's
constraints file. The timing targets and budgets of section 4 hold
unchanged.

11.7 Outline and first layout
-----------------------------

Runs L1 to L4 took the floorplan through placement, the clock tree and
global route at three sizes (run record of the derivative's layout). The
following table gives the figures at global route.

========  ==========  ========  ===========  ========
Die       Core width  Spine     Utilization  Overflow
========  ==========  ========  ===========  ========
2,690 um  1,970 um    230.4 um  54.40%       1
2,670 um  1,950 um    208.8 um  55.46%       0
2,660 um  1,940 um    201.6 um  56.11%       2
========  ==========  ========  ===========  ========

The outline is therefore a 2,670 um square die (7,128,900 um2) with a core
of 1,950 um. The spine is what the core leaves beside two macros, their
halos and the edge bands, with its edges on the router's 7.2 um grid, and it
holds the hub, the stations and every vertical bus without overflow. The
three stream bands are 223.02 um high, each with an 80 um channel under its
macros for the DOUT registers, the bank mux and the SRAM input drivers, and
the north band is 196.5 um. The SPI write data buffers of each band half
stand in two columns of 32 rows at the spine end, which cleared the one
overflowing gcell edge of the first try at this size.

Each macro's ``A_CLK`` is taken off before the tree is built and hung
afterwards on the tree net that feeds the clock gate of its DOUT registers,
through one delay cell. On the sign-off's parasitics of the final layout it
leads its registers by 0.41 to 0.52 ns at the slow corner, inside the
planned 0.3 to 0.6 ns, and the worst read has +0.49 ns.


The forwarded clocks keep the chip's plan (section 4.2), with one
addition. Their inverters hang on different leaves of the tree, and on the
sign-off's parasitics of the routed layout DAC B's leaf came 57 ps (slow)
and 32 ps (fast) after the others. The repair stage puts one buffer
(``sg13g2_buf_1``) in front of the DAC A and pattern clock pads into the
routed database, so that the tree and every other wire stay as routed. The
three pins then lie within 35 ps at the slow corner and 8 ps at the fast
(chip: 22 and 7 ps). No single cell brings them closer at both corners,
since a cell adds about 2.4 times as much delay at the slow corner as at
the fast and the leaves differ by about twice as much. The trims are set
from the sign-off's parasitics of one layout and must be chosen again after
any change ahead of the repair stage.

The trims narrow the skew between the buses' forwarded clocks at the
board, a figure for the board designer. The latency check with SDF does not
depend on them. Its miss in run CS1, at one trigger phase of 40 that fell
between the pins, came from its testbench, which numbered each bus's
forwarded edges from the trigger (design review, finding F11). The
testbench now labels each forwarded edge by the ``clk_sample`` edge that
launched it.

12. Speed grade
===============

The speed grade ``angelica_seq_fast`` is the chip at a 129.25 MHz core
clock (7.7369 ns) and a 110 MHz sample clock (9.0909 ns), on the chip's die
of 2,780 um square, pad ring, package and eleven 512x64 SRAMs. The core
clock stays 1.175 times the sample clock, so every sequence takes the same
number of cycles in each domain as on the chip. Function, ports, registers,
the SPI clock of 20 MHz, scan shift at 25 MHz, the data windows at the pins
in ns, the trigger latency of at most 7 sample clocks on one edge at all
three outputs, the IR drop, the layers and the utilization of 56% are the
chip's targets. Setup uncertainty is 3% of each period (0.2321 ns for
``clk_core``, 0.2727 ns for ``clk_sample``) and hold uncertainty 50 ps, with
5% OCV.

Its RTL is that of revision 1, unchanged. The design file
(designs/angelica_seq_fast.json) names the chip's RTL files. The speed
grade therefore reads the ``ID`` of revision 1, which the locked testbench
expects, as the compact derivative does. The sign-off level is
``angelica_seq_fast``, with a sign-off configuration that holds the
specification's limits at the new periods. The functional constraints are
constraints/func_fast.sdc, and the scan shift mode keeps
constraints/shift.sdc. The layout settings in flow/angelica_seq_fast/ read
the chip's and add the SRAM clock lead (section 12.3), a setup repair after
routing on the sign-off's parasitics (section 12.4), a delay cell in front
of each data pad (section 12.5) and a hold margin after routing derived
from those parasitics (section 12.8).

Run FY1, the first synthesis, gave 23,915 cells against the chip's 23,692
(run S3). Both netlists hold the same 6,602 flip-flops, so the difference
lies in the logic that synthesis sized and restructured for the shorter
core period.

12.1 Clocks and verification
----------------------------

The following table gives the periods of the speed grade by mode.

=================================  ===========  ===========
Clock                              func         shift
=================================  ===========  ===========
``clk_core``                       7.7369 ns    40 ns
``clk_sample``                     9.0909 ns    40 ns
``spi_sclk``                       50 ns        40 ns
``dac_a_clk``, ``dac_b_clk``,      9.0909 ns    --
``pat_clk``
=================================  ===========  ===========

The setup and hold uncertainty from ``clk_sample`` into each forwarded
clock carries a further 0.1818 ns for the duty cycle of ``clk_sample``
(section 12.5). The crossings between ``clk_core`` and ``clk_sample``, the
SPI requests and responses, the asynchronous pins and the ``error`` output
keep the chip's schemes, and their bound is one ``clk_core`` period,
7.7369 ns. SPI keeps its 20 MHz and the chip's input and output delays.

The testbench is locked and runs the chip's clocks, with the sample clock
fixed at 10 ns. The design file therefore gives each clock the testbench's
period (``period_ns`` of 8.5106 and 10.0 ns) and the speed grade's period
as its target (``target_ns`` of 7.7369 and 9.0909 ns). The testbench thus
checks the function of the speed grade at the chip's clocks with the same
ratio, and the constraints time it at the new periods. This leaves out three
things:

* The absolute rates at 110 MHz. The testbench checks the rate per sample
  clock, which is the same because the ratio is.
* The timing of the crossings at the new periods. Static timing covers it
  through the bounds above and the synchronizers.
* The analog behaviour of the pads at 110 MHz.

The project's simulations of the netlist and of the netlist with SDF
(scan shift, four-state and trigger latency) run at the speed grade's
periods, the scan shift at 25 MHz. The sign-off's power run is the one run
of the testbench at other clocks (section 12.7).

12.2 Timing at the new periods
------------------------------

On the same layout a path inside ``clk_core`` loses 0.7737 ns of period and
gains 0.0232 ns of uncertainty, 0.75 ns in all, and a path inside
``clk_sample`` loses 0.88 ns. A path with less slack than that on the chip
fails at the speed grade's clocks until the layout repairs it.

Run F0 timed the final layout of revision 1 (release 1.4) with its sign-off
parasitics under the speed grade's constraints, at the slow and the fast
corner, one corner per session. F0 counted the failing endpoints directly.
At the speed grade's clocks six endpoints fail at the slow corner, four at
the read-back station and two at the FIFO B read, and none fails at the
fast corner. At the chip's clocks these two groups had +0.211 ns and
+0.331 ns. The following table gives the worst setup slack of each group of
interest at the slow corner, at the speed grade's clocks.

=====================  ===============================================  ============  ===================
Group                  Worst path                                       Slack         Fix
=====================  ===============================================  ============  ===================
Read-back station      ``u_wave_a.dout_loaded`` to                      -0.539 ns     setup repair after
                       ``u_mem.read_station``                                         routing (12.4)
FIFO B read            ``u_fifo_b.rd_pointer`` to                       -0.551 ns     sizing (12.4)
                       ``u_hub.u_realign_b.head_out``
SRAM read              DAC A bank 3 into its DOUT register              +0.107 ns     clock lead (12.3)
Instruction read       instruction SRAM into its DOUT register          +0.165 ns     clock lead
Gain multiply          ``u_wave_a.mux_word`` to                         +0.535 ns     none
                       ``u_lane_2.partial_high``
Bank mux               DOUT registers to the word register              > +0.8 ns     none
=====================  ===============================================  ============  ===================

Hold over all endpoints is +0.29 ns at the slow corner and +0.07 ns at the
fast (the chip: +0.33 and +0.07 ns). The hold targets are unchanged. The
layout repairs hold with the chip's margin of 0.1 ns at placement and with
0.06 ns after routing, on the sign-off's parasitics (section 12.8). The
output windows are given in section 12.5.

The layout of run FL6 was taken through the sign-off's slack and electrical
checks alone (run FS3). Its worst setup slack is +0.081 ns (pattern window,
fast corner), its worst core path has +0.239 ns (read-back station), and
hold is +0.149 ns. Layout FL7 is FL6's routed database with the hold repair
of section 12.8. The figures of the whole sign-offs stand in the run
records.

12.3 SRAM read
--------------

The following table splits the worst read of the chip (section 11.2) at
both core periods.

================================================  ============  ====================
Part                                              8.5106 ns     7.7369 ns
================================================  ============  ====================
Clock period                                      8.511 ns      7.737 ns
Setup uncertainty (3%)                            -0.255 ns     -0.232 ns
DOUT register setup (``sg13g2_sdfrbpq_1``)        -0.330 ns     -0.330 ns
``A_CLK`` to ``A_DOUT`` with 5% late derate       -6.767 ns     -6.767 ns
DOUT wire and buffer                              -0.142 ns     -0.142 ns
Macro clock behind its register clock, derated    -0.154 ns     -0.154 ns
Slack with the chip's clock tree                  +0.863 ns     +0.112 ns
Macro clock 0.3 to 0.6 ns ahead, less 5%          --            +0.29 to +0.57 ns
Slack planned                                     --            +0.40 to +0.68 ns
================================================  ============  ====================

Run F0 agrees with +0.107 ns on this read. That margin is smaller than the
difference of 0.10 ns between the flow's parasitics and the sign-off's on
the same read (section 11.2), so the speed grade takes the derivative's
method. After the clock tree is built, each SRAM's ``A_CLK`` is hung on a
net of the ``clk_core`` tree above the clock gate of its DOUT registers, so
that it leads their clock pins by 0.3 to 0.6 ns at the slow corner. Where
the first net that leads by 0.3 ns leads by more than 0.6 ns, one buffer in
front of ``A_CLK`` takes up the difference. The DOUT registers stay at the
macro pins, and the read keeps one cycle with no multicycle path.

The SRAM input setup paths lose the lead. The chip's least, +4.57 ns into
``A_REN`` of DAC B bank 0, becomes about +3.2 ns. The hold of the SRAM
inputs gains it. At the fast corner ``A_DOUT`` changes 2.316 to 2.477 ns
after ``A_CLK`` in the kit's table, 2.20 ns with the 5% early derate, so
hold into the DOUT registers keeps about +1.6 ns with a lead of 0.6 ns.

The layout runs FL1 to FL6 read a lead of 0.406 to 0.516 ns over the DOUT
registers of each of the eleven SRAMs, and no SRAM read is among the worst
paths of run FS3.

12.4 Read-back station and FIFO B read path
-------------------------------------------

Both groups that fail in run F0 are driven by weak cells that the chip's
repair left, since it stopped once the chip met timing. The read-back path
crosses the middle strip through an ``sg13g2_a22oi_1`` into 78 fF, an
``sg13g2_buf_1`` into 189 fF (1.17 ns) and an ``sg13g2_nand2_2`` into
205 fF (1.38 ns). The FIFO B read path has an ``sg13g2_sdfrbpq_1`` driving
108 fF (0.81 ns) and an ``sg13g2_inv_1`` driving 175 fF (1.16 ns) ahead of
the read mux. The following table gives what stronger cells or a buffer
gain at the same loads, from the kit's slow tables at a 0.3 ns input
transition without derate.

==================  ===================  ===================================  ==========
Path                Driver and load      Change                               Gain
==================  ===================  ===================================  ==========
Read-back station   a22oi_1, 78 fF       buf_2 behind it                      0.25 ns
                    buf_1, 189 fF        buf_4                                0.54 ns
                    nand2_2, 205 fF      buf_4 behind it                      0.26 ns
                    total                0.54 ns needed                       1.05 ns
FIFO B read         sdfrbpq_1, 108 fF    sdfrbpq_2                            0.17 ns
                    inv_1, 175 fF        inv_4                                0.58 ns
                    total                0.55 ns needed                       0.75 ns
==================  ===================  ===================================  ==========

The placement's repair makes such changes once the constraints ask for the
new periods, and the FIFO B read path met from run FL1 on. The read-back
station did not. In run FS1 it missed by 0.384 ns at the sign-off, while
the flow's own extraction read the core at +0.225 ns, so no repair reached
it. From run FL5 on, the repair stage after routing extracts the layout as
the sign-off does, with the LEF's cut resistances and the capacitance
scaled by corner (1.12 slow, 0.88 fast), and repairs setup on those
parasitics to a margin of 0.05 ns before its hold repair. Run FS3 reads the
station at +0.239 ns.

The hold repair of that stage then works on the same parasitics. With the
chip's margin of 0.15 ns it added 3,231 hold buffers to layout FL6, which
took utilization from 55.02% to 55.67%. With the margin of 0.06 ns that
section 12.8 derives, and padding only the endpoints under it, it adds 2,
and layout FL7 stands at 55.03%.

No RTL changes and no register is added, so no cycle count changes
anywhere, and the stream rate and gapless chaining stay as on the chip. The
bank mux and the gain multiply need nothing.

12.5 Forwarded clocks and data windows
--------------------------------------

The forwarded clocks keep the chip's structure (section 4.2). At a period
T, the DAC window is centred (T + 3.0)/2 after the data change and the
pattern window (T + 3.5)/2, while the inverted sample clock leaf gives T/2
plus the delay behind it. The delays of 1.50 ns (DAC) and 1.75 ns
(pattern) therefore centre the windows at any period. Each margin loses
(10.0 - 9.0909)/2 = 0.4545 ns on both sides.

The layout's hold repair times the forwarded clocks with both corners
loaded, and in run FL1 it strung extra cells into the data paths to the pads
(run FS1, DAC A setup -0.137 ns at the sign-off). From run FL2 on, the clock
stage puts one ``sg13g2_dlygate4sd3_1``, the delay cell of the forwarded
clocks, in front of each of the 46 data pads and keeps the path from the pin
register to the pad from every repair. The scan load of the pin register
goes behind an ``sg13g2_buf_2`` placed at the register. The six pads behind
the scan output multiplexers (``pat_data[5:0]``) take the shorter
``sg13g2_dlygate4sd1_1`` (run FL6). With the long cell they missed setup by
0.241 ns at the slow corner and 0.111 ns at the fast (run FS2), while their
hold at the slow corner stood at +0.69 to +1.06 ns.

Each forwarded edge comes from the falling edge of ``clk_sample``, so every
margin moves one for one with the high time of ``clk_sample`` at its pin.
The chip's least margin, pattern setup at the fast corner (+0.70 ns,
section 5.5), tolerates about 7% of duty error at 10 ns. At 110 MHz the
same margin is about +0.27 ns, which tolerates about 3%. The interface
specification bounds the duty cycle of ``clk_sample`` at the pin to 48 to
52% for the speed grade, and constraints/func_fast.sdc adds 2% of the
period (0.1818 ns) to the setup and hold uncertainty from ``clk_sample``
into each forwarded clock, so both windows are timed at the bound.

The forwarded edges also move with the edge rate of ``clk_sample``. The
falling delay of the input pad ``sg13g2_IOPadIn`` grows by about 0.5 ns per
ns of input transition, while its rising delay, which launches the data,
does not change. The following table gives the falling delay from the
kit's tables.

=================  ============  ============  ============
Input transition   0.12 ns       0.5 ns        1.5 ns
=================  ============  ============  ============
Fast corner        0.300 ns      0.486 ns      1.016 ns
Slow corner        0.678 ns      0.817 ns      1.341 ns
=================  ============  ============  ============

With 0.12 ns edges in place of 0.5 ns the forwarded edges come 0.186 ns
earlier, and pattern setup at the fast corner goes negative. The
constraints time every input at a transition of 0.5 ns (early) and 1.0 ns
(late), and the interface specification bounds every input pin of the
speed grade to that range, so the timed range and the board's agree.

The following table gives the margins of each bus at the pins in run FS3,
on the sign-off's parasitics of layout FL6 and with the duty-cycle term.

=======  ============  ============  ============  ============
Bus      Setup, slow   Hold, slow    Setup, fast   Hold, fast
=======  ============  ============  ============  ============
DAC A    +0.765 ns     +0.296 ns     +0.559 ns     +1.387 ns
DAC B    +0.799 ns     +0.288 ns     +0.582 ns     +1.388 ns
Pattern  +0.156 ns     +0.362 ns     +0.081 ns     +1.394 ns
=======  ============  ============  ============  ============

The least margin is pattern setup at the fast corner, +0.081 ns (run F0:
+0.088 ns). It is smaller than the 0.10 ns by which the flow's parasitics
and the sign-off's differ on the SRAM read (section 11.2), but it is read
on the sign-off's own parasitics, on which the target is judged. A later
pattern clock was not tried. Its delay is built of whole
``sg13g2_dlygate4sd3_1`` cells of about 0.55 ns each at the slow corner,
and one more would take the slow-corner hold margin of +0.362 ns below
zero. This margin is a known weakness of the speed grade.

The high time of the forwarded clocks at the pins, at least 3.57 ns at the
slow corner on the chip (run R4), shrinks by the same 0.4545 ns to about
3.1 ns, and to about 2.9 ns at the duty bound (estimate). No requirement
bounds it.

12.6 Trigger to output
----------------------

The trigger path keeps its six registers in the sample domain and gains
none. The chip's latency runs with SDF measured a worst case of 67.86 ns
(run R4) and 68.13 ns (run C2, the layout that run F0 re-timed), each from
a falling trigger at the slow corner and found to within the 0.25 ns step
of the trigger phase. Six sample periods of 10 ns leave 7.86 to 8.13 ns,
and up to 8.38 ns within the step, for the input pad (1.34 ns for a falling
trigger), the clock tree, the flip-flops and the output pad (4.4 ns into
10 pF). These do not scale with the period. The following table gives the
worst case at 110 MHz.

==============================================  ==================
Part                                            Time
==============================================  ==================
Capture phase (edge arrives just after)         9.09 ns
Five register stages                            45.45 ns
Pads, clock tree and flip-flops (measured)      7.86 to 8.38 ns
Total, against 63.64 ns (7 sample clocks)       62.41 to 62.93 ns
==============================================  ==================

The margin is 0.7 to 1.2 ns. The input pad's share grows with the fall
time of the trigger. At a fall time of 3.0 ns it would take 2.13 ns and
leave a total of 63.72 ns against 63.64 ns. The interface specification
therefore bounds the transition at every input pin to 1.0 ns at most, and
the SDF of the latency run is written from the sign-off's constraints,
which time that transition.

Neither the locked testbench nor the chip's latency bench with SDF runs
the sample clock at other than 10 ns, so the speed grade gets a latency run
with SDF at 7.7369 and 9.0909 ns, at the slow and the fast corner.

12.7 Floorplan, power and test
------------------------------

The floorplan is that of the chip (sections 5 and 6): pads, strips, spine,
bands, power grid, scan chains and bus plan. Utilization is counted as on
the chip against 56%. Revision 1 stands at 55.24% (run C2), which leaves
about 0.032 mm2 for the resized drivers and the SRAM clock buffers. Layout
FL6 stood at 55.67% (run FS3), and layout FL7, with the hold margin of
section 12.8, stands at 55.03% (run FH4).

The sign-off's power run plays the testbench's sustained workload with
``clk_core`` at 7.7369 ns and ``clk_sample`` at 10 ns, a ratio of 1.29 that
no other run of the testbench uses. The run must still pass the
testbench's own checks at that ratio, and the sign-off's power step shows
whether it does. The core clock runs at the speed grade's rate, but all
work that follows the sample rate runs at 100 MHz: the 51 output pads, the
sample domain, and the stream work of the core (SRAM reads, gain lanes,
FIFO writes). The power, IR drop and DC current figures of that run stand
in the run records. At 110 MHz that share is estimated by scaling it by
1.1. Both clocks are 1.1 times the chip's, so the following table scales
the figures of revision 1 by 1.1 as a whole.

===============================  ======================  ========================
Figure, sustained workload       Chip (run C2)           110 MHz, estimate
===============================  ======================  ========================
Power                            203.3 mW                224 mW
Power in the pads                171.7 mW                189 mW
Core supply (VDD)                26.3 mA, 31.6 mW        28.9 mA, 34.8 mW
IOVDD, 51 output pads            52.12 mA                57.3 mA
===============================  ======================  ========================

Leakage is scaled too, so the estimate is slightly high. The static IR
drop of the core (0.72%, run E3-S) and the DC currents of the pad ring
(at most 24.7% of the limit, run C2) grow to about 0.8% and 27%, within
their limits.

Test is that of the chip: the six scan chains, the scan swap and
stitching, and scan shift at 25 MHz under constraints/shift.sdc.

12.8 Hold repair margin
-----------------------

The repair stage after routing (section 12.4) repairs hold on parasitics
extracted as the sign-off extracts them, with the LEF's cut resistances and
the capacitance scaled by 0.88 at the fast corner. The chip's margin of
0.15 ns was set for the flow's own extraction, which reads hold
optimistically. Held to that margin, the stage added 3,231 hold buffers on
1,448 endpoints of layout FL6, about 14% of the speed grade's logic cells,
and the sign-off's worst hold equalled the margin (+0.149 ns, run FS5). The
margin is therefore derived from the difference between the two
extractions.

Run FH1 timed the final layout of run FS5 at the fast corner and compared,
for each of its 20,342 endpoints, the hold slack in the repair's view (the
stage's timing on its own extraction) with the sign-off's. ``make
fast-hold-correlation`` repeats the comparison. The following table gives
the stage's slack less the sign-off's.

===============================================  ======================
Endpoints                                        Stage less sign-off
===============================================  ======================
All 20,342, range                                -0.038 to +0.044 ns
All 20,342, 1st percentile                       -0.010 ns
All 20,342, median                               +0.002 ns
All 20,342, 99th percentile                      +0.027 ns
8,717 with sign-off hold slack under 0.3 ns      at most +0.021 ns
===============================================  ======================

The figures were the same with one corner loaded and with both, so the
corners do not mix in the repair's view. At the scan inputs (SCD) the fast
hold slack of the shift mode equals that of the functional mode within
0.1 ps.

The hold uncertainty of 50 ps and the OCV derates are already in the
constraints, so the margin covers only the difference between the two
extractions and the stage's own error. The following table gives its
terms.

=================================================================  ==========
Term                                                               Margin
=================================================================  ==========
Largest difference of the two extractions, all endpoints (FH1)     0.044 ns
Wires of the repairs, routed after the repair has timed them       0.016 ns
Hold repair margin                                                 0.060 ns
=================================================================  ==========

On FS5's routed database ahead of the repair stage, the repair's view gave
a worst hold slack of +0.051 ns. The following table counts the endpoints
below each slack.

==========  ==========
Slack       Endpoints
==========  ==========
0.15 ns     1,448
0.10 ns     41
0.06 ns     1
0.05 ns     0
==========  ==========

No endpoint failed hold in the repair's view before the repair, so the
3,231 buffers of FS5 were all margin.

Runs FH2 to FH4 repaired FS5's routed database with the new margin. The
following table gives their results, with the worst hold slack in the
repair's view on the final layout.

=====  ================================================  ============  ===========  ==========
Run    Hold repair                                       Hold buffers  Utilization  Worst hold
=====  ================================================  ============  ===========  ==========
FL6    0.15 ns, default padding                          3,231         55.67%       --
FH2    0.06 ns, default padding                          247           55.07%       +0.109 ns
FH3    as FH2, with the router's power recovery after    as FH2        as FH2       as FH2
       the setup repair
FH4    0.06 ns, only the endpoints under the margin      2             55.03%       +0.065 ns
=====  ================================================  ============  ===========  ==========

By default the repair also pads endpoints that already meet the margin, and
in FH2 it added 247 buffers for the one endpoint under 0.06 ns. FH3 ran the
router's power recovery after the setup repair, at setup margins of 0.25
and 0.05 ns. No cell changed, and the layout was FH2's byte for byte. The
drivers that the earlier stages upsized stay. In FH4 a stage hook,
which sets an option of the router's own and is kept with the tools, makes
the repair pad only the endpoints under the margin. Utilization is 55.03%,
against at most 55.30% wanted. The worst hold of +0.065 ns in the repair's
view, less the largest difference of 0.044 ns, leaves at least about
+0.02 ns expected at the sign-off.

Layout FL7 is FH4 built through make at 8 threads, with the same DEF. Up
to routing it is FS5's layout byte for byte (``5_route.def`` identical),
and the setup slacks at the repair stage equal FS5's (0.114 ns on the
pattern clock, 0.582 ns on ``clk_core``). The sign-off of FL7, run FS6,
passed with a worst hold slack of +0.059 ns at the fast corner, where the
repair's view read +0.065 ns, and every group's least setup margin within
1 ps of FS5's (record of runs FH1 to FH5, FL7 and FS6).

13. Stream start and stop latencies
===================================

The start and stop bounds of the interface specification, section 2.4, are
counted from the registers of stream_ctrl, seq_ctrl, the engines,
async_fifo, realign, trigger_unit and edge_out. T\ :sub:`c` and T\ :sub:`s`
are the periods of ``clk_core`` and ``clk_sample``. A signal that enters a
domain reaches its first synchronizer stage within one period of the
receiving clock, whatever the phase. A change inside a stage's aperture is
taken one edge later, which that same period covers. Each step is taken at
its worst phase on its own, so the sums are upper bounds. The following
table gives the steps.

=============================================  ==================================================  ===============================
Step                                           Registers                                           Bound
=============================================  ==================================================  ===============================
``run`` to the release request                 two synchronizer stages, release request            3 T\ :sub:`c`
Bit 87 of a ``CONTROL`` write to the release   bridge synchronizer (2), capture, control pulse,    6 T\ :sub:`c`
request falling                                reset counter, release request
Release request to the sample domain's         two synchronizer stages, sample released            3 T\ :sub:`s`
stream reset
Sample domain's stream reset to idle values    head-out, bus station, output register              3 T\ :sub:`s`
launched
Sample domain's release to the core release    two synchronizer stages, core released              3 T\ :sub:`c`
Core release to the first word in the FIFO     start, fetch, SRAM, instruction, queue row,         14 T\ :sub:`c`
                                               descriptor station, issue, SRAM, DOUT, bank mux,
                                               three gain stages, FIFO row
SPI memory access during the start             fetch or issue one cycle later                      1 T\ :sub:`c`
FIFO row to the word seen in the sample        two synchronizer stages                             2 T\ :sub:`s`
domain
Core release to the final settings copy in     copy launched at the release (3 T\ :sub:`s`), its   3 T\ :sub:`c` + 6 T\ :sub:`s`
the sample domain                              acknowledge (3 T\ :sub:`c`), final copy
                                               (3 T\ :sub:`s`)
Word seen and settings valid to the armed      armed                                               1 T\ :sub:`s`
head
Armed head to the first sample launched        decision, head-out, bus station, output register    4 T\ :sub:`s`
Armed head to ``STATUS.WAITING``               waiting, two synchronizer stages                    1 T\ :sub:`s` + 2 T\ :sub:`c`
=============================================  ==================================================  ===============================

The sums take the ``PLAY`` at ``START_PC``, and each instruction that the
sequencer executes before it adds its 3 T\ :sub:`c`. The head is armed once
both the first word and the final settings copy have arrived, so a start
takes the longer of the two paths. From ``run`` rising
the first sample is launched after at most 21 T\ :sub:`c` + 10 T\ :sub:`s`
through the FIFO, or 9 T\ :sub:`c` + 14 T\ :sub:`s` through the settings
copy, which is the longer one where ``clk_sample`` runs below a third of the
frequency of ``clk_core`` (39.2 MHz on the chip). ``WAITING`` follows the
same sums with the last step changed, 23 T\ :sub:`c` + 7 T\ :sub:`s` or
11 T\ :sub:`c` + 11 T\ :sub:`s`. From the end of a ``STREAM_RESET`` pulse
the first 3 T\ :sub:`c` are left out. The reset counter holds the release
request low for 16 cycles after it has fallen, so the pulse ends at most
22 T\ :sub:`c` after bit 87. Where ``clk_sample`` is slow, the request
waits instead for the core domain to see the sample domain's stream reset,
which ends the pulse at most 9 T\ :sub:`c` + 3 T\ :sub:`s` after bit 87.

``run`` must still be high at the first ``clk_core`` edge after the sample
domain leaves the stream reset, at most 4 T\ :sub:`c` + 3 T\ :sub:`s` after
it rises, or the core domain never leaves the stream reset and no start is
made. The request can rise on the third edge after ``run`` rises only if the
previous stop has passed through both domains, which takes 5 T\ :sub:`c` +
3 T\ :sub:`s` from ``run`` falling, so ``run`` must have been low for 4
T\ :sub:`c` + 3 T\ :sub:`s`.

A stop by ``run`` drops the release request 3 T\ :sub:`c` after ``run``
falls. The sample domain enters the stream reset on the third ``clk_sample``
edge after that, and the output register launches the idle value three
edges later. N is therefore 6 plus the number of ``clk_sample`` edges in the
3 T\ :sub:`c` after ``run`` falls, as the following table gives.

====================================  ===============================  ===
``clk_sample`` against ``clk_core``   3 T\ :sub:`c` / T\ :sub:`s`      N
====================================  ===============================  ===
Rated clocks (0.851)                  2.55                             9
Below two thirds                      below 2                          8
Below one third                       below 1                          7
====================================  ===============================  ===

At the rated clocks a fourth edge in that window would need it about 4.5 ns
longer. The input pads and the clock trees (section 4.1) move it by about
2 ns at most. A ``STREAM_RESET`` write drops the request 6 T\ :sub:`c` after
bit 87, so its idle values are launched within 6 T\ :sub:`c` +
6 T\ :sub:`s` and the core domain is in the stream reset within
9 T\ :sub:`c` + 3 T\ :sub:`s`.
