.. ===========================================================================
.. io_supply.rst : pad ring supply current and IR drop
.. ===========================================================================

==========
I/O supply
==========

The 3.3 V pad ring supply (IOVDD, IOVSS) is carried by the rails of the
abutting pad, filler and corner cells of the kit's pad library. Seven
IOVDD and seven IOVSS supply pads feed it, and the 51 output pads draw from
it. The requirement holds every rail to a static IR drop of 3% and the
supply pads and the ring to the average (DC) current limits of the
technology LEF. The sign-off's IR check solves VDD and VSS only and leaves
the pads' own current out, so the pad ring is judged by the project's DC
current check. All figures below come from ``make check-dc-current`` on the
final layout of run R4 and its whole sign-off run (Sign-off of the final
layout (R4)).

1. Pad ring
===========

1.1 Rails
---------

Every pad and filler cell carries the same rail strips across its width,
and each corner turns them through 90 degrees as L-shaped strips. The
following table gives the strips of a signal pad cell, from its pins in the
pad cells' LEF, which the cells' GDS shows unchanged. Depth is measured from
the cell's outer edge.

======  ===========================  =====================  =====================
Rail    Strips, depth (um)           Metal3 to TopMetal1    TopMetal2
======  ===========================  =====================  =====================
IOVDD   66.0-91.5, 93.5-119.0        2 x 25.5 um            2 x 22.5 um
IOVSS   7.0-32.5, 34.5-60.0,         25.5 + 25.5 + 8.0 um   22.5 + 22.5 + 5.0 um
        126.0-134.0
======  ===========================  =====================  =====================

The pad cells join the layers of each rail with via arrays, while the
fillers and corners hold none. Two kinds of supply pad break TopMetal2 of a
rail across their width: ``sg13g2_IOPadIOVdd`` keeps only the 5.0 um IOVSS
strip on TopMetal2, and ``sg13g2_IOPadVdd`` has neither rail on TopMetal2.
A supply pad joins its rail to its bond pad through a pin 70 um wide on
Metal2 to TopMetal2.

1.2 Resistance and current capacity
-----------------------------------

The sheet resistances and DC current limits of the technology LEF are listed
in the following table.

===============  ======================  =====================
Layer            Sheet resistance        DC limit (average)
===============  ======================  =====================
Metal2-Metal5    0.103 ohm/sq            2 mA/um
TopMetal1        0.021 ohm/sq            15 mA/um
TopMetal2        0.0145 ohm/sq           16 mA/um
===============  ======================  =====================

With the layers in parallel, each layer takes a share of the current in
proportion to its width over its sheet resistance. The current density of a
layer is therefore the rail current divided by its sheet resistance and the
rail's total width-to-sheet-resistance sum, and Metal3 to Metal5 reach their
limit first. The following table derives the resistance of each rail and the
current at which its first layer reaches the limit.

=================================  =============  =================
Section                            Resistance     Current at limit
=================================  =============  =================
IOVDD in a signal or filler cell   0.143 ohm/mm   1.45 A
IOVDD in ``sg13g2_IOPadVdd``       0.255 ohm/mm   0.81 A
IOVSS in a signal or filler cell   0.125 ohm/mm   1.64 A
IOVSS in ``sg13g2_IOPadIOVdd``     0.205 ohm/mm   1.00 A
IOVSS in ``sg13g2_IOPadVdd``       0.221 ohm/mm   0.93 A
Supply pad pin to its bond pad     -              2.24 A
=================================  =============  =================

2. Output pad current
=====================

Each output pad charges its 10 pF board load to 3.3 V on every rising edge,
so it draws I = C V f / 2 from IOVDD, with f its toggle rate (transitions per
second). The pad's Liberty (typical corner, 1.2 V and 3.3 V, 25 C) gives
7.485 pJ of internal energy per toggle on ``iovdd`` at 10 pF, the mean of
rise and fall, each the largest over the input slews of its table, which
adds E f / V.
The same current returns through IOVSS.

The toggle rates are the sign-off's activity of the final netlist, run on
the workload test (seed 1). That activity averages over the whole run of
298.0 us, while the streams play only inside the workload window of 32.4 us
that the testbench prints. The sustained rate of a data, marker or status
output is its toggle count over the window, taken as every toggle of the
run, so the run's rate is scaled by 9.2. The forwarded clocks run through
the whole run, and their rate of 2.0e8 per second (the 100 MHz sample clock)
is used as it is. The following table gives the resulting currents.

=========================================  ============  ============  =============
Outputs                                    Board load    Internal      Total
=========================================  ============  ============  =============
``dac_a_clk``, ``dac_b_clk``, ``pat_clk``  3.300 mA      0.454 mA      3.754 mA each
41 data bits and 2 markers                 0.58-1.07 mA  0.08-0.15 mA  0.66-1.22 mA
3 most significant data bits               0.002 mA      0.000 mA      0.002 mA each
``spi_miso``                               0.077 mA      0.011 mA      0.088 mA
``error``                                  0             0             0
All 51 outputs                                                         52.17 mA
=========================================  ============  ============  =============

The most significant bits (``dac_a_data[13]``, ``dac_b_data[13]``,
``pat_data[15]``) toggle three times in the run, so they draw almost nothing.

The assumption that the data and marker outputs toggle only inside the
window was checked once with a toggle counter on the RTL in the same test
and seed: at least 99.78% of each data and marker output's toggles, and 144
of the 152 ``spi_miso`` toggles, fell inside the window. If every data and
marker pin toggled on every sample clock, the outputs would draw 46 x
1.877 mA + 3 x 3.754 mA = 97.6 mA, less than twice the workload's current.

3. Results
==========

The ring is solved as a resistive loop of 276 cells with the supply pads
as ideal sources. The following table gives the results for each rail.

==============================  ========================  ========================
Result                          IOVDD                     IOVSS
==============================  ========================  ========================
Supply pads                     7                         7
Total current                   52.17 mA                  52.17 mA
Worst supply pad                8.77 mA (0.39% of limit)  10.01 mA (0.45% of limit)
                                ``u_pad_iovdd_w1``        ``u_pad_iovss_w1``
Least loaded supply pad         1.18 mA                   0.85 mA
                                ``u_pad_iovdd_n0``        ``u_pad_iovss_n0``
Worst ring section              6.04 mA (0.42% of limit)  4.80 mA (0.48% of limit)
                                ``IO_FILL_IO_WEST_15_0``  ``u_pad_iovdd_w0``
Static IR drop                  0.302 mV (0.0092%)        0.279 mV (0.0085%)
Worst node                      ``u_pad_pat_clk``         ``u_pad_pat_clk``
Limit of the IR drop            99 mV (3% of 3.3 V)       99 mV (3% of 3.3 V)
==============================  ========================  ========================

The IOVSS ring is most loaded where it crosses ``u_pad_iovdd_w0``, whose
TopMetal2 carries only the narrow IOVSS strip. The worst node lies on the
west edge, between the two IOVDD pairs, beside the pattern clock.

The report of the same check opens with the static IR drop of the core
supplies as the sign-off solved them, read from its node voltages. The
following table gives them.

======  ====================  ===================  ==========
Rail    Worst node drop       Percent of 1.2 V     Limit
======  ====================  ===================  ==========
VDD     9.008 mV              0.751%               3%
VSS     6.032 mV              0.503%               3%
======  ====================  ===================  ==========

4. Pad power in the sign-off
============================

The sign-off's pad power includes the 10 pF board load at 3.3 V. Over the
51 outputs, C V^2 f / 2 at the run's toggle rates gives 45.568 mW, which is
exactly the switching power of the output pads in the sign-off's power
table. The following table splits its ``pad_power_mw``.

=========================================  ===========
Part                                       Power
=========================================  ===========
Output pads, switching (board load)        45.568 mW
Output pads, internal                      6.175 mW
Input pads                                 0.020 mW
``pad_power_mw``                           51.763 mW
=========================================  ===========

These figures average over the whole run. At the sustained workload the
output pads draw 52.17 mA from 3.3 V, or 172 mW. The sign-off's VDD and VSS
currents, and so the core part of the check and the core IR drop above, are
likewise averages over the whole run.

5. Estimates
============

The following are estimated or left out:

* The toggle rates come from a run without cell delays, so glitches at the
  pads are not counted. The window scaling assumes that the activity covers
  the sign-off's ``workload_ns``.
* The board load is a lumped 10 pF, charged fully on every rising edge. The
  board's traces, terminations and the pad's own output capacitance are not
  added.
* The internal energy is the largest over the input slews, 1.4% above the
  sign-off's figure at the real slews. The input pads' internal current
  on ``iovdd`` (under 10 uA in total) and all leakage are left out.
* Each cell's rail is lumped metal: its strips are in parallel and joined
  at the cell's ends, a corner strip is as long as its centreline, and
  strips that do not cross a cell are left out. Loads and supply pads sit at
  their cell's middle. Bond wires, the package and the pad cells' inside
  beyond their pins are not modelled.
* Sheet resistances are the LEF's nominal values, without temperature.
  Only the average current is judged, not RMS or peak current.

6. Checks
=========

``make check-dc-current`` runs the core part and the pad ring part and
writes the full report to ``dc_current.rpt`` and the ring's IR table to
``io_ir.rpt`` in the reports folder. It reads the DEF and the sign-off run
given by ``DC_DEF`` and ``SIGNOFF_OUT``. A missing input, a line that does
not parse, a voltage file without a node for every instance on its net, an
output without a toggle rate or a table missing from the pad's Liberty
fails the check. ``make check-dc-current-broken`` passes only if each of
the following bad inputs is refused.

==================================================  ==========  =============================
Bad input                                           Part        Refusal
==================================================  ==========  =============================
VDD segment currents scaled by 30                   Core        Metal1 over its DC limit
VDD node drops scaled by 5                          Core        VDD drop 3.75%
VSS voltage file cut after 2,000 lines              Core        instances with no node
Toggle rates of the activity scaled by 300          Pad ring    ring at 125% of its limit
IOVDD supply pads replaced by input pads            Pad ring    51 pads reach no supply pad
IOVDD strips narrowed to 0.05 um                    Pad ring    ring at 201%, drop 4.41%
Sheet resistances scaled by 1000                    Pad ring    IOVDD drop 9.16%
==================================================  ==========  =============================

The closing sign-off run C2, on the final layout of run R5, gave the same
figures to within 0.1 mA: 52.12 mA on each I/O rail and a drop of 0.302 mV
on IOVDD and 0.279 mV on IOVSS.
