.. ===========================================================================
.. timing.rst : worst paths of the routed design and what limits them
.. ===========================================================================

===========================
Timing of the routed design
===========================

The tables in ``timing_paths.rst`` are cut from the sign-off's timing
reports by ``make timing-excerpts``, which ``make signoff`` runs after the
sign-off command. They give the three worst setup paths of each clock in
``func`` at the slow corner, the three worst hold paths at the fast corner,
the worst paths of ``shift``, and the margin of every port interface at both
corners. The paths below were read in the reports of the final layout of
run R5, which the closing clean run rebuilt unchanged.

.. include:: timing_paths.rst

1. Worst paths
==============

``clk_core`` setup, +0.21 ns
  From the DOUT load flag of wave engine A (``u_wave_a.dout_loaded[3]``)
  through the read-back select into the read-back station
  (``u_mem.read_station``). The station's region lies in the spine, and the
  path crosses the middle strip on three weak drivers: the flag's own
  ``sdfrbpq_1`` (0.87 ns into 121 fF), a ``buf_1`` repeater (1.17 ns into
  189 fF) and a ``nand2_2`` (1.38 ns into 205 fF). Sizing those three up in
  an ECO on the routed database would be the first change, and the select
  logic could then follow the station into its region.

``clk_sample`` setup, +0.33 ns
  From FIFO B's read pointer through the underrun decision into the head
  registers of realignment B. A chain of six ``buf_1`` repeaters, which the
  repair left on a side branch, takes 2.1 ns, and a ``nand4_1`` drives the
  next 1.3 ns. Removing that chain and sizing the ``nand4`` would come
  first.

Forwarded-clock outputs, +0.70 ns (pattern, fast corner) to +1.40 ns
  The output registers clock from the sample tree, and the pad and its
  10 pF load take most of the window. A faster pattern bus would first move
  its output registers closer to their pads (74 um on the west edge) and
  balance them against ``pat_clk``'s own output register.

``spi_sclk`` setup, +16.1 ns
  The SPI input paths have over 16 ns to spare and need no change.

``clk_core`` hold, +0.069 ns (fast corner)
  From the SRAM address registers of the wave engines into the SRAMs, whose
  hold time is 0.32 ns at the fast corner. The flow repairs hold with a
  margin of 0.1 ns at its own extraction, of which 0.069 ns remain at the
  sign-off's. A larger margin on these address pins would be the first
  change.

``clk_sample`` and ``spi_sclk`` hold, +0.14 and +0.15 ns
  Register-to-register paths in the realignment and across the SPI
  response synchronizer with short wires, at the flow's hold margin.

``shift`` mode
  Setup has over 9 ns to spare at 25 MHz. Hold in ``shift`` is the same
  SRAM address path as in ``func``.

2. Port interfaces
==================

Every interface keeps its window at both corners. The pattern bus has the
least setup margin (+0.70 ns at the fast corner), since its window opens
4.5 ns before ``pat_clk`` and the 10 pF pads take about 4 ns. The SPI inputs
have the least hold margin (+0.16 ns at the fast corner), where the
capture registers' clock insertion from ``spi_sclk`` is shortest.
