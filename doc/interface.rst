.. ===========================================================================
.. interface.rst : Angelica-SEQ ports, registers and behaviour
.. ===========================================================================

==========================================
Angelica-SEQ interface specification
==========================================

Angelica-SEQ plays two 14-bit DAC streams (DAC A on the east edge, DAC B on
the south edge) and a 16-bit pattern bus (west edge) in lockstep from one
instruction stream. A program of 64-bit instructions in the instruction
memory issues segments. Every segment plays on all three streams at once, for
the same number of sample clocks, from its own start word in each stream's
memory. Registers and all eleven memories are loaded over an SPI slave.

This document gives everything that is seen at the ports and registers. The
reference model of the testbench is written from it. It covers every
revision of the chip. Revision 2 adds the register ``SEQ_PC`` (section 5.1).
Revision 3 has the function of revision 2 and adds only spare cells to the
layout. Revision 4 adds the error bit ``ERRORS.MISSED_TRIGGER`` (section
5.2). Each revision that changes the function has its own ``ID``. Everything
else is the same in all of them. The speed grade ``angelica_seq_fast`` is
revision 1 rated for faster clocks (section 2.5).

1. Pins
=======

1.1 Signal pins
---------------

The chip has 86 bonded pads, of which 64 carry signals and 22 supplies. The signal pins are
listed in the following table. All inputs are 3.3 V CMOS inputs
(``sg13g2_IOPadIn``), all outputs are 16 mA push-pull drivers
(``sg13g2_IOPadOut16mA``).

======================  =====  =========  ==============================================
Pin                     Dir    Edge       Function
======================  =====  =========  ==============================================
``clk_core``            in     north      core clock, 117.5 MHz
``clk_sample``          in     north      sample clock, 100 MHz
``spi_sclk``            in     north      SPI clock, 20 MHz, mode 0
``spi_cs_n``            in     north      SPI chip select, low active
``spi_mosi``            in     north      SPI data in
``spi_miso``            out    north      SPI data out
``rst_n``               in     north      chip reset, low active, asynchronous
``run``                 in     north      stream enable, high active, asynchronous
``trig[3:0]``           in     north      trigger inputs, asynchronous
``error``               out    north      high while any bit of ``ERRORS`` is set
``test_mode``           in     north      test mode, 0 in operation
``scan_en``             in     north      scan shift enable, 0 in operation
``dac_a_data[13:0]``    out    east       DAC A sample, two's complement
``dac_a_marker``        out    east       DAC A marker
``dac_a_clk``           out    east       DAC A forwarded clock
``dac_b_data[13:0]``    out    south      DAC B sample, two's complement
``dac_b_marker``        out    south      DAC B marker
``dac_b_clk``           out    south      DAC B forwarded clock
``pat_data[15:0]``      out    west       pattern vector
``pat_clk``             out    west       pattern forwarded clock
======================  =====  =========  ==============================================

1.2 Pad order
-------------

The pad order of each edge is given in the following table, counted
counter-clockwise from the south-west corner: the south edge from west to
east, the east edge from south to north, the north edge from east to west
and the west edge from north to south. Supply pads are named by their rail
(``vdd``/``vss`` for the 1.2 V core, ``iovdd``/``iovss`` for the 3.3 V pad
ring).

=====  ===========================================================================================
Edge   Pads in order
=====  ===========================================================================================
South  ``dac_b_data[0]`` to ``[3]``, iovdd, iovss, ``[4]`` to ``[6]``, vdd, ``dac_b_clk``, vss,
       ``[7]`` to ``[9]``, iovdd, iovss, ``[10]`` to ``[13]``, ``dac_b_marker`` (22 pads)
East   ``dac_a_data[0]`` to ``[3]``, iovdd, iovss, ``[4]`` to ``[6]``, vdd, ``dac_a_clk``, vss,
       ``[7]`` to ``[9]``, iovdd, iovss, ``[10]`` to ``[13]``, ``dac_a_marker`` (22 pads)
North  ``error``, ``spi_miso``, ``spi_mosi``, ``spi_cs_n``, ``spi_sclk``, vdd, vss, ``trig[3]``,
       ``trig[2]``, ``clk_core``, iovss, iovdd, ``clk_sample``, ``trig[1]``, ``trig[0]``, vss, vdd,
       ``run``, ``rst_n``, ``test_mode``, ``scan_en`` (21 pads)
West   ``pat_data[15]`` to ``[12]``, iovss, iovdd, ``[11]`` to ``[8]``, ``pat_clk``, ``[7]`` to ``[4]``,
       iovss, iovdd, ``[3]`` to ``[0]`` (21 pads)
=====  ===========================================================================================

Each forwarded clock sits in the middle of its bus. The core supply enters on
four pairs (north 2, east 1, south 1) and the pad ring supply on seven pairs.

2. Clocks and resets
====================

2.1 Clocks
----------

The three input clocks are mutually asynchronous. The chip works with any
phase between them.

==============  ==========  ============  ==============================================
Clock           Frequency   Scan shift    Clocks
==============  ==========  ============  ==============================================
``clk_core``    117.5 MHz   25 MHz        sequencer, engines, memories, register file
``clk_sample``  100 MHz     25 MHz        stream outputs, trigger decision
``spi_sclk``    20 MHz      25 MHz        SPI slave, only while a frame is sent
==============  ==========  ============  ==============================================

``clk_core`` and ``clk_sample`` must run whenever the chip is used,
including during every reset. ``spi_sclk`` runs only inside frames and idles
low. The chip also works with ``clk_sample`` below 100 MHz, for a DAC that
needs a lower sample rate.

Every revision, the compact derivative and the speed grade share the
following bounds at the pins.

==============================  ================  ==========================================
Bound                           Pins              Value
==============================  ================  ==========================================
High time                       ``clk_sample``    45% to 55% of the period
                                                  (4.5 ns to 5.5 ns at 100 MHz)
Rise and fall time, 10% to 90%  every input pin   0.5 ns to 1.0 ns
==============================  ================  ==========================================

The data windows of section 7.4 hold only within these bounds, and the
chip's timing constraints assume them. The forwarded clocks are built from
the falling edge of ``clk_sample``, while the data are launched on its
rising edge, so their alignment moves with the high time of ``clk_sample``.
It also moves with the fall time, because the falling delay of the input
pad grows by about 0.5 ns per ns of input transition while its rising delay
does not change. A slower falling edge of ``trig[n]`` lengthens the trigger
latency (section 7.2) in the same way.

2.2 Resets
----------

The chip has three resets. The following table gives their sources, what
they clear and their minimum length.

=============  ====================================  ====================================  ==============================
Reset          Asserted by                           Clears                                Minimum length
=============  ====================================  ====================================  ==============================
Chip reset     ``rst_n`` low                         every register and state machine      200 ns, both clocks running
                                                     (memory contents are kept)
Stream reset   ``run`` low, or ``CONTROL.STREAM_     sequencer, loop stack, engines,       ``run`` low for 40 ns
               RESET`` written with 1                FIFOs, stream outputs (idle values)   (internal reset: self-timed)
Frame reset    ``spi_cs_n`` high                     the SPI bit counter and command       ``spi_cs_n`` high for 50 ns
=============  ====================================  ====================================  ==============================

The chip reset is asserted asynchronously in every clock domain. The core and
sample domains leave it on the second rising edge of their own clock after
``rst_n`` rises. The SPI domain leaves it at once when ``rst_n`` rises, because
``spi_sclk`` is stopped between frames, so ``rst_n`` must rise at least 50 ns
before the first rising edge of ``spi_sclk`` of a frame. The first frame
after a chip reset is decoded in full and its access is accepted.

``rst_n`` interrupts a frame when it is low at any time between the first
rising edge of ``spi_sclk`` in that frame and the rise of ``spi_cs_n``. The
rest of that frame is ignored, even when ``rst_n`` rises again before
``spi_cs_n`` does, and the next frame is decoded normally. A reset that ends
after ``spi_cs_n`` falls, at least 50 ns before the first rising edge, leaves
the frame to be decoded in full.

Memory contents survive every reset. A write to a memory address whose bit
87 has been received is performed once its frame ends, even if ``rst_n``
falls at once after ``spi_cs_n`` rises. A frame that ``rst_n`` interrupts
writes nothing, even if its bit 87 has been received. Where ``rst_n`` falls
less than two ``clk_core`` periods before ``spi_cs_n`` rises, either outcome
is allowed. In every case a memory write is performed whole (all 64 bits at
its own address) or not at all, and no other word changes. Register writes
act at the rising edge of bit 87, and the chip reset clears every register,
so a register write whose frame ``rst_n`` interrupts or closely follows may
be lost.

2.3 Reset of one domain alone
-----------------------------

The stream reset clears the stream path in the core and the sample domain
together and is released only when both domains have released it. It never
clears the register file, the SPI slave or the memory read-back path, so an
SPI access is never cut by it and every register keeps its value. While the
stream reset is asserted every stream output shows its idle value, and every
SPI memory access is performed.

The frame reset clears only the SPI frame logic. A write whose bit 87 has
been received is performed even if ``spi_cs_n`` rises at once after that
edge. A read that the frame does not complete returns nothing, and its late
response is discarded, so the next read returns its own data.

While the core domain is in chip reset and the SPI domain is not (in the two
``clk_core`` periods after ``rst_n`` rises), every SPI access is refused: a
read returns status 0x40 and zero data, and a write is dropped and reported
by ``WR_FAIL`` in the next read's status. The SPI slave learns that the core
domain has left its chip reset on the second rising edge of ``spi_sclk``
after the next rising edge of ``clk_core``, so an access issued within one
``clk_core`` period and two ``spi_sclk`` periods of the core domain's
release can still be refused. The first frame after ``rst_n`` rises is never
affected, because its access is issued at bit 23 at the earliest.

If ``clk_core`` is stopped against the rule of section 2.1, the core domain
keeps its state, and from the next chip reset until ``clk_core`` runs again
every SPI access is refused in the same way. The rules of section 2.2 for
memory writes and the chip reset hold only with ``clk_core`` running.

2.4 Start and stop
------------------

A stream start happens when the stream reset is released (``run`` rising,
or the end of a ``CONTROL.STREAM_RESET`` pulse while ``run`` is high). At the
start, the configuration registers (``START_PC``, ``DIVIDER``, ``IDLE_A``,
``IDLE_B``, ``IDLE_P``, ``TRIGGER_POL``, ``GAIN_A``, ``OFFSET_A``,
``GAIN_B``, ``OFFSET_B``) are copied into the stream path. A write to one of
them while the streams run takes effect at the next start. The sequencer
then starts at ``START_PC``. While ``run`` is low the stream reset is held,
and every stream shows its idle value.

A start needs ``run`` high for at least 4 ``clk_core`` periods plus 3
``clk_sample`` periods (64.0 ns at the rated clocks, 58.2 ns on the speed
grade), after ``run`` has been low for at least as long. A shorter high
pulse may make no start, and the streams then stay idle.

A ``CONTROL.STREAM_RESET`` pulse ends at most 22 ``clk_core`` periods after
the rising edge of bit 87 of its write, or 9 ``clk_core`` periods plus 3
``clk_sample`` periods where that is longer. The following table gives the
latest time of each step of a start, counted from ``run`` rising or from the
end of the pulse, in periods T\ :sub:`c` of ``clk_core`` and T\ :sub:`s` of
``clk_sample``. Each bound is the larger of its two terms and allows for one
SPI memory access during the start. It holds for a segment whose ``PLAY`` is
the instruction at ``START_PC``, and each instruction that the sequencer
executes before that ``PLAY`` adds 3 T\ :sub:`c`. A bound counted from
``run`` rising holds when ``run`` has been low for at least 4 ``clk_core``
periods plus 3 ``clk_sample`` periods before.

=========================================  ====================================  ====================================
Step                                       After ``run`` rises                   After the end of the pulse
=========================================  ====================================  ====================================
First sample of a segment without          21 T\ :sub:`c` + 10 T\ :sub:`s`, or    18 T\ :sub:`c` + 10 T\ :sub:`s`, or
``WAIT`` launched from the output          9 T\ :sub:`c` + 14 T\ :sub:`s`          6 T\ :sub:`c` + 14 T\ :sub:`s`
registers
``STATUS.WAITING`` set for a segment       23 T\ :sub:`c` + 7 T\ :sub:`s`, or     20 T\ :sub:`c` + 7 T\ :sub:`s`, or
with ``WAIT``                              11 T\ :sub:`c` + 11 T\ :sub:`s`         8 T\ :sub:`c` + 11 T\ :sub:`s`
=========================================  ====================================  ====================================

At the rated clocks the first sample is launched at most 278.7 ns after
``run`` rises (253.4 ns on the speed grade), and ``WAITING`` is set at most
265.7 ns after it (241.6 ns).

If ``run`` is high when ``rst_n`` rises, the streams start when the chip
reset ends, with the reset values of the configuration registers. The first
sample of a segment without ``WAIT`` is then launched from the output
registers on the 16th rising edge of ``clk_sample`` after ``rst_n`` rises at
the earliest. Two of these edges are the sample domain's release from the
chip reset (section 2.2). The start reaches this minimum only while
``clk_sample`` is slow against ``clk_core`` (25 MHz or less) and takes more
sample clocks at 100 MHz.

``run`` falling stops all three streams on the same sample clock edge. Every
data and marker pin shows its idle value from the Nth rising edge of
``clk_sample`` after ``run`` falls at the latest, counting the first edge
after the fall as edge 1, and no segment starts after that edge. N depends
on the frequency of ``clk_sample`` against that of ``clk_core``, as the
following table gives.

==============================================  ===
``clk_sample`` frequency                        N
==============================================  ===
Two thirds of ``clk_core`` or more (the rated   9
clocks of the chip and the speed grade)
One third to two thirds of ``clk_core``         8
Less than one third of ``clk_core``             7
==============================================  ===

A ``CONTROL.STREAM_RESET`` write stops the streams in the same way. Every
data and marker pin shows its idle value at most 6 ``clk_core`` periods plus
6 ``clk_sample`` periods after the rising edge of bit 87 of the write
(111.1 ns at the rated clocks, 101.0 ns on the speed grade), and no segment
starts after that. The core domain enters the stream reset at most 9
``clk_core`` periods plus 3 ``clk_sample`` periods after that edge, and
``STATUS.RUNNING`` reads 0 from then until the start that follows.

2.5 Speed grade
---------------

The speed grade ``angelica_seq_fast`` has the function, pins, registers and
timing at the pins of revision 1 and takes the faster clocks of the
following table.

==============  ===========  ===========  ============
Clock           Frequency    Period       Scan shift
==============  ===========  ===========  ============
``clk_core``    129.25 MHz   7.7369 ns    25 MHz
``clk_sample``  110 MHz      9.0909 ns    25 MHz
``spi_sclk``    20 MHz       50 ns        25 MHz
==============  ===========  ===========  ============

The speed grade narrows the high time of ``clk_sample`` at the pin to 48%
to 52% of its period (4.364 ns to 4.727 ns at 110 MHz). ``clk_core`` and
``spi_sclk`` have no bound on their high time, and all three clocks
otherwise follow section 2.1, as on the chip.

The speed grade reads the ``ID`` of revision 1 (0x41535131). Software
cannot tell it from revision 1, and only the part marking tells the two
grades apart.

3. SPI interface
================

3.1 Frames
----------

The SPI slave works in mode 0 (clock idle low, data sampled on the rising
edge of ``spi_sclk``), most significant bit first. A frame starts with
``spi_cs_n`` falling while ``spi_sclk`` is low, and ends with ``spi_cs_n``
rising. Bits are counted from 0 at the first rising edge of the frame.

The following table gives the two frame formats.

=======  ============  ===========================================================
Frame    Bits          Content
=======  ============  ===========================================================
Write    0 to 7        command ``0x02`` on ``spi_mosi``
         8 to 23       word address on ``spi_mosi``
         24 to 87      64 data bits on ``spi_mosi``
Read     0 to 7        command ``0x03`` on ``spi_mosi``
         8 to 23       word address on ``spi_mosi``
         24 to 31      turnaround, ``spi_mosi`` ignored
         32 to 39      status byte on ``spi_miso``
         40 to 103     64 data bits on ``spi_miso``
=======  ============  ===========================================================

A register write is issued at the rising edge of bit 87. A memory write is
issued when its frame ends after bit 87 (``spi_cs_n`` rising) and reaches
the memory at most 12 ``clk_core`` periods later, so a read frame that
starts 50 ns after ``spi_cs_n`` rises returns the new word. Further bits in
a write frame are ignored, and a frame that ends before bit 87 writes
nothing. A read is issued once bit 23 has been received. One access is
issued per frame.

A frame with any other command is ignored, and ``ERRORS.BAD_COMMAND`` is set
once its eighth bit has been received.
An access to an address that is not mapped (section 4) is refused: a write
is dropped and sets ``ERRORS.BAD_ADDRESS``, a read returns status ``ERROR``
and sets ``ERRORS.BAD_ADDRESS``.

3.2 Read data and status
------------------------

``spi_miso`` is 0 outside bits 32 to 103 of a read frame. Each bit is
launched on the rising edge of ``spi_sclk`` that samples the previous bit, so
the master samples bit n at the rising edge of bit n. The status byte has
the following bits.

=====  ============  =================================================================
Bit    Name          Meaning
=====  ============  =================================================================
7      ``VALID``     the response arrived in time, data bits are valid
6      ``ERROR``     the access was refused (core domain in reset, unmapped address)
5      ``WR_FAIL``   a write was refused and no read frame has yet reported it
4:0    --            0
=====  ============  =================================================================

The response of a register or memory read always arrives within the eight
turnaround bits at 20 MHz. If ``VALID`` is 0 the data bits are 0. A read of
a mapped address returns status 0x80 and the word. A read of an unmapped
address returns status 0xC0 with zero data. A read refused because the core
domain is in chip reset returns status 0x40 with zero data. Each of these
has bit 5 set as well while ``WR_FAIL`` is set (0xA0 for a mapped address).

``WR_FAIL`` is set by a write refused for either reason (unmapped address,
or the core domain in chip reset). It is cleared at the rising edge of bit
34 of a read frame whose status byte shows it set, which is the edge on
which the master samples it. A read frame that ends before bit 34 (34 rising
edges of ``spi_sclk`` or fewer) leaves it set, so the next read frame still
shows it.

3.3 Timing at the pins
----------------------

``spi_mosi`` and ``spi_cs_n`` are sampled on the rising edge of
``spi_sclk``. They may change until 20 ns after a rising edge at the pin
(an input delay of 20 ns) and must then stay stable through the next rising
edge. The timing of the chip also holds for changes until 30 ns after the
edge. ``spi_miso``
is valid at the pin 28 ns after the rising edge that launches it, which
meets an output delay of 22 ns at the master. It holds its old value for at
least 1 ns after that edge, which is the hold time that the master may
require.

4. Address map
==============

Every SPI access transfers one 64-bit word. Addresses are word addresses.
The following table gives the map.

================  ======  ===========================================================
Address           Words   Content
================  ======  ===========================================================
0x0000 - 0x01FF   512     instruction memory
0x1000 - 0x17FF   2,048   DAC A sample memory, bank = address[10:9], row = address[8:0]
0x2000 - 0x27FF   2,048   DAC B sample memory, bank = address[10:9], row = address[8:0]
0x3000 - 0x33FF   1,024   pattern memory, bank = address[9], row = address[8:0]
0x8000 - 0x800F   16      registers (section 5)
================  ======  ===========================================================

All other addresses are unmapped. A memory read returns the word as stored.

The compact derivative has the same map. Its memories are split as follows,
which software never sees: a DAC sample memory is two banks, bank =
address[10] and row = address[9:0], and the pattern memory is one bank, row
= address[9:0] (implementation specification, section 11.1).

5. Registers
============

Registers are read and written as 64-bit words. Bits above the listed
fields read as 0 and are ignored on write. The following table gives the
register map and the value after a chip reset.

=======  ===================  ======  ============  ====================================================
Offset   Name                 Access  Reset         Fields
=======  ===================  ======  ============  ====================================================
0x0      ``ID``               R       see below     chip identifier
0x1      ``CONTROL``          W       --            [0] ``STREAM_RESET``, [1] ``SOFT_TRIGGER``; reads 0
0x2      ``START_PC``         RW      0x000         [8:0] first instruction of the program
0x3      ``DIVIDER``          RW      0x00          [1:0] DAC A, [3:2] DAC B, [5:4] pattern
0x4      ``IDLE_A``           RW      0x0000        [13:0] sample, [14] marker
0x5      ``IDLE_B``           RW      0x0000        [13:0] sample, [14] marker
0x6      ``IDLE_P``           RW      0x0000        [15:0] vector
0x7      ``TRIGGER_POL``      RW      0x0           [3:0] 1 selects the falling edge of ``trig[n]``
0x8      ``GAIN_A``           RW      0x4000        [15:0] signed gain, 0x4000 is 1.0
0x9      ``OFFSET_A``         RW      0x0000        [15:0] signed offset
0xA      ``GAIN_B``           RW      0x4000        [15:0] signed gain, 0x4000 is 1.0
0xB      ``OFFSET_B``         RW      0x0000        [15:0] signed offset
0xC      ``STATUS``           R       0x00          [0] ``RUNNING``, [1] ``HALTED``, [2] ``WAITING``,
                                                    [3] ``PLAYING``
0xD      ``ERRORS``           R/W1C   0x00          [0] ``UNDERRUN``, [1] ``LOOP_OVERFLOW``,
                                                    [2] ``LOOP_UNDERFLOW``, [3] ``ILLEGAL``,
                                                    [4] ``BAD_ADDRESS``, [5] ``BAD_COMMAND``,
                                                    [6] ``MISSED_TRIGGER`` (revision 4; reads 0
                                                    before)
0xE      ``MISSED``           R       0x0000        [15:0] missed trigger edges, saturating
0xF      ``SEQ_PC``           R       0x000         [8:0] address of the instruction executed last
                                                    (revision 2; reads 0 in revision 1)
=======  ===================  ======  ============  ====================================================

A divider field k sets the divider of its stream to 2\ :sup:`k` (1, 2, 4
or 8). Writing 1 to ``CONTROL.STREAM_RESET`` asserts the stream reset for 16
``clk_core`` periods and then releases it through the handshake of section
2.4, which also gives the delays of the stop and the start. Writing 1 to
``CONTROL.SOFT_TRIGGER`` gives one software trigger event. Bits of
``ERRORS`` are set by events and cleared by writing 1 to them, and
``error`` is high while any bit is set. A write of 1 in the same cycle as a
new event leaves the bit set. ``MISSED`` is cleared only by the chip reset.

``ID`` reads 0x41535131 in revision 1, 0x41535132 in revisions 2 and 3, and
0x41535134 in revision 4, so one read of ``ID`` tells the functions apart.
Revision 3 differs from revision 2 only in its layout and reads the same
``ID``, and the speed grade reads that of revision 1 (section 2.5). A
write to a read-only register is ignored and sets no error bit.

The ``STATUS`` bits have the following meaning. ``RUNNING``: ``run`` is high,
the stream reset is released and the sequencer has not halted. ``HALTED``:
the sequencer has executed ``HALT`` or stopped on an error since the last
start. ``WAITING``: a segment with a trigger wait has all three heads armed
and waits for its trigger. ``PLAYING``: the streams are playing a segment.
``WAITING`` and ``PLAYING`` are sampled in the sample domain and may be up to
four ``clk_core`` periods old. Section 2.4 bounds the time from a start to
``WAITING``.

5.1 Sequencer address (revision 2)
----------------------------------

``SEQ_PC`` gives the address of the instruction that the sequencer executed
last, so that software can tell which instruction halted a program. Every
instruction that halts the sequencer is executed too: ``HALT``, an illegal
instruction, the fifth ``LOOP`` and an ``ENDLOOP`` with no open loop.
``JUMP``, ``LOOP`` and ``ENDLOOP`` give their own address, not their target.
The following table gives the value in each state.

========================================  ==================================================
State                                     ``SEQ_PC`` [8:0]
========================================  ==================================================
After a chip reset                        0x000
During a stream reset                     held, as ``STATUS.HALTED`` is
At every start                            0x000 from the second ``clk_core`` edge after
                                          the release of the stream reset, until the first
                                          instruction executes
Running                                   the address of the instruction executed last
Halted, on ``HALT`` or on an error        the address of the halting instruction, until
                                          the next start
========================================  ==================================================

Since 0x000 is also an instruction address, software reads ``STATUS`` to tell
a halt at address 0 from a start. ``STATUS.HALTED`` and ``SEQ_PC`` both keep
their values while the stream reset is asserted, so they can be read with
``run`` low after a halt. The sequencer runs ahead of playback by the
segments that it has queued, so ``SEQ_PC`` gives the sequencer's position, not
the segment being played.

A read returns the value held at the rising edge of ``clk_core`` at which the
register file takes the read. That edge lies between the rising edge of
``spi_sclk`` that samples bit 23 of the read frame and the one that samples
bit 31. While the sequencer runs, the value read is therefore the address of
an instruction executed no earlier than the last one executed before bit 23
and no later than bit 31. A read whose frame spans a start may return the
value before the start or 0x000.

5.2 Missed trigger flag (revision 4)
------------------------------------

``ERRORS.MISSED_TRIGGER`` tells software that a trigger event was missed,
without polling ``MISSED``. It is set by every event that ``MISSED`` counts
(section 7.2), on every trigger source, and by every such event after
``MISSED`` has saturated at 0xFFFF. Like the other bits of ``ERRORS`` it is
cleared by writing 1 to it, a write of 1 in the cycle in which an event sets
it leaves it set, and ``error`` is high while it is set. The bit neither halts
the sequencer nor changes playback.

Missed events are counted in the sample domain and reach the core domain
with the copy of the count that ``MISSED`` shows. The bit is set on the same
rising edge of ``clk_core`` on which ``MISSED`` takes the first count that
includes the event, or, after saturation, the copy that would have included
it. A read of ``MISSED`` that shows a new count is therefore never followed
by a read of ``ERRORS`` with the bit clear, unless software cleared it in
between. That edge comes at most 4 ``clk_sample`` periods plus 8 ``clk_core``
periods (108 ns at the nominal clocks) after the ``clk_sample`` edge on which
the event is counted. An event on ``trig[n]`` is counted on edge 2 after its
capture edge (edge 0, section 7.2). A software trigger event is counted at
most 5 ``clk_core`` periods plus 4 ``clk_sample`` periods after the rising
edge of bit 87 of its ``CONTROL`` write. An event that sets the bit between
a read of ``ERRORS`` and the write that clears it is cleared with it. The
following table gives the bit after each reset.

========================================  ==================================================
Reset                                     ``ERRORS.MISSED_TRIGGER``
========================================  ==================================================
Chip reset                                0, and an event that has not yet reached the core
                                          domain is lost with it
Stream reset                              kept; an event counted before the stream reset
                                          still sets the bit after it is asserted
Frame reset                               kept
========================================  ==================================================

6. Memory formats
=================

6.1 Samples and vectors
-----------------------

A DAC memory word holds four 16-bit slots. Slot 0 (bits 15:0) is played
first, slot 3 (bits 63:48) last. Each slot holds a 14-bit two's-complement
sample in bits 13:0, the marker in bit 14 and a spare bit in bit 15, which is
stored and ignored. A pattern memory word holds four 16-bit vectors, vector 0
in bits 15:0 played first.

6.2 Gain and offset
-------------------

Every DAC sample s is scaled with the stream's gain g and offset o, all
signed:

``y = saturate(floor(s * g / 16384) + o)``

where saturate limits y to the range -8192 to 8191. The marker passes
unchanged. Idle values are output as written, without gain or offset.

6.3 Instructions
----------------

Instructions are 64-bit words. The opcode is in bits 63:60. The following
table gives the instruction set. Unlisted bits must be 0 and are ignored.

======  ===========  ================================================================================
Code    Mnemonic     Fields
======  ===========  ================================================================================
0x0     ``HALT``     stop issuing segments
0x1     ``PLAY``     [59] ``WAIT``, [58:56] ``TRIG``, [55:42] ``LEN``, [41:31] ``A_START``,
                     [30:20] ``B_START``, [19:10] ``P_START``
0x2     ``LOOP``     [15:0] ``COUNT``: the instructions up to the matching ``ENDLOOP`` run
                     ``COUNT`` times (0 runs them once)
0x3     ``ENDLOOP``  end of the innermost loop
0x4     ``JUMP``     [8:0] ``TARGET``: continue at ``TARGET``
======  ===========  ================================================================================

``PLAY`` issues one segment that lasts 4 x ``LEN`` sample clocks on all three
streams. ``LEN`` of 0 is illegal. ``A_START``, ``B_START`` and ``P_START``
are the word addresses of the segment's first words in each stream's memory
(the offset within the region of section 4). A stream with divider d plays
each sample for d sample clocks, so it reads ceil(``LEN``/d) consecutive
words. Where ``LEN`` is not a multiple of d, only the first samples of its
last word are played. Word addresses wrap within the stream's memory.

``WAIT`` set makes the segment wait for a trigger event on the source
``TRIG``: 0 to 3 select ``trig[0]`` to ``trig[3]`` (the edge that
``TRIGGER_POL`` selects), 4 selects ``CONTROL.SOFT_TRIGGER``. ``TRIG`` of 5
to 7 with ``WAIT`` set is illegal.

Loops nest up to four levels. A fifth ``LOOP`` sets ``ERRORS.LOOP_OVERFLOW``
and an ``ENDLOOP`` with no open loop sets ``ERRORS.LOOP_UNDERFLOW``. An
unknown opcode or an illegal field sets ``ERRORS.ILLEGAL``. In each of these
cases and at ``HALT`` the sequencer halts. Segments already issued are still
played. The instruction after address 0x1FF is read from address 0x000.

7. Stream behaviour
===================

7.1 Segments
------------

The three streams always play the same segment and always start it on the
same sample clock. Each stream has a head: the first word of the next
segment, held ready at the end of its FIFO. A stream is armed when its head
is held. A segment starts in one of two ways:

* Chained: the segment has no ``WAIT``, the previous segment is playing, and
  all three heads are armed before the previous segment's last sample clock.
  The first sample follows the previous segment's last one without a gap.
* Through the decision: in every other case the streams are idle (section
  7.3) after the previous segment ends. The decision fires on the first
  sample clock on which all three heads are armed and, for a segment with
  ``WAIT``, the selected trigger event is seen. It fires once per segment.

Segments of 32 sample clocks or more (``LEN`` of 8 or more) that follow each
other without ``WAIT`` chain without a gap at every divider, through loops
and jumps, while no error is set and the program executes at most 12
instructions per 32 sample clocks at the rated clocks. The limit comes from
the sequencer, which takes three ``clk_core`` periods per instruction, so a
program of 13 instructions per 32 sample clocks leaves gaps.

7.2 Triggers
------------

``trig[3:0]`` are asynchronous. A trigger event is the edge of ``trig[n]``
that ``TRIGGER_POL[n]`` selects. A trigger level must be held for at least
two sample clock periods (20 ns) to be seen.

The first sample of a triggered segment appears at every output pin at most
7 sample clocks after the trigger edge at its pin, on the same sample clock
at all three edges. Counted in sample clocks, the trigger is captured on the
next rising edge of ``clk_sample`` after it arrives (edge 0), and the first
sample is launched from the output registers on edge 5. This bound holds
for trigger edges within the transition bound of section 2.1.

An event on the awaited source (a pin ``trig[n]`` or the software trigger)
while at least one stream holds the head of a segment that waits for it, but
not all three do, is counted in ``MISSED`` and otherwise ignored. Every other
event is ignored and not counted. Among them are an event that no segment
waits for (a second trigger during a segment, say), an awaited event while
no head is armed, and one while all three heads are armed but the previous
segment has not ended. In revision 4 every event that is counted, or would
be counted but for saturation, also sets ``ERRORS.MISSED_TRIGGER`` (section
5.2).

7.3 Idle values and underrun
----------------------------

A stream that plays no segment outputs its idle value: ``IDLE_A`` and
``IDLE_B`` (sample and marker) on the DAC pins and ``IDLE_P`` on the pattern
pins. The streams are idle after a start until the first segment starts,
between a segment and a following one that waits or is not yet armed, after
the last segment of a halted program, and while the stream reset is
asserted.

If a word that a playing segment needs is missing from any stream's FIFO
(underrun), all three streams hold their present output values, stop
counting, and continue together once the word is there. ``ERRORS.UNDERRUN``
is set. In normal operation no underrun occurs.

7.4 Outputs
-----------

Each stream drives its data pins from registers clocked by ``clk_sample``.
Each forwarded clock (``dac_a_clk``, ``dac_b_clk``, ``pat_clk``) runs
continuously at the sample clock frequency and is built from the sample
clock at its own edge, inverted and delayed, so that its rising edge reaches
the pin between the data changes. The following table gives the data windows
at the pins, measured from the rising edge of the forwarded clock at 10 pF.

==================  =========================  ========================
Bus                 Valid before rising edge   Valid after rising edge
==================  =========================  ========================
DAC A, DAC B        4.0 ns                     1.0 ns
Pattern             4.5 ns                     1.0 ns
==================  =========================  ========================

Within a segment, a stream with divider d holds each sample on its pins for
d sample clocks. A segment whose 4 x ``LEN`` sample clocks end inside a
sample cuts that last sample short, and the next segment or the idle value
follows on the next sample clock.

8. Shared resources
===================

The outcome wherever two requests meet on one resource is given below.

=============================================  ==============================================================
Case                                           Outcome
=============================================  ==============================================================
SPI access and engine read on one SRAM         The SPI access is performed in that cycle, the engine read one
                                               cycle later. The played stream is unchanged.
SPI write and engine read of the same word     The write is performed first, so the engine reads the new word.
SPI write to a word that a segment plays       The old or the new word is played; which one is free.
SPI write of the instruction memory            The sequencer executes the old or the new instruction; which
while the program runs                         one is free.
Write to a configuration register              Takes effect at the next start (section 2.4).
while running
Awaited trigger event while some but not all   Counted in ``MISSED``, ignored.
three heads are armed
Awaited trigger event with no head armed, or   Ignored, not counted.
with all three armed before the previous
segment has ended
Second trigger event during a segment          Ignored, not counted.
``run`` falling during a segment               All three streams go idle on one sample clock edge.
``run`` falling during an SPI access           The access is performed.
``STREAM_RESET`` written during an SPI access  The access is performed, the reset is asserted after it.
``CONTROL`` write with ``STREAM_RESET`` and    The software trigger event starts no segment. Whether it is seen
``SOFT_TRIGGER`` both 1                        before the stream reset, and counted in ``MISSED`` as in section
                                               7.2, or ignored, is free.
``ERRORS`` write of 1 and an event on one bit  The bit stays set.
=============================================  ==============================================================

9. Test mode
============

With ``test_mode`` and ``scan_en`` at 1, every flip-flop in use except the
first stage of each synchronizer is shifted on one of six scan chains, at up to
25 MHz on every clock pin. With ``test_mode`` at 1, every asynchronous reset
is driven from ``rst_n`` alone. The following table gives the chains.

=======  ==============  =================  ==================
Chain    Clock           Scan input         Scan output
=======  ==============  =================  ==================
0 to 3   ``clk_core``    ``trig[0]`` to     ``pat_data[0]`` to
                         ``trig[3]``        ``pat_data[3]``
4        ``clk_sample``  ``spi_mosi``       ``pat_data[4]``
5        ``spi_sclk``    ``spi_cs_n``       ``pat_data[5]``
=======  ==============  =================  ==================

In revision 2 the nine ``SEQ_PC`` flip-flops are on chain 2, which is nine
flip-flops longer than in revision 1. Revision 3 adds spare flip-flops,
which are on no chain until a change uses them. In revision 4 the flip-flop
of ``MISSED_TRIGGER`` is on chain 3 and the two flip-flops that carry missed
events to the core domain are on chain 4, so these chains are one and two
flip-flops longer than in revision 3. Scan chains shift on the rising edge.
In operation ``test_mode`` and ``scan_en`` must both be 0. ``scan_en`` drives
the test enable of every clock gate, so it opens them with ``test_mode`` at 0
as well.
