.. ------------------------------------------------------------------
.. final-12.rst    clean rebuild at 766af22, SIGNOFF PASS
.. ------------------------------------------------------------------

========================================
Run final-12: Clean Rebuild at 766af22
========================================

Run final-12 is ``make signoff`` at commit ``766af22`` in a fresh clone
with an empty build folder, on make's default of 8 threads. It started at
09:53:24 UTC and ended at 11:59:55 UTC. It carries the two fixes that run
final-10 asked for (``runs/final-10.rst``): SRAM output loads judged with
the eco stage's margin of 1.15 on the extracted wires and on the stage's
global route, and clock buffers for flip-flops behind an SRAM (31 reach
splits against 19).

Sign-off gave **SIGNOFF PASS** with 29 checks passed, recorded in
``runs/signoff.csv``. Every own check passed but ``clock-report``.

=============================================  ==============  ==============
Figure                                         final-10        final-12
=============================================  ==============  ==============
Sign-off verdict                               FAIL            PASS
Setup slack, every corner and mode (ns)        +0.229          +0.324
Hold slack, every corner and mode (ns)         +0.046          +0.043
Eco stage after repair, slow setup (ns)        +0.158          +0.073
Eco stage after repair, fast hold (ns)         +0.036          +0.011
Pins over a slew or capacitance limit          2               0
Clock pins over 150 ps (typical corner)        16              0
Sign-off power (mW, typical corner)            197.62          197.64
Static IR drop, VDD and VSS                    0.13%, 0.12%    0.13%, 0.13%
Idle against full load (``make power-idle``)   6.5%            6.5% (14.13 of 215.94 mW)
Clock insertion, slow corner, max (ns)         2.579           2.603
Global skew, slow and fast corner (ns)         0.823, 0.395    0.864, 0.474
Echo SRAM lead, slow corner (ns)               0.750 to 0.824  0.746 to 0.830
Echo SRAM lead, fast corner (ns)               0.258 to 0.303  0.259 to 0.308
Router and antenna violations                  0, 0            0, 0
=============================================  ==============  ==============

The echo SRAMs still lead the flip-flops' mean by less than the window of
section 11.1 of the specification (0.84 ns slow, 0.35 ns fast), and the
table SRAM lies inside it (1.053 ns slow, 0.382 ns fast). That row stays in
``signoff/pending``, so the block is not signed off. The hold margin left
by the eco stage at the fast corner (+0.011 ns on its own view, +0.043 ns
at sign-off) is thin.

Run final-11 was the eco stage at commit ``68b76bc`` on run final-10's route
database (``make signoff`` in a build folder holding final-10's databases up
to the route stage). It cleared the two SRAM outputs (4 output buffers
against 2) and failed sign-off only on the same 16 clock pins, which the
tree of final-10 still had.
