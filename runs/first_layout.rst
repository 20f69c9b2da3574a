.. ===========================================================================
.. first_layout.rst : runs R1 and R2, outline and scan input path
.. ===========================================================================

=============================================
Runs R1 and R2: first layout through routing
=============================================

Run R1 took the first netlist through placement, clock tree and global
route on the planned 2,750 um die. ``clk_core`` met at +0.60 ns after the
tree, but ``clk_sample`` read -20.78 ns and hold -1.14 ns (slow) and -0.60 ns
(fast). Every one of those paths ended at the scan data pin of the first
flop of chain 4, from ``spi_mosi``: the scan flop's own mux lies inside the
cell, where the case analysis of ``scan_en`` cannot reach, so the path was
timed as a ``spi_sclk`` to ``clk_sample`` crossing. The functional
``clk_sample`` paths stood at +1.26 ns. Utilization was 57.24% at global
route, over the 56% target, and global route left 4,155 overflowing tracks,
mostly in the spine of the north strip.

Three changes followed for R2: the paths from the shared scan inputs to scan
data pins got the bound of one shift period (40 ns) and no hold check in
func mode, every test-mode reset selection was put on one kit mux (built of
gates, it had kept a path from ``rst_n`` under case analysis into 6,300
registers), and the die grew to 2,780 um.

The following table gives the figures at global route before and after.

=====  ========  ===========  ===========  ==============  ============  ============
Run    Die       WNS core     WNS sample   Hold (worst)    Overflow      Utilization
=====  ========  ===========  ===========  ==============  ============  ============
R1     2,750 um  +0.60 ns     -20.78 ns    -1.14 ns        4,155         57.24 %
R2     2,780 um  +0.63 ns     +1.51 ns     +0.09 ns        3,805         55.44 %
=====  ========  ===========  ===========  ==============  ============  ============

The early sign-off run on the placed design of R2 first failed on the cut
scan input path (``spi_sclk to clk_sample: no bound on the paths to
u_core.u_edge_p.data_out[15]/SCD``), which is why it has a maximum delay
and not a false path. With that, lock, sdc, constrained and exceptions
passed. The overflow of R2 remains and must be gone before detailed
routing.
