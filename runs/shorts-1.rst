.. ------------------------------------------------------------------
.. shorts-1.rst    router shorts at echo SRAM 5's supply straps
.. ------------------------------------------------------------------

==========================================
Shorts-1: Router Shorts at Echo SRAM 5
==========================================

The detailed router of run eco-17 ended with six shorts on Metal4 between
``clknet_1_0_0_echo_clk`` and the VSS net, at the south edge of echo SRAM 5
(``u_echo.g_bank[5].u_sram.u_macro``). Run final-9 finished and signed off
that database with no routing marker, no DRC marker and no LVS fault. This
record holds the markers against the geometry of eco-17's database, the
final database and the streamed GDS of run final-9, and against the kit's
abstract and layout of the SRAM. No flow stage was run. The databases
were read in ``openroad`` and ``openroad -python`` sessions that wrote
none of them, and the GDS with KLayout's Python module.

1 Markers
=========

The router's report (``reports/eco_drc.rpt``, the same in each of its
``-10`` to ``-60`` copies) lists the six markers below. All are of type
Short on Metal4 with the sources ``net:VSS`` and
``net:clknet_1_0_0_echo_clk``.

=====  ========================================  ===============  ==========================
No.    Box (µm)                                  Size (µm)        VSS! strap under it (µm)
=====  ========================================  ===============  ==========================
1      (666.620, 200.340) to (666.820, 201.325)  0.200 × 0.985    x 664.950 to 667.760
2      (666.615, 201.035) to (666.825, 201.325)  0.210 × 0.290    x 664.950 to 667.760
3, 5   (710.300, 200.340) to (710.500, 201.325)  0.200 × 0.985    x 709.910 to 712.720
4, 6   (710.295, 201.035) to (710.505, 201.325)  0.210 × 0.290    x 709.910 to 712.720
=====  ========================================  ===============  ==========================

Markers 5 and 6 repeat 3 and 4 exactly. Each pair is the overlap of a
VSS! strap with a Metal4 wire of minimum width on a routing track (x =
666.72 and 710.40, both multiples of the 0.48 µm pitch) that enters the
macro's outline from the south and ends in a ``Via4_YX`` centred at y =
201.18. That via's Metal4 pad is 0.21 × 0.29 µm, and y = 201.18 is the
second Metal5 track north of the macro's south edge, 0.84 µm inside the
outline.

The stage's log closes each detailed route with the counts below. Every
one is of Metal4 shorts.

==========================================  ==========
Detailed route in run eco-17                Violations
==========================================  ==========
First route of every signal net             2
After antenna round 1                       4
After antenna round 2                       6
Named net routed again                      6
==========================================  ==========

The last route ripped up the one net that the report names and routed it
from its guides. Its first pass already stood at 6 violations at 10%, and
the count and the total wire length (6,571,820 µm) stayed the same through
the last 60 of its 64 passes. The route stage's report of run route-6
(``reports/route_drc.rpt``) is empty.

2 Geometry at the Markers
=========================

2.1 Abstract and power grid
---------------------------

Echo SRAM 5 is placed at (16.80, 200.34) with orientation MX, so its
outline is 16.80 to 801.28 by 200.34 to 319.12 µm, and a point (x, y) of
the LEF lands at (16.80 + x, 319.12 − y). Its VSS! port rectangles
648.15 to 650.96 and 693.11 to 695.92 run over the macro's full height
(y 0 to 118.78) and so reach the south edge at 200.34. The markers lie on
them at LEF x 649.82 to 650.02 and 693.50 to 693.70, and y 117.795 to
118.78. The LEF has no Metal4 obstruction at either place. Its
obstructions there are on Metal1, Metal2 and Metal3. The database reads
the pin exactly where this transform puts it.

The macro grid's lowest Metal5 straps over these VSS! straps, with their
Via4 arrays, are at y 209.34 to 211.34, 8.0 µm north of the markers. The
only other supply shape near them is the TopMetal1 VSS stripe at x 709.70
to 711.90.

2.2 Database
------------

Neither eco-17's database nor the final one has a Metal4, Via3 or Via4
shape of another net in the marker boxes. The clock net's wiring near the
macro is listed below. It passes under the macro on Metal3 and turns north
on Metal4 east of it.

=========  ========================================  ====================================
Layer      Shape (µm)                                Nearest approach
=========  ========================================  ====================================
Metal2     x 686.30 to 686.50, y 194.36 to 199.60    19.5 µm east of marker 1
Metal3     x 686.30 to 806.98, y 199.40 to 199.60    0.74 µm south of the macro's edge
Metal4     x 806.78 to 806.98, y 199.40 to 389.02    5.50 µm east of the macro's outline
=========  ========================================  ====================================

The net's guides near the macro are Metal1 to Metal3 at x 684.0 to 756.0,
Metal4 at x 748.8 to 756.0 and 806.4 to 813.6, and Metal5 at x 748.8 to
813.6, all in the gcell row y 194.4 to 201.6 that contains the macro's
edge. Neither x = 666.72 nor x = 710.40 lies in a Metal4 or Metal5 guide.

The router's own checker (``drt::check_drc``) over the box (600, 180) to
(820, 230) µm of eco-17's database reported no marker. With a trial wire
added in that session, a Metal4 segment on x = 666.72 from y 199.00 to
201.18 that ends in a ``Via4_YX``, it reported exactly markers 1 and 2
with the sources ``net:VSS`` and the trial net, and a Metal5 minimum-area
marker. The checker therefore reads the VSS! strap where the layout has
it, and the report describes a wire that the database does not hold.

2.3 GDS
-------

In the streamed GDS of run final-9, each marker box holds, on Metal4
(50/0), only the SRAM's own strap (cell
``RM_IHPSG13_1P_BITKIT_16x2_POWER_ramblk``, starting at y 200.34) and its
pin shape (50/2). It holds no Metal4, Via3 or Via4 of the top cell. The
nearest fill is Metal5 fill (67/22) at x 661.60 to 666.60 and 705.00 to
710.00, in rows y 198.36 to 200.36 and 201.56 to 203.56, clear of both
boxes. The only top-cell wire near them is the Metal3 wire of
``u_echo.g_bank[3].g_field[1].capture_enable`` at y 199.82 to 200.02,
0.32 µm south of the macro.

3 Fresh Routes of the Net
=========================

Eco-17's database was read in a new session, the clock net's wire was
removed, and ``detailed_route`` was run with the stage's routing layers,
once with two passes and once with the default 64. The short passes of
both routes are listed below.

=========  ============================================  ==================
Passes     Clock route at SRAM 5                         Shorts at the end
=========  ============================================  ==================
2          Metal4 leg on x 751.20 to a Via4 at y 201.18  2, VDDARRAY! strap
64         Metal4 leg on x 666.72 to a Via4 at y 201.18  2, VSS! strap
=========  ============================================  ==================

In the full route the net leaves ``clkbuf_leaf_7_echo_clk`` on Metal2,
runs west on Metal3 at y 199.50 to x 666.72, climbs on Metal4 through the
VSS! strap to a ``Via4_YX`` at (666.72, 201.18), and runs east on Metal5
at y 201.18, over the macro, to the Metal4 riser at x 806.88. Its reports
after every ten passes show the leg moved from strap to strap (VDD net at
x 706.08, 727.68 and 706.56 after passes 10, 20 and 40), never off them,
and its final report holds exactly markers 1 and 2 of eco-17.
Metal5 at y 199.0 to 200.3 between x 660 and 810 is empty in that
database, so the track over the macro was not forced by other wiring. The
checker, run in a new session on the database that each route wrote,
found the shorts again, so the router does write this short. It is then in
the database, where sign-off's routing check, which runs the router's
checker afresh, and LVS on the GDS will find it.

4 Other Macros
==============

Eco-17's report has all six markers at echo SRAM 5, and none at the other
seven SRAMs. The route stage's report of run route-6 has none. The final
database's signal wires and via pads on Metal4 were held against the kit's
SRAM layout (Metal4, 50/0) in the GDS, for every SRAM instance.

==============  ======================  ==========  ================
SRAM            Metal4 shapes in 2 µm   Overlaps    Closest (µm)
==============  ======================  ==========  ================
Echo 0          32                      0           0.275
Echo 1          115                     0           0.275
Echo 2          209                     0           0.275
Echo 3          41                      0           0.355
Echo 4          51                      0           0.355
Echo 5          210                     0           0.275
Echo 6          104                     0           0.275
Table           56                      0           0.275
==============  ======================  ==========  ================

The tech LEF's Metal4 spacing is 0.21 µm, and 0.24 µm beside metal of
0.39 µm width or more over a parallel run of 1 µm. No shape comes within
0.24 µm of an SRAM's Metal4, and no signal Metal4 lies inside an SRAM's
outline. At echo SRAM 5 the closest shape is a ``capture_enable`` via pad
at y 199.775 to 200.065, 0.275 µm south of the macro.

5 Conclusion
============

The six markers of run eco-17 are false for the database that the stage
wrote. No wire of ``clknet_1_0_0_echo_clk`` or of any other signal net
lies in the marker boxes in eco-17's database, the final database or the
GDS, and the router's checker finds nothing there on the written
database. The later routes of the eco session reuse the design that the
router read for its first one (the log reads the design only once), so
the report still counted legs that earlier routes had made and the last
route had replaced.

The short itself is real router behaviour and not a misreading of the
SRAM abstract. A fresh route of the same net on the same database wrote
the leg of markers 1 and 2 into its result. Run final-9 passed because
eco-17's last route took the clock under the macro on Metal3. Sign-off
does not miss the short when it is written, so no pending row is needed.
The eco stage's own count (``drc_violations=6`` in
``reports/eco_summary.txt``) can't be read as the number of shorts in its
result.

The cause is the net's Metal5 guide in the gcell row y 194.4 to 201.6,
which contains SRAM 5's south edge at 200.34, and the router's use of a
Metal5 track north of the edge, which it reaches by a Metal4 leg across
the SRAM's Metal4 supply straps. No fix was tried, since each trial is a
full detailed route. A Metal4 routing blockage over each SRAM's outline
is the obvious guard, and no signal Metal4 lies inside an outline in run
final-9. The router already crosses the strap, which it holds as fixed as
a blockage, however, so the guard's effect is not known, and it would
also cover the macro grid's Via4 pads.

6 Not Checked
=============

The intermediate routes of eco-17 were not saved, so the place of the two
shorts after its first route is not known. The router's internal state
was not dumped, and the fresh routes were not finished or signed off.
