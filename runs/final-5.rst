.. ------------------------------------------------------------------
.. final-5.rst    route-7 with the eco stage, signed off
.. ------------------------------------------------------------------

=====================================
Run final-5: Route-7 and Eco-10
=====================================

Run route-7 takes run route-6's placed and stitched database through the
clock tree and route stages at commit ``23941de`` (``make THREADS=8 eco``),
whose tree aims the SRAM clock pins 0.08 ns earlier than before. Run eco-10
is its eco stage at commit ``08d05f5``: drivers moved up their family or
buffered beside them when over a limit, hold repaired with a 0.08 ns margin
and 0.3 ns more on the input ports, the whole block routed again, and
extraction as sign-off extracts. Run final-5 is ``make THREADS=8 signoff``
on the result, with the own checks and ``signoff run
signoff/beamformer.toml -j 8 --record`` (figures in ``runs/signoff.csv``).
It ran in a second checkout at commit ``08d05f5``, beside which the
locked limits were not found, so its lock check reads N/A. The lock check
passes in CI and in run final-4. The tree change was reverted in commit
``3683c97``, and ``runs/signoff.csv`` holds run final-4's figures.

1 Flow
======

The table gives the flow's own figures at each step.

=========================================  =======================================
Step                                       Result
=========================================  =======================================
Clock tree                                 475 hold buffers (532 in route-6),
                                           SRAM taps 0.562 to 0.611 ns early
First global route, slow and fast          setup −0.305 ns, hold −0.148 ns
After repair on the global route           setup −0.370 ns, hold −0.094 ns
Detailed route                             0 violations, two antenna rounds
Eco, before repair (sign-off extraction)   setup −1.141 ns, hold −0.123 ns
                                           slow, −0.113 ns fast
Eco repair                                 30 drivers resized, 55 buffers
                                           beside drivers, 1,206 + 485 hold
                                           buffers
Eco, after routing again                   setup −0.414 ns, hold +0.062 ns
                                           slow, +0.014 ns fast and shift;
                                           0 router and antenna violations
=========================================  =======================================

2 Sign-off
==========

Verdict SIGNOFF OPEN: 26 checks pass, slack and electrical are open, and
lock, frozen, rebuilt, levels, faults and record are not applicable.

=========================================  =======================================
Check                                      Result
=========================================  =======================================
slack, setup                               −0.118 ns, 2 of 29,206 endpoints
                                           (−0.204 ns in all), slow, func:
                                           ``ring[1][77]`` to
                                           ``column_raw[0][51]`` of row 1
slack, hold                                met: +0.046 ns fast, +0.082 ns
                                           typical, +0.103 ns slow, both modes
electrical                                 22 pins over slew and 4 over
                                           capacitance (slow), 10 and 5 over
                                           slew (typical, fast); worst table
                                           SRAM ``A_DIN[31]`` 1.235 ns against
                                           0.595 ns, ``gain20369`` 642.9 fF
                                           against 600 fF
clocks                                     pass, clock-pin slew 134 ps at most
drc, lvs, routing, antenna, ir             pass (IR drop 0.072%)
rtl, equiv, gatesim, crossings             pass
=========================================  =======================================

Own checks: every check passes but clock-report, which now reads the slow
corner's scaled parasitics. Insertion is 2.731 ns at most (limit 2.7 ns),
skew 1.038 ns, the echo SRAM clock pins lead the flip-flops' mean by 0.487
to 0.535 ns, and the table SRAM by 0.634 ns (0.5 ± 0.1 ns). Idle power is
6.5% of full load (14.0 of 216.9 mW).

3 Reading
=========

Hold is met at every corner and in both modes for the first time, and the
electrical misses fell from 86 and 25 (run final-3) to 22 and 4. The
remaining slew misses are SRAM data inputs, most of them of the table SRAM,
behind delay cells that the hold repair added on the extracted view, where
new cells have no wire estimate. The setup miss is a carry chain of
one-size gates that ``repair_timing`` cannot rebuffer on extracted wires
(RSZ-0075).

The earlier SRAM taps did what they were for on the echo SRAMs, but the
eco stage started 0.65 ns further from setup than on route-6 (−1.141
against −0.492 ns), and insertion grew past its limit. Run final-4, on
route-6's tree, is compared with this one in ``runs/runs.rst``.
