.. ------------------------------------------------------------------
.. final-8.rst    eco runs 15 and 16, and a routed-database touch-up
.. ------------------------------------------------------------------

=====================================
Run final-8: Route-6 and Eco-16
=====================================

Runs eco-15 and eco-16 are the eco stage on run route-6's database, each
from an empty eco folder. Run final-8 is ``make THREADS=8 signoff`` on
eco-16. Run touch-1 is a trial on eco-14's routed database
(``runs/final-7.rst``).

1 Eco-15
========

Commit ``b6bfa36`` adds three changes to eco-14's stage:

- Clock buffers on the way to a register later than 2.55 ns that drive
  more than 0.2 pF move to ``sg13g2_buf_16`` (five in this run), since
  routing every clock net again had put the latest register at 2.724 ns in
  final-6.
- SRAM inputs near their slew limit at the start get their buffer beside a
  weak driver and not beside the pin, which in final-6 had left a
  route-stage delay cell driving 1,391 µm through a channel's mouth.
- The check on the global route takes each layer's capacitance from a fit
  of final-6's extraction times 1.12 (Metal5 0.183 fF/µm nominal, against
  the platform's 0.086). It then found 17 changes in two rounds, where
  eco-14's check had found none.

Its own view after routing again read setup +0.156 ns, hold +0.041 ns and
9 pins over a limit. An ``sg13g2_nor4_1`` that drives the four gate-open
registers of the sequencer reached 2.66 ns of slew against 2.507 ns, a
miss of a kind that the stage judged by capacitance only. The router
ended with 8 shorts at echo SRAM 5's VSS pin and one antenna violation.
It was not finished.

2 Touch-up Trial
================

Run touch-1 tried to mend eco-14's four pins on the routed database:
extraction, the three drivers resized or buffered with every other cell
locked, the wires of their nets removed, ``global_route
-start_incremental`` and ``-end_incremental``, and ``detailed_route``.
The router stopped on non-orthogonal wires of port nets (DRT-1010,
``ahb_hrdata[14]`` on Metal4 at the north edge). With the wires of every
port and SRAM net removed as well (3,246 nets), its first pass stood at
819,083 violations at 90%, as in trial eco-3, and it was stopped. A
routed database of this block still cannot be mended without routing it
again.

3 Eco-16
========

Commit ``e2d0693`` also judges the slew at every cell input of a net whose
load passes 30% of its driver's capacitance limit, against 2.507 ns
divided by 1.15.

=========================================  ==========================  ==========================
Step                                       Eco-15                      Eco-16
=========================================  ==========================  ==========================
Late clock buffers moved up                5                           5
Buffers beside one-size gates              15                          11
Changes from the global route check        7 resized, 10 buffers       8 resized, 18 buffers
After routing again, slow setup            +0.156 ns                   +0.018 ns
After routing again, fast hold             +0.041 ns                   +0.025 ns
Pins over a limit, slow                    9                           1
Router violations                          8                           0
=========================================  ==========================  ==========================

Eco-16's one pin is ``hold23837/X`` at 0.32 pF against 0.30 pF, a
route-stage delay cell inside the channel between echo SRAMs 3 and 5. It
drives a register just north of echo SRAM 5 over 1,237 µm of wire through
the channel's mouth.

4 Sign-off
==========

Verdict SIGNOFF OPEN: 28 checks pass and electrical is open with that one
pin, ``hold23837/X`` at 321.5 fF against 300 fF (slow, both modes). Setup
is met by +0.090 ns (slow, func) and hold by +0.051 ns (fast, both modes).

Own checks: every check passes but clock-report. Insertion is 2.554 ns at
most, mean 2.285 ns, skew 0.837 ns, down from 2.683 ns in run final-7.
Five of the seven echo SRAMs lead the flip-flops' mean by 0.387 to
0.398 ns, outside 0.5 ± 0.1 ns. Idle power is 6.5% of full load (14.05 of
216.92 mW).
