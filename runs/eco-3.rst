.. ------------------------------------------------------------------
.. eco-3.rst    ECO trials on the route database of run final-1
.. ------------------------------------------------------------------

======================================
Runs eco-2 to eco-5: ECO After Routing
======================================

The eco stage of run final-1 stopped with DRT-1010 before it had routed the
nets that its repair touched. Trials eco-2 to eco-5 ran the reworked
``flow/eco.tcl`` by hand on the route database of run final-1
(``build/run10/route.odb``, the floorplan with rows under the SRAMs). Trials
eco-2 and eco-3 (4 and 8 threads) rerouted only the touched nets and were
stopped in the detailed route, and no ECO database was kept.

1 Repair
========

Both trials extracted the routed block, read the slow and fast corners, and
repaired it. The figures of eco-3 are listed below.

=========================================  =======================================
Step                                       Result
=========================================  =======================================
Before repair, slow corner                 setup −0.031 ns, hold −0.256 ns
Before repair, fast corner                 setup +2.520 ns, hold −0.243 ns
Before repair, shift mode                  hold −0.256 ns
repair_design                              378 buffers in 287 nets
Setup repair                               one endpoint
Hold repair, functional and shift          552 and 1 buffers
SRAM pin buffers                           94
Nets to route again                        6,683
=========================================  =======================================

A second repair_design still counted 76 capacitance misses. The nets that
repair changed keep the extracted parasitics of their old form in this
session (EST-0027), so the count is not the routed one.

2 Detailed route
================

The router of run final-1's eco stage stopped on a non-orthogonal segment
(DRT-1010) at an off-grid SRAM pin. The route database holds that wire
straight, with a path that starts at a point with an extension, so the
segment is made when the router reads such wiring back. 3,152 nets have
such points, at SRAM pins and ports. With their wires
destroyed and nothing else changed, a detailed route of the route database
read back cleanly and ended its first pass with 4,279 violations.

In eco-3 the repaired database, with the 1,867 untouched nets of that kind
rerouted as well, gave no DRT-1010, but the first pass ended with 939,231
violations, shown below by layer. Trial eco-2 had passed 478,205 at 70% of
the same pass.

==============  =======  =======  =======  =======  =======
Violation       Metal1   Metal2   Metal3   Metal4   Metal5
==============  =======  =======  =======  =======  =======
Short           0        24,238   279,366  118,762  196,238
Min area        0        200,795  33,472   24,845   1,869
Metal spacing   1,801    26,033   2,950    13,719   1,037
==============  =======  =======  =======  =======  =======

Compared with the route database, the repaired one had 2,677 cells moved
(873 of them flipped) by the detailed placement, the new cells, and its
fillers placed again. Which of these makes the router lose the existing
wiring was not found.

3 Routing again
===============

Trial eco-4 destroyed every signal wire after the repair and kept the
incremental global route of the repair session. Its antenna repair found
223 violations on that route, inserted 472 diodes, and stopped with
GRT-0232 (congestion), because the incremental route keeps the old guides
as routes. Trial eco-5 (commit fb37ae7, 6 threads) routes the repaired
block globally from scratch instead, as the route stage does. Its global
route and antenna repair passed, and its first detailed pass stood at
8,585 violations at 90%, where the route stage's first pass of run final-1
stood at 8,586. Trial eco-5 was still routing when this record was written.

4 Cells locked in place
=======================

Trial eco-6 (``flow/eco.tcl`` of commit adccfaf, 6 threads, on the same
route database) repeated eco-3's form with every cell that the repair
left alone locked during the detailed placement, so that only new and
resized cells moved. It rerouted 4,692 nets: those on new or resized
cells, 4 with changed pins and 2,839 with extension points; 95,836 cells
stayed locked. The first detailed pass stood at 256,130 violations at
30%, where the route stage of run route-4 stood at 2,596, and the trial
was stopped. Moved cells are therefore not what makes the router lose
the existing wiring, and the stage routes every signal wire again.

5 Change
========

The eco stage now repairs on extracted wires, destroys every signal wire,
routes globally with an overflow check, repairs antennas, places fillers
and routes in detail with the route stage's antenna rounds, which costs
about as long as the route stage. The route stage also repairs both
corners before detailed routing, so less is left to the eco stage. Neither
stage has run to its end on the current RTL yet.
