.. ===========================================================================
.. compact_synthesis.rst : run SC1, first synthesis of the derivative
.. ===========================================================================

=====================================
Run SC1: first synthesis, derivative
=====================================

The compact derivative was synthesized with the chip's script and
constraints, from ``designs/angelica_seq_compact.json``, at commit 1c8d6c6
(``make DESIGN=angelica_seq_compact synth``, 4 threads). The chip's netlist
was synthesized again beside it with the changed tool rules and equals that
of release 1.3 (sha256 ``d82fe124...``).

The following table compares the units that differ by more than a few
cells. The figures are synthesis's own counts, before scan, the tree and
repair.

====================  ===============  ===============  ==================
Unit                  Cells (chip)     Cells (deriv.)   Registers
====================  ===============  ===============  ==================
``u_core.u_wave_a``   1,048            825              550 to 417
``u_core.u_wave_b``   1,036            827              550 to 417
``u_core.u_pattern``  676              579              319 to 253
``u_core`` (glue)     929              566              none
Whole design          23,692           22,747           6,585 to 6,253
====================  ===============  ===============  ==================

Each DAC engine drops two banks of 64 DOUT registers with their owner marks
and half its bank mux, and the pattern engine one bank and its mux. The glue
under ``u_core`` shrinks with the read-back and SPI write fan-out to five
fewer macros. The cell area falls from 3,378,129 to 3,175,961 um2, of which
the SRAMs take 1,651,126 and 1,469,833 um2.

Synthesis reports the worst ``clk_core`` path at -1.61 ns against its aim,
which is 2 ns short of the period, so about +0.39 ns against the real
period, with ideal clocks and estimated wires (``synth_slack.txt``):

::

    clock          slack_ns  endpoint
    clk_core          -1.61  u_core/u_pattern/dout_word[0]$_DFF_PN0_/D
    clk_sample        2.297  u_core/u_hub/u_realign_a/word[3]$_DFFE_PN0P_/D
    spi_sclk          5.272  u_core/u_spi/shift[0]$_DFF_PN0_/RESET_B

This is the read of the 1024x64 into its DOUT register, which no logic
lies on, and which the clock plan of the implementation specification
(section 11.2) closes in the layout. The chip's worst path, the gain lane's
first stage, stays at -1.745 ns against the aim in the chip and is no
worse in the derivative. ``clk_sample`` (+2.30 ns) and ``spi_sclk``
(+5.27 ns) are met. Nothing was left unchecked at this stage but the layout.
