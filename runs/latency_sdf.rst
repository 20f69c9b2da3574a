.. ===========================================================================
.. latency_sdf.rst : trigger latency of run R4 with annotated delays
.. ===========================================================================

===============================================
Trigger latency of the R4 layout with delays
===============================================

The routed netlist of run R4 (``build/angelica_seq/6_final.v``, flow of
commit 6f1744d) was simulated with the delays of the slow and the fast
corner, and the latency from each trigger pin to the first new sample at
every DAC and pattern data pin was measured at the pins. Every figure below
comes from one run of ``make latency-sdf`` and ``make latency-sdf-broken``
on that layout.

1. Method
=========

``scripts/write_sdf.tcl`` runs in OpenSTA, one corner per session. It reads
the corner's Liberty of the standard cells, the pads and the SRAM, the
netlist, ``constraints/func.sdc`` with the 10 pF board loads of the
sign-off settings, and the sign-off's extracted SPEF of that corner
(``build/signoff/angelica_seq/parasitics``). Wire delays are written as
``INTERCONNECT`` entries (90,166 per corner, 0.39 ns at most), not folded
into the cell paths. The asynchronous clear arcs, which the timer leaves
out by default and would write with a delay of 0, are enabled. Two edits
follow the write:

* The 51 output pad paths get pulse limits of 0. Their delay at 10 pF
  (4.4 ns rise at the slow corner) is longer than the high time that
  reaches a forwarded clock pad, and the simulator's default rejection of
  pulses shorter than the path delay removed all three forwarded clocks
  at the slow corner.
* The setup and hold checks of the scan inputs (SCD, SCE) are left out,
  about 52,700 per corner. ``scan_en`` is low in operation, so the chain
  data may change at any time, as the timer's case analysis has it.

The simulator reads the SDF into the kit's cell models, with the maximum
of each triplet at the slow corner and the minimum at the fast corner.
``tests/latency_sdf_tb.sv`` loads one word into each stream memory and five
instructions (a ``PLAY`` of one word waiting on each of ``trig[3:0]``, then
a ``JUMP``) over SPI, starts the streams and gives each trigger pin a rising
edge at 40 phases, 0.25 ns apart, across one period of ``clk_sample``
(10 ns). The idle values stay at 0, and the first sample of each segment
sets every data and marker pin, so that every pin is measured. A second
pass from a new start inverts the idle values, the samples and
``TRIGGER_POL``, so that every pin falls from its idle value on a falling
trigger edge. Each corner takes 320 triggers.

For each trigger the testbench finds the first change of each pin and the
forwarded clock edge that captures it, counted from the trigger. It fails
if any pin misses its change, if the pins or the three buses are captured
on different edges, if the captured value is not the first sample, if the
worst latency exceeds 7 sample clocks, if any data change falls inside the
output windows, if ``MISSED`` or ``ERRORS`` read other than 0 at the end,
or if a forwarded clock follows ``clk_sample`` by less than 1 ns (no delays
applied). The make rule also fails where fewer than 99% of the SDF's paths
and wires were applied or where a timing check failed outside a
synchronizer first stage, the chip reset and the first 200 ns after ``run``
falls.

Counting the forwarded edges from the trigger was later found to be a fault
of the testbench. A trigger that falls between two buses' forwarded clock
pins gives one bus a higher count for the same ``clk_sample`` edge, and
that alone made the check fail on runs CS1 and FL1 (design review, finding
F11). The testbench now labels each forwarded edge by the ``clk_sample``
edge that launched it. The figures below come from the testbench as it was
when this run was made.

2. Latency by phase
===================

The following table gives the latency from the trigger pin edge to the
first change of the data pins in ns, over the four trigger pins and the
four phases within each 1 ns of the sample period, with the forwarded clock
edge that captured the first sample in parentheses. The phase is counted
from the rising edge of ``clk_sample`` to the active trigger edge, both at
their pins.

==========  ======================  ======================  ======================  ======================
Phase (ns)  Slow, rising trigger    Slow, falling trigger   Fast, rising trigger    Fast, falling trigger
==========  ======================  ======================  ======================  ======================
0 to 1      56.62 to 67.19 (7, 8)   65.93 to 67.11 (8)      52.89 to 62.83 (6, 7)   61.82 to 62.72 (7)
1 to 2      65.12 to 66.44 (8)      64.93 to 66.11 (8)      61.14 to 62.08 (7)      60.82 to 61.72 (7)
2 to 3      64.12 to 65.44 (8)      63.93 to 65.11 (8)      60.14 to 61.08 (7)      59.82 to 60.72 (7)
3 to 4      63.12 to 64.44 (8)      62.93 to 64.11 (8)      59.14 to 60.08 (7)      58.82 to 59.72 (7)
4 to 5      62.12 to 63.44 (7, 8)   61.93 to 63.12 (7, 8)   58.14 to 59.08 (7)      57.82 to 58.72 (7)
5 to 6      61.12 to 62.44 (7)      60.93 to 62.12 (7)      57.14 to 58.08 (7)      56.82 to 57.72 (7)
6 to 7      60.12 to 61.44 (7)      59.93 to 61.12 (7)      56.14 to 57.08 (7)      55.82 to 56.72 (7)
7 to 8      59.12 to 60.44 (7)      58.93 to 60.12 (7)      55.14 to 56.08 (7)      54.82 to 55.72 (7)
8 to 9      58.12 to 59.44 (7)      57.93 to 59.12 (7)      54.14 to 55.08 (7)      53.82 to 54.72 (7)
9 to 10     57.12 to 58.44 (7)      57.43 to 67.86 (7, 8)   53.14 to 54.08 (6)      53.07 to 62.97 (6, 7)
==========  ======================  ======================  ======================  ======================

A rising trigger later than 0.125 ns to 0.625 ns after the ``clk_sample``
edge, by pin and corner, is taken one sample clock later, so the first row
holds triggers on both sides of that point. A falling trigger passes the
input pad about 1 ns more slowly at the slow corner (1.34 ns against
0.20 ns on ``trig[0]``), which moves the point to 9.125 ns to 9.625 ns. The
edge count also changes where the trigger passes a forwarded clock edge. In
every trigger all three buses and all their pins were captured on the same
edge.

3. Figures by corner
====================

The following table gives the figures of each corner. The spread is the
largest difference between the last data pin change of DAC A, DAC B and
the pattern bus in one trigger. Margins are the least of the run, beyond
the windows of 4.0 ns (DAC) or 4.5 ns (pattern) before and 1.0 ns after the
forwarded rising edge.

====================================  ========================  ========================
Figure                                Slow                      Fast
====================================  ========================  ========================
Worst latency                         6.79 clocks (67.86 ns)    6.30 clocks (62.97 ns)
Best latency                          5.66 clocks (56.62 ns)    5.29 clocks (52.89 ns)
Spread between the three buses        0.078 ns                  0.017 ns
Capturing edge after the trigger      7 or 8                    6 or 7
Setup margin, DAC A, DAC B, pattern   2.67, 2.63, 2.08 ns       1.77, 1.76, 1.28 ns
Hold margin, DAC A, DAC B, pattern    1.77, 1.78, 1.65 ns       2.78, 2.79, 2.71 ns
``clk_sample`` to forwarded clock     7.72 to 7.81 ns           3.08 to 3.09 ns
Forwarded clock high time at pin      3.57 ns at least          4.11 ns at least
Cells, paths, wires applied           35,767, 121,011, 90,051   35,767, 121,011, 90,051
Timing check faults after reset       198                       139
SDF written, simulated                10 s, 7 s                 10 s, 7 s
====================================  ========================  ========================

Every timing check fault after reset lies at a synchronizer first stage
(the trigger, run, FIFO pointer, settings, status and ``MISSED``
synchronizers), except three at the slow corner. They lie 76 ns after
``run`` falls, where the stream reset clears the flops ahead of
``u_realign_b``, and the cleared data reaches three ``head_word`` bits
11 ps to 83 ps inside their setup time. A probe in one more run of the slow
corner showed the clear of ``head_word[11]`` low from before the change
through that clock edge, so the bits hold their reset value and the checks
leave the first 200 ns after ``run`` falls aside.

The worst latency, from a falling trigger edge, is found to within the
0.25 ns phase step, which leaves it below 6.82 sample clocks at the slow
corner against the limit of 7. The 115 wires that were not applied
join a port to its pad or bond pad and carry no delay.

4. Check of the check
=====================

``make latency-sdf-broken`` raises the delay of the ``dac_b_data[0]`` pad
by one sample clock (10 ns) in a copy of the fast corner's SDF
(``tests/cases/slow_dac_b_bit.py``) and passes only if the simulation then
fails on the DAC B capture edge with the annotation applied. It printed:

::

    FAIL [37020.125 ns] trig[0] phase 0.125 ns: DAC B pin 1 captured at edge 6, pin 0 at 7
    PASS the latency simulation refused the late DAC B bit

The same run gave a worst latency of 7.29 clocks.

5. Not checked
==============

* Dividers other than 1 and gain and offset other than 1.0 and 0 were not
  run, nor a trigger while a segment plays.
* The SRAM's conditional setup and hold checks of the SDF (12,232 of its
  12,342) did not apply in the simulator, so the model's own limits of
  1 ns stand for them. The latency path holds no SRAM read.
* The high time of the forwarded clocks at the pins, 3.57 ns at the slow
  corner, follows from the input pad's rise and fall delays (0.12 ns and
  1.24 ns on ``clk_sample``). No requirement on it is stated, and whether a
  pad at 10 pF passes such a pulse at full swing is not shown by delay
  arcs alone.
* The timer writes the delays without the 5% derate and the clock
  uncertainty of the constraints, so the margins above carry neither.
* Metastability is not modelled. A trigger inside a synchronizer's window
  is taken by one of the two edges, and the table covers both.

Closing run C2
==============

``make signoff`` in the clean checkout of commit 2ce0304 ran the same
targets on the final layout of run R5 with the SPEF of that run's
sign-off. Both corners passed, and the bad input was refused. The summary
lines of that run follow.

.. code-block:: text

   LATENCY corner slow: worst 6.81 clocks (68.128 ns), best 5.67 clocks (56.691 ns)
   SPREAD corner slow: 0.154 ns between the three edges at worst
   CAPTURE corner slow: forwarded clock edge 7 to 8 after the trigger
   LATENCY corner fast: worst 6.32 clocks (63.155 ns), best 5.28 clocks (52.798 ns)
   SPREAD corner fast: 0.080 ns between the three edges at worst
   CAPTURE corner fast: forwarded clock edge 6 to 7 after the trigger
   SDF cells 32714/32714, IOPATH 118080/118080, INTERCONNECT 87008/87123, TIMINGCHECK 59960/72192
   CHECKS 205 timing check violations, 0 outside synchronizer first stages and reset windows

Every trigger's three edges were captured on one forwarded clock edge; the
range of edge counts is over the trigger phases.

Release 1.6 testbench (run LS1)
===============================

The testbench of release 1.6 measures, ahead of the first trigger, the
``clk_sample`` period and high time and the delay from each falling edge of
``clk_sample`` to the rising edge of each forwarded clock at its pin. Each
forwarded rising edge after a trigger is labelled by the falling
``clk_sample`` edge that launched it, its time less that bus's delay,
counted from the ``clk_sample`` edge ahead of the trigger. An edge more
than 0.25 ns from its expected time, or labels that do not follow one
another, fail the run. After the grid of 40 phases, each pass adds one
trigger in each gap of 2 ps or more between the three forwarded pins'
rising edges, on every trigger pin, so that each corner takes 328 or 336
triggers. Timing check faults at the realignment heads' registers
(``u_realign_*`` ``head_*``) in the 400 ns after ``run`` rises are left
aside: an unarmed head loads the FIFO's read entry on every ``clk_sample``
edge while the first entry is written from ``clk_core``, and the edge that
arms the stream loads it again. The derivative's slow corner showed 14 such
faults once the added triggers moved the second start.

Run LS1 ran the testbench on the final netlists of release 1.5 (run 1.5-M)
with the SPEF of that release's sign-offs, with ``make latency-sdf`` and its
three cases. The following table gives its summary lines.

===================  ============================  ======  =======  ===========  =================
Level, corner        Worst / best latency          Spread  Capture  Pins apart   Between / triggers
===================  ============================  ======  =======  ===========  =================
Chip, slow           6.81 (68.128 ns) / 5.67       0.154   6 to 8   20 ps        16 / 336
Chip, fast           6.32 (63.155 ns) / 5.28       0.080   6 to 8   6 ps         16 / 336
Derivative, slow     6.81 (68.083 ns) / 5.61       0.063   6 to 8   29 ps        8 / 328
Derivative, fast     6.29 (62.868 ns) / 5.26       0.028   6 to 8   6 ps         16 / 336
Speed grade, slow    6.87 (62.483 ns) / 5.77       0.162   6 to 8   41 ps        16 / 336
Speed grade, fast    6.34 (57.667 ns) / 5.32       0.019   6 to 8   10 ps        8 / 328
===================  ============================  ======  =======  ===========  =================

Latency is in sample clocks, spread in ns. The capture edges now count from
the ``clk_sample`` edge ahead of the trigger and cannot be compared with
the earlier records. Every cell, path and wire entry of the SDF applied,
and no timing check failed outside the windows. The chip's latencies equal
those of closing run C2.

The three cases behaved as required on all three levels:

==============================  ========  ==========================================================
Case                            Required  Result
==============================  ========  ==========================================================
``latency-sdf-broken``          refused   refused on the DAC B capture edge
``latency-sdf-late-bus``        refused   refused with "A 7, B 7, pattern 8" (pattern data one
                                          sample clock late), worst 7.29 to 7.34 clocks
``latency-sdf-skewed-clocks``   passed    passed with DAC A's clock and data 0.100 ns late, pins
                                          0.101 to 0.102 ns apart, 16 to 24 triggers between them
==============================  ========  ==========================================================

The count of the earlier testbench was also put back for a trial, in a
scratch copy. On the speed grade's skewed SDF the earlier testbench failed
8 triggers at grid phase 8.523 ns ("A 7, B 6, pattern 6"), the phase of the
FL1 miss, and the new testbench with the old count failed every trigger
placed between the pins on the chip and the speed grade. The earlier
testbench passed the chip's skewed SDF, because no grid phase fell between
its pins.

The following were not covered:

* The SDF check counts only fully unannotated drivers, so a SPEF of another
  layout with the right net names would pass it.
* Each case edits one bus at the fast corner (the pattern bus for the late
  case, DAC A for the skew).
* Where two forwarded pins lie under 2 ps apart, that gap gets no trigger.
* The three ECO revisions were not run in LS1. The release run runs them.
