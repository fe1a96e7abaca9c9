.. ------------------------------------------------------------------
.. eco-8.rst    the eco stage with sign-off's extraction, on route-6
.. ------------------------------------------------------------------

===========================================
Run eco-8: ECO Stage with Corner Parasitics
===========================================

Run route-6 is the whole flow from a clean build folder at commit
``928fbae`` on 14 threads (``make THREADS=14 eco``). Every figure up to the
route stage equals run route-5's (placement setup −0.031 ns, 532 hold
buffers after the tree, first global route −0.412 ns setup and −0.159 ns
hold, no router or antenna violation after two antenna rounds), so the
route stage repeats exactly at 8 and at 14 threads. Synthesis to the routed
database took 55 minutes.

Run eco-8 is the eco stage on that database at commit ``0df02d6``. It was
not finished or signed off, because its result is worse than the route
database that it started from.

1 Extraction
============

The first start of the eco stage (commit ``928fbae``) read setup at
+0.048 ns on the route database, where sign-off had read −0.408 ns on the
same design (run final-3). Sign-off extracts with each cut at the tech
LEF's resistance (20 Ω for Via1 to Via4) and scales the capacitance by 1.12
at the slow corner and 0.88 at the fast one. The flow had extracted with
the 2 Ω a cut that ``setRC.tcl`` sets and nominal capacitance. That start
was stopped, and ``flow/extract.tcl`` (commit ``0df02d6``) now extracts as
sign-off does, for the eco and finish stages and the timing views. On the
route database it reads −0.492 ns setup at the slow corner.

2 Repair and Result
===================

Figures from ``reports/eco_summary.txt`` and from a timing session on the
eco database with the same extraction.

=========================================  =======================================
Step                                       Result
=========================================  =======================================
Before repair, slow corner                 setup −0.492 ns, hold −0.169 ns
Before repair, fast corner                 hold −0.135 ns
Misses before repair                       115 (slack kinds and electrical pins)
Drivers moved up their family              29
SRAM pin buffers                           24
Setup repair, extracted view               −0.278 to +0.005 ns (7 resized)
Hold repair, margin 0.08 ns                1,225 hold buffers
After routing again, slow corner           setup −0.677 ns (6 endpoints),
                                           hold −0.220 ns (1 endpoint)
After routing again, fast corner           hold −0.170 ns (1 endpoint)
Detailed route                             8 shorts after three antenna rounds
=========================================  =======================================

3 Cause
=======

The repair met setup on the extracted view, but ``repair_timing`` could
not buffer there (RSZ-0075, no wire estimate for a new net), and only
resized. Paths whose gate has one size were left as they were. After
routing again the worst of them, ``u_seq.active`` to
``u_table.memory_enable``, ends in an ``sg13g2_nand4_1`` that drives
0.198 pF with a 3.5 ns slew. Two of the five other setup misses
(``pair_sum[3][14]`` and ``interpolated[9]`` of row 0) end in such a net
too, and the rest were not read. A session on the route database with the same extraction
found 66 nets over their slew or capacitance limit. Resizing moved 29
drivers up, and 39 nets kept a driver that had no larger size.

The one hold miss is ``smp_data[203]`` into the write register of echo
bank 3. On the route database its wire made a detour (0.382 pF, +0.266 ns
at the slow corner), so the repair left it alone, and the new route took
the short way (0.128 pF, −0.220 ns).

The eight shorts lie between ``clknet_1_0_0_echo_clk`` and the Metal4 VSS
pin at the bottom edge of echo SRAM 5, which the route stage had routed
clean.

4 Next
======

Each cause has a change in the eco stage, run as run eco-9: a buffer beside
each driver that no resize can bring within its limits, a hold margin 0.3 ns
larger on the input ports while the repair runs, and one more detailed
route for the nets that a violation names.
