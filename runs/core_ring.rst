.. ===========================================================================
.. core_ring.rst : runs W1, W2 and 1.8-R0, the core rings 5 um apart
.. ===========================================================================

=======================================
Core rings and space beside wide lines
=======================================

Cause
=====

The kit's rule TM2.bR asks 5.0 um between TopMetal2 lines of which at least
one is wider than 5.0 um, where they run side by side for more than
50.0 um. The VDD and VSS core rings were 10 um wide and 4 um apart, so on
the south and north sides their TopMetal2 lines broke it over about 2 mm.

The sign-off's DRC passed these layouts. It runs the kit's deck, which
writes TM2.bR, and in the same way M1.e, M1.f and M2.e to M5.f, as one
separation check between the metal and its own wide part:
``metal.sep(wide, space, projection_limits(run, nil))``. In the KLayout of
this flow (0.30.8) that check returned, on five line pairs drawn for the
purpose, only the narrow line beside a wide one. It returned nothing for
two 10 um lines 4 um apart over 100 um, while ``wide.space`` with the same
limits found them. The kit's own runner with its ``topmetal2`` table alone
(``run_drc.py --table=topmetal2 --run_mode=flat --no_feol --no_density``)
likewise found no marker on the GDS of revision 1 or of the derivative of
release 1.7 (9 minutes each), nor on a copy that held their TopMetal2 alone
with two such lines added.

Check
=====

``scripts/wide_space.drc`` runs the eleven rules with the kit's values: the
wide lines' space to each other as a space check, and the deck's separation
for a narrow line beside a wide one. ``make check-wide-space`` runs it on a
level's final GDS and passes only on its last line, ``0 markers in all``.
``make check-wide-space-broken`` adds ten line pairs below the die (five on
TopMetal2, five on Metal2, ``tests/cases/wide_space_cases.py``) and requires
that the check find exactly the four pairs that break TM2.bR or M2.e.

Run W1: the check on the GDS of revision 1 and of the derivative, rebuilt
from the files of release 1.7 (commit e27b335) in a fresh build folder:

::

    wide_space: M1.e 0 markers ... wide_space: M5.f 0 markers wide_space: TM2.bR 2 markers
    wide_space: TM2.bR.wide from (341.00, 342.88) to (2438.68, 346.88)
    wide_space: TM2.bR.wide from (341.00, 2435.20) to (2438.68, 2439.20)
    FAIL wide-line space: 2 markers, 0 allowed

The derivative gave the same two markers at (341.00, 342.88) to
(2328.76, 346.88) and (341.00, 2325.58) to (2328.76, 2329.58), the gaps
between its rings on the south and north sides. The Metal1 to Metal5 rules
found nothing on either.

Fix
===

The rings stand 5 um apart on both layers (``flow/angelica_seq/pdn.tcl``,
``flow/angelica_seq_compact/pdn.tcl``; the speed grade takes the chip's).
The inner ring keeps its 6 um from the core and the outer one moves 1 um
out, 31 of the 40 um between the core and the pads.

Run W2: the layouts of commit bbeb5e3, every level and revision rebuilt in
the working build folder. ``check-wide-space`` passed on all six
configurations with 0 markers of each rule, and ``check-wide-space-broken``
on each found exactly the pairs at M2.e 100.00 to 102.00, M2.e 112.00 to
114.00, TM2.bR 100.00 to 200.00 and TM2.bR 300.00 to 400.00. Each check took
6 to 9 minutes on two threads with the others beside it.

Against the layouts rebuilt from release 1.7's files:

* Revision 1 keeps every cell in place (four pairs of hold buffers swap
  names), 76 lines of the routed nets of its final DEF differ, and its
  layout-stage timing figures are unchanged.
* The derivative keeps all but 12 of its logic cells in place; its routing
  changed and it has 3 antenna diodes instead of 5.
* Revisions 2 to 4 are made again on the new revision 1: 204 cells from
  synthesis and repair, 77 spare groups of 1,463 cells, and 22 spares used
  with no cell added or moved.

Run 1.8-R0
==========

``signoff run signoff/NAME.toml -j 2 --only
bench,size,placement,routing,constrained,exceptions,parasitics,slack,power
--record``, one fresh checkout of bbeb5e3 per configuration on the W2
layouts, recorded the main figures into ``runs/signoff.csv``, and the
timing excerpts of the chip, the derivative and the speed grade were
written again from its reports. All nine groups passed on each.

========================  ============  ============  ==========
Configuration             Setup (ns)    Hold (ns)     Power (mW)
========================  ============  ============  ==========
``angelica_seq``          +0.118588     +0.055473     203.78
``angelica_seq_eco1``     +0.118588     +0.038166     203.86
``angelica_seq_eco2``     +0.118586     +0.038176     203.87
``angelica_seq_eco3``     +0.118587     +0.046487     203.90
``angelica_seq_compact``  +0.126091     +0.098436     203.95
``angelica_seq_fast``     +0.031727     +0.067079     205.02
========================  ============  ============  ==========

Against run D3-R, setup moved by 0.1 ps on revisions 1 to 4 and the speed
grade. The derivative's hold margin rose from +0.068777 to +0.098436 ns,
on the write data into the instruction SRAM at the fast corner in both
runs, and its setup from +0.125722 to +0.126091 ns.
