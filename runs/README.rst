.. ===========================================================================
.. README.rst : table of the runs that decided something
.. ===========================================================================

==========
Run table
==========

Every run below was made with the flow of the named commit, at 4 or 8
threads. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the
specified uncertainty, hold at the slow and fast corners. Figures at
placement use ideal clocks. A dash marks a figure that the stage does not
give. The sign-off row gives the worst setup slack over all clocks and the
DRC markers that count (metal density windows). The records beside this file give each run's cause, fix and figures.

======  ===========  ===========  ===========  ============  ========  ===========  ==========  =====  ==================
Run     Commit       Stage        WNS core     WNS sample    TNS       Hold         Overflow    DRC    Area, utilization
======  ===========  ===========  ===========  ============  ========  ===========  ==========  =====  ==================
S1      before       synthesis    -2.05 ns     +1.83 ns      -72.9 ns  --           --          --     23,951 cells
        55462a2
S2      before       synthesis    -0.76 ns     +2.98 ns      --        --           --          --     23,662 cells
        55462a2
S3      30a134e      synthesis    +0.26 ns     +1.88 ns      --        --           --          --     23,692 cells
                                  (see rec.)
R1      before       global       +0.60 ns     -20.78 ns     --        -1.14 ns     4,155       --     57.24 %
        d421059      route
R2      d421059      global       +0.63 ns     +1.51 ns      0.00 ns   +0.09 ns     3,805       --     55.44 %
                     route
R3      0f8e395      detailed     +0.74 ns     +3.22 ns      0.00 ns   +0.04 ns     0           0      55.65 %
                     route
R4      6f1744d      ECO          +0.74 ns     +3.22 ns      0.00 ns   +0.11 ns     0           0      55.91 %
R4      6f1744d      sign-off     +0.605 ns    --            0.00 ns   +0.075 ns    0           10     55.91 %
C1      56bf1a4      sign-off,    +0.605 ns    --            0.00 ns   +0.075 ns    0           0      55.91 %
                     clean
R5      f4279cc      sign-off     +0.211 ns    +0.33 ns      0.00 ns   +0.069 ns    0           --     55.24 %
                     timing
C2      2ce0304      sign-off,    +0.211 ns    +0.33 ns      0.00 ns   +0.069 ns    0           0      55.24 %
                     clean
1.1-M   3fbc486      sign-off,    +0.211 ns    +0.33 ns      0.00 ns   +0.069 ns    0           0      55.24 %
                     clean
E1      a536983      ECO of rev.  +0.86 ns     +0.86 ns      0.00 ns   +0.129 ns    --          0      55.29 %
                     2 (flow)
E1-S    a536983      sign-off,    +0.209 ns    +0.33 ns      0.00 ns   +0.069 ns    0           0      55.29 %
                     rev. 2
1.2-M   92f87e1      sign-off,    +0.209 ns    +0.33 ns      0.00 ns   +0.069 ns    0           0      55.29 %
                     clean, both
                     revisions
X1-9    7686158      extraction   --           --            --        --           --          --     --
                     study
E2      2f3eed8      spares of    +0.862 ns    +0.847 ns     0.00 ns   +0.129 ns    --          0      55.76 %
                     rev. 3
                     (flow)
E2-S    2f3eed8      sign-off,    +0.209 ns    +0.32 ns      0.00 ns   +0.069 ns    0           0      55.76 %
                     rev. 3
E3      3d2d919      metal ECO    +0.860 ns    +0.846 ns     0.00 ns   +0.129 ns    --          0      55.76 %
                     of rev. 4
                     (flow)
E3-S    3d2d919      sign-off,    +0.208 ns    +0.32 ns      0.00 ns   +0.069 ns    0           0      55.76 %
                     rev. 4
1.3-M   947b04b      sign-off,    +0.211 /     --            0.00 ns   +0.069 ns    0           0      55.24 to
                     clean, four  +0.209 /                                                              55.76 %
                     revisions,   +0.209 /
                     release      +0.208 ns
SC1     1c8d6c6      synthesis,   +0.39 ns     +2.30 ns      --        --           --          --     22,747 cells
                     derivative
L1      86e1b2a      global       +0.494 ns    +1.601 ns     --        +0.079 ns    1           --     54.40 %
                     route, der.
                     2,690 um
L2      86e1b2a      global       +0.492 ns    +2.510 ns     --        --           1           --     55.51 %
                     route, der.
                     2,670 um
L3      86e1b2a      global       --           --            --        --           2           --     56.11 %
                     route, der.
                     2,660 um
L4      86e1b2a      final, der.  +0.485 ns    +2.461 ns     0.00 ns   +0.109 ns    0           0      55.75 %
                     2,670 um
CS1     86e1b2a      sign-off,    +0.492 ns    --            0.00 ns   +0.092 ns    0           --     --
                     derivative
L5-L7   before       final, der.  --           --            --        --           --          --     --
        8f21f74      forwarded
                     clock trims
L8      8f21f74      final, der.  +0.485 ns    +2.461 ns     0.00 ns   +0.109 ns    0           0      55.75 %
                     trims on
                     routed db
CS2     8f21f74      sign-off,    +0.492 ns    --            0.00 ns   +0.092 ns    0           0      55.75 %
                     derivative
1.4-M   bcd14d5      sign-off,    +0.211 /     --            0.00 ns   +0.069 ns    0           0      55.24 to
                     clean, four  +0.209 /                             (chip),                         55.76 %
                     revisions    +0.209 /                             +0.092 ns
                     and der.,    +0.208 /                             (der.)
                     release      +0.492 ns
F0      f7af3a3      re-timing    -0.539 ns    -0.551 ns     --        +0.07 ns     --          --     55.24 %
                     of rev. 1
                     at 129.25
                     / 110 MHz
FY1     f7af3a3      synthesis,   -1.46 ns     +1.47 ns      --        --           --          --     23,915 cells
                     speed grade  (estimate)
FL1     f7af3a3      global       +0.563 ns    +1.259 ns     --        +0.060 ns    0           --     55.06 %
                     route, sp.
FS1     f7af3a3      sign-off     -0.384 ns    -0.137 ns     --        +0.078 ns    --          --     55.30 %
                     slack, FL1                (DAC A)
FL2-4   before       global       +0.474 to    +1.318 to     --        --           1 to 4      --     55.06 to
        d1658df      route, sp.   +0.562 ns    +1.702 ns                                               55.15 %
                     data pads
FL5     before       final, sp.   +0.553 ns    +1.303 ns     --        --           2           0      55.03 %
        d1658df      setup ECO    (global)     (global)
FS2     before       sign-off     passed       -0.241 ns     --        +0.167 ns    --          --     --
        d1658df      slack, FL5                (pattern)
FL6     d1658df      final, sp.   +0.581 ns    +1.030 ns     0.00 ns   +0.161 ns    0           0      55.67 %
FS3     d1658df      sign-off     +0.239 ns    +0.081 ns     0.00 ns   +0.149 ns    --          --     55.67 %
                     slack, FL6                (pattern)
FS4     d1658df      sign-off,    +0.239 ns    +0.081 ns     0.00 ns   +0.149 ns    0           0      55.67 %
                     speed grade  (core)       (pattern)
                     (power
                     form)
FS5     66c01b8      sign-off,    +0.239 ns    +0.081 ns     0.00 ns   +0.149 ns    0           0      55.67 %
                     speed
                     grade,
                     record
1.5-M   8998903      sign-off,    +0.211 /     --            0.00 ns   +0.069 ns    0           0      55.24 to
                     clean, four  +0.209 /                             (chip),                         55.76 %
                     revisions,   +0.209 /                             +0.092 ns
                     der. and     +0.208 /                             (der.),
                     speed        +0.492 /                             +0.149 ns
                     grade,       +0.239 ns                            (sp.)
                     release
FH1     cce510c      hold slack   --           --            --        +0.160 ns    --          --     55.67 %
                     of FL6, by                                        (stage),
                     endpoint                                          +0.149 ns
                                                                       (sign-off)
FH2     before       repair at    +0.582 ns    +1.032 ns     --        +0.109 ns    --          --     55.07 %
        cce510c      0.06 ns                                           (stage)
FH3     before       FH2 with     +0.582 ns    +1.032 ns     --        +0.109 ns    --          --     55.07 %
        cce510c      power                                             (stage)
                     recovery
FH4     before       repair of    +0.582 ns    +1.032 ns     --        +0.065 ns    --          --     55.03 %
        cce510c      missed ends                                       (stage)
FL7     cce510c      final, sp.   +0.582 ns    +1.032 ns     0.00 ns   +0.089 ns    0           0      55.03 %
FS6     cce510c      sign-off,    +0.238 ns    +0.081 ns     0.00 ns   +0.059 ns    0           0      55.03 %
                     speed        (core)       (pattern)
                     grade,
                     record
FH5     cce510c      hold slack   --           --            --        +0.065 ns    --          --     55.03 %
                     of FL7, by                                        (stage),
                     endpoint                                          +0.059 ns
                                                                       (sign-off)
LS1     3c2ff33      SDF latency  --           --            --        --           --          --     --
                     bench of
                     1.6 on 1.5
                     netlists
1.6-M   15b1e93      sign-off,    +0.211 /     --            0.00 ns   +0.069 ns    0           0      55.03 to
                     clean, four  +0.209 /                             (chip),                         55.76 %
                     revisions,   +0.209 /                             +0.092 ns
                     der. and     +0.208 /                             (der.),
                     speed        +0.492 /                             +0.059 ns
                     grade,       +0.238 ns                            (sp.)
                     release,
                     no swap
D1      157504c      sign-off     +0.228 ns    -0.007 ns     --        +0.055 ns    --          --     55.39 %
                     slack, chip               (pattern)
                     repaired
D2      47674f6      sign-off     +0.228 ns    -0.006 ns     --        +0.055 ns    --          --     55.39 %
                     slack, chip               (pattern)
                     trims
D3      c06fd2d      sign-off     +0.228 ns    +0.119 ns     --        +0.055 ns    --          --     55.39 %
                     slack, chip               (pattern)
                     der., sp.
D3-R    a00e150      recording,   +0.228 /     +0.119 /      --        +0.038 to    0           --     55.06 to
                     six levels   +0.514 /     +0.126 /                +0.069 ns                       55.93 %
                                  +0.427 ns    +0.032 ns
1.7-M   1e68722      sign-off,    +0.228 /     +0.119 /      0.00 ns   +0.038 to    0           0      55.06 to
                     clean, four  +0.514 /     +0.126 /                +0.069 ns                       55.93 %
                     revisions,   +0.427 ns    +0.032 ns
                     der. and
                     speed
                     grade,
                     release
1.7-R   e8ad3e2      as 1.7-M,    +0.228 /     +0.119 /      0.00 ns   +0.038 to    0           0      55.06 to
                     every own    +0.514 /     +0.126 /                +0.069 ns                       55.93 %
                     check        +0.427 ns    +0.032 ns
                     passing
W1      e27b335      wide-line    --           --            --        --           --          4      --
                     space, 1.7
                     rebuilt
                     (TM2.bR)
W2      bbeb5e3      wide-line    --           --            --        --           --          0      --
                     space, six
                     levels
1.8-R0  bbeb5e3      recording,   +0.228 /     +0.119 /      --        +0.038 to    0           --     55.06 to
                     six levels   +0.514 /     +0.126 /                +0.098 ns                       55.93 %
                                  +0.427 ns    +0.032 ns
1.8-M   f33eeb7      sign-off,    +0.228 /     +0.119 /      0.00 ns   +0.038 to    0           0      55.06 to
                     clean, four  +0.514 /     +0.126 /                +0.098 ns                       55.93 %
                     revisions,   +0.427 ns    +0.032 ns
                     der. and
                     speed
                     grade,
                     release
======  ===========  ===========  ===========  ============  ========  ===========  ==========  =====  ==================

Records:

* ``synthesis.rst``: runs S1 to S3, the gain lane's first stage.
* ``first_layout.rst``: runs R1 and R2, the outline and the scan input path.
* ``routing.rst``: run R3, global route without overflow and detailed route.
* ``eco.rst``: run R4, slew and hold repaired on the routed database.
* ``eco1.rst``: runs E1 and E1-S, revision 2 as a functional ECO on the
  routed database of release 1.1, and its sign-off.
* ``extraction.rst``: runs X1 to X9, the flow's extraction against the
  sign-off's on the copied read paths of revision 2.
* ``spares.rst``: runs E2 and E2-S, the spare cells of revision 3 and its
  sign-off.
* ``eco3.rst``: runs E3 and E3-S, revision 4 made on the spares in metal
  only, and its sign-off.
* ``signoff.rst``: the whole sign-off run of the final layout of R4, and
  the clean-checkout runs C1, C2 and those of releases 1.0 to 1.4 (1.1-M,
  ``make signoff``, and 1.1-R, the release run on its results, both
  ``SIGNOFF PASS``; 1.4-M, all five configurations with the release bars;
  1.5-M, all six; 1.6-M, all six without swap; 1.7-M and 1.7-R, all six after the
  SPI write path repair; 1.8-M, all six with the core rings 5 um apart).
* ``stations.rst``: run R5, the bus stations placed in floorplan regions.
* ``latency_sdf.rst``: the trigger latency of the routed netlist with slow
  and fast SDF.
* ``timing.rst`` with ``timing_paths.rst``: the worst paths and port
  margins of the closing sign-off run.
* ``compact_synthesis.rst``: run SC1, the derivative's first synthesis.
* ``compact_layout.rst``: runs L1 to L8, the derivative's outline, SRAM
  clocks, routed layout and forwarded clock trims.
* ``compact_signoff.rst`` with ``timing_paths_compact.rst``: runs CS1 and
  CS2, the derivative's whole sign-offs (CS2 ``SIGNOFF PASS``).
* ``fast_layout.rst``: runs F0, FY1, FL1 to FL6 and FS1 to FS3, the speed
  grade's timing at the new clocks, its data pads and read-back station.
* ``fast_signoff.rst`` with ``timing_paths_fast.rst``: runs FS4 and FS5,
  the speed grade's whole sign-offs (FS5 ``SIGNOFF PASS``), and its own
  checks.
* ``fast_recovery.rst`` with ``timing_paths_fast.rst``: runs FH1 to FH5,
  FL7 and FS6, the speed grade's hold repair margin set from its own
  parasitics and its sign-off (FS6 ``SIGNOFF PASS``).
* ``spi_reset.rst`` with ``timing_paths.rst``, ``timing_paths_compact.rst``
  and ``timing_paths_fast.rst``: runs D1 to D3 and D3-R, the repaired SPI
  write path, ``WR_FAIL`` and duty bound, the layouts of the chip, the
  derivative and the speed grade again, revisions 2 to 4 on the new
  revision 1, and the recording of their figures.
* ``core_ring.rst``: runs W1, W2 and 1.8-R0, the kit's rules of space
  beside wide lines, which the core rings broke on TopMetal2, the rings
  5 um apart and the recording of the figures.
