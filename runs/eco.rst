.. ===========================================================================
.. eco.rst : run R4, slew and hold repaired on the routed database
.. ===========================================================================

=================================
Run R4: ECO on the routed layout
=================================

A sign-off pass of slack and electrical rules on the routed layout of R3
found four misses:

::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core.u_wave_a.u_gate_mux.u_icg/GATE
         2.514 ns (at most 2.507), u_core.u_wave_a.mux_valid$_DFF_PN0_/D 2.513 ns (at most 2.507)
    fail hold/func/fast_1p32V_m40C: -0.002755 ns (at least 0),
         u_core.u_wave_a.sram_address[5]$_DFFE_PP_/Q to u_core.u_wave_a.u_bank_3.u_macro/A_ADDR[5]

The slew miss sat behind one ``sg13g2_nand4_1`` that drove the mux stage's
valid flop beside it and, over a 1 mm wire, the clock gate of the same
stage, which the placer had put at the spine. The hold miss was one SRAM
address pin, where the flow's own parasitics had read +0.1 ns. Both were
mended by the ECO stage (``make eco``) on the routed database: the cells
already placed were locked, slew and capacitance were repaired with a 10%
margin and hold to 0.15 ns, only new and resized cells were legalized, and
the 1,401 touched nets were routed again.

The following table gives the figures before and after, from the flow's
reports at the slow corner and, for hold, the worst of both corners.

=====  ===========  ===========  ========  ==============  ========  ========  ============
Run    WNS core     WNS sample   Hold      Slew misses     Markers   Antenna   Utilization
=====  ===========  ===========  ========  ==============  ========  ========  ============
R3     +0.74 ns     +3.22 ns     +0.04 ns  3 (sign-off)    0         0         55.65 %
R4     +0.74 ns     +3.22 ns     +0.11 ns  0 (sign-off)    0         0         55.91 %
=====  ===========  ===========  ========  ==============  ========  ========  ============

The repair inserted 71 buffers and resized 40 cells for slew and
capacitance and put in 1,281 hold buffers. The sign-off pass of slack,
electrical, clocks, crossings, equivalence, the RTL check and the layout
checks on R4 passed every item.
