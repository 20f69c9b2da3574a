.. ===========================================================================
.. routing.rst : run R3, global route without overflow to detailed route
.. ===========================================================================

==========================================
Run R3: overflow removed, detailed route
==========================================

Run R2 left 3,805 overflowing tracks at global route on 2,426 gcells, worst
edge 12, mostly in the spine of the north strip and in the north band, where
the memory port, the stream control and the logic between units had no
region and crowded the SPI and register logic. TopMetal1, the only upright
layer over the SRAM strips, had 15% of its tracks held back by the global
router's layer adjustment, which cut its capacity by 41% once the gcell grid
and the straps were taken into account, and the spine's edges did not lie
on the gcell grid.

The following changes went into R3: the spine edges were put on the gcell
grid (288 um), TopMetal1 keeps all its tracks, each FIFO and its realignment
unit got a region of about twice their area beside the spine at their
stream's band, and the wider fill cells were added for the Activ and poly
density rules. Global route then had no overflow, and detailed routing
finished with no router marker and no antenna violation.

The following table gives the figures before and after, at the slow corner
for setup and at the slow and fast corners for hold.

======  ==============  ==========  ===========  ===========  ==========  ========  ========  ============
Run     Stage           Overflow    WNS core     WNS sample   WNS pat     Hold      Markers   Utilization
======  ==============  ==========  ===========  ===========  ==========  ========  ========  ============
R2      global route    3,805       +0.63 ns     +1.51 ns     +0.89 ns    +0.09 ns  --        55.44 %
R3      global route    0           --           --           --          --        --        --
R3      detailed route  --          +0.74 ns     +3.22 ns     +0.60 ns    +0.04 ns  0         55.65 %
======  ==============  ==========  ===========  ===========  ==========  ========  ========  ============

The first whole sign-off run, on the layout of the same flow one iteration
earlier, found one hold miss in func mode at every corner:

::

    fail hold/func/slow_1p08V_125C: -0.45453 ns (at least 0), spi_cs_n to
         u_core.u_bridge.held_data[37]$_DFF_PN0_/SCD; 1 of 13923 endpoints miss

The path runs from ``spi_cs_n``, which is also the scan input of chain 5,
straight into the scan data pin of the chain's first flop, which the
stitching had placed beside the pad. Its input delay is 0 ns at the least,
so hold had no margin. Each scan input now reaches its chain through one
delay cell, put in by the stitching. The same run passed lvs, ir (0.62% on
VDD, 0.45% on VSS), power, clocks, electrical and gatesim, and failed the
crossing check on the port exception of the scan input path and the
top-layer check on the pin metal of the pads; ``runs/signoff.rst`` gives
the run of the final layout.
