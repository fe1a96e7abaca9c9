.. ------------------------------------------------------------------
.. final-4.rst    route-6 with the eco stage, signed off
.. ------------------------------------------------------------------

=====================================
Run final-4: Route-6 and Eco-9
=====================================

Run eco-9 is the eco stage at commit ``b6eeb0b`` on run route-6's database
(``make THREADS=7 eco``), and run final-4 is ``make THREADS=7 signoff`` on
its result: finish, layout stream and views, every own check and ``signoff
run signoff/beamformer.toml -j 7 --record``, whose figures are in
``runs/signoff.csv``. Run route-6 and the eco stage's first version (run
eco-8) are described in ``runs/eco-8.rst``. Against eco-8, the stage puts a
buffer beside each driver that no resize brings within its limits, repairs
hold on the input ports with 0.3 ns more margin, and routes once more the
nets that a router violation names.

1 Flow
======

The table gives the eco stage's figures with sign-off's extraction.

=========================================  =======================================
Step                                       Result
=========================================  =======================================
Before repair, slow corner                 setup −0.492 ns, hold −0.169 ns
Before repair, fast corner                 hold −0.135 ns
Drivers moved up their family              29
Buffers beside drivers                     39 before and 16 after the timing
                                           repair
Setup repair, extracted view               +0.020 ns (7 resized)
Hold repair                                1,226 hold buffers at 0.08 ns, then
                                           480 on the input ports
After routing again, slow corner           setup −0.031 ns, hold +0.135 ns
After routing again, fast corner, shift    hold +0.029 ns, +0.028 ns
Detailed route                             two antenna rounds, 6 shorts left
                                           after one more route of the named
                                           net
=========================================  =======================================

The six shorts that the detailed router reports lie between
``clknet_1_0_0_echo_clk`` and the Metal4 VSS pin at the bottom edge of echo
SRAM 5, where the leaf buffer ``clkbuf_leaf_7_echo_clk`` stands 6 µm below
the macro. Sign-off's routing check reads no short and no rule violation on
the final database, and its LVS finds no short and no fault at the macro's
edge. The SRAM is a black box to the DRC deck, so the overlap that the
router reports was not checked inside the macro's outline. It stays listed
as an open question.

2 Sign-off
==========

Verdict SIGNOFF FAIL: 27 checks pass, electrical is open, and slack fails
only because the pending row of slack has no miss under it any more (the
row is removed in the same commit as this record).

=========================================  =======================================
Check                                      Result
=========================================  =======================================
slack, setup                               met: +0.090 ns, slow, func
                                           (``start_phase`` of row 0 to
                                           ``read_base[106]``)
slack, hold                                met: +0.055 ns, fast, both modes
                                           (echo SRAM 4's ``write_data[11]``
                                           register to the SRAM)
electrical                                 25 pins over slew and 2 over
                                           capacitance (slow), 14 and 4 over
                                           slew (typical, fast); worst echo
                                           SRAM 0 ``A_DIN[29]`` 1.489 ns against
                                           0.595 ns, ``gain20309`` 615.8 fF
                                           against 600 fF
clocks                                     pass, clock-pin slew 113 ps at most
drc, lvs, routing, antenna, ir             pass (IR drop 0.072%)
rtl, equiv, gatesim, crossings, lock       pass
=========================================  =======================================

Own checks: every check passes but clock-report. Insertion is 2.660 ns at
most (limit 2.7 ns), mean 2.299 ns and skew 0.961 ns on the slow corner's
scaled parasitics. The SRAM clock pins lead the flip-flops' mean by 0.375 to
0.521 ns, and echo SRAMs 5 and 6 (0.386 and 0.375 ns) are outside
0.5 ± 0.1 ns. Idle power is 6.5% of full load (14.0 of 216.8 mW).

3 Reading
=========

Setup and hold are met at sign-off in both modes and at every corner. The
eco stage's own view read setup at −0.031 ns where sign-off reads
+0.090 ns, so its extraction is now slightly pessimistic rather than
0.45 ns optimistic.

The slew misses are SRAM data inputs behind cells that the eco stage added:
hold delay cells (``sg13g2_dlygate4sd3_1``) that stand 230 to 510 µm from
the pin, read for five of them, and which get no wire estimate on the
extracted view. Commit ``39f9734``
buffers such inputs beside the pin, found by slew on the routed wires and
by distance after the repair. It was tried as run eco-11 on route-7's
database and has not been signed off.
