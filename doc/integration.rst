.. ===========================================================================
.. integration.rst : notes for board and system integration
.. ===========================================================================

=========================
Integration notes
=========================

Angelica-SEQ is delivered as one GDS with its pad ring and seal ring, for a
QFN-88 package with 86 bonded pads. These notes give what a board and its
controlling firmware must provide.

1. Supplies
===========

The core runs from 1.2 V on ``vdd``/``vss`` and the pad ring from 3.3 V on
``iovdd``/``iovss``. The following table gives the supply pads by edge.

======  ==============  ==================
Edge    Core pairs      I/O pairs
======  ==============  ==================
North   2               1
East    1               2
South   1               2
West    0               2
======  ==============  ==================

Every supply pad must be bonded. The core supply has no internal
regulator, and the west side of the core is fed through the core ring. The
pad list gives each package pin with its pad and the position of its bond
pad on the die.

2. Clocks
=========

``clk_core`` (117.5 MHz), ``clk_sample`` (100 MHz) and ``spi_sclk``
(20 MHz at most) are independent. ``clk_core`` and ``clk_sample`` must run
whenever the chip is in use and during every reset. ``spi_sclk`` may stop
between frames and must idle low.

The DACs and the pattern receiver are clocked by the forwarded clocks
``dac_a_clk``, ``dac_b_clk`` and ``pat_clk``, which run at the sample clock
frequency. Each receiver latches on the rising edge of its forwarded clock.
The data windows at the pins are given in the interface specification,
section 7.4, for a load of 10 pF on every data and clock pin. Route each
forwarded clock with its data bus and load it like a data pin, because the
window is built from matched pads and loads.

3. Start-up
===========

The following sequence brings the chip up:

1. Apply both supplies and start ``clk_core`` and ``clk_sample``, with
   ``rst_n`` low, ``run`` low, ``spi_cs_n`` high and ``test_mode`` and
   ``scan_en`` low.
2. Hold ``rst_n`` low for at least 200 ns, then release it while
   ``spi_cs_n`` is high and wait at least 50 ns before the first frame.
3. Load the instruction memory, the sample and pattern memories and the
   registers over SPI. Read back ``ID`` (0x41535131) to check the link.
4. Raise ``run``. The program starts at ``START_PC``. Segments that wait
   for a trigger hold the idle values until their trigger arrives.
5. Read ``STATUS`` and ``ERRORS`` as needed. ``error`` goes high on any
   error and stays high until the bit is cleared.

Lowering ``run`` stops all three streams on one sample clock and returns
them to their idle values. The memories keep their contents, so a program
can be started again by raising ``run``.

4. Triggers
===========

The four trigger inputs are asynchronous and are synchronized inside the
chip. A trigger pulse must be at least 20 ns wide. The first triggered
sample reaches all three buses on the same sample clock, at most 70 ns
(7 sample clocks) after the trigger edge at the pin.

5. Test
=======

``test_mode`` and ``scan_en`` must be tied low on a production board. In
test mode the chip has six scan chains that share the trigger, SPI and
pattern pins. The interface specification, section 9, gives the chain pins.
