.. ------------------------------------------------------------------
.. density-4.rst    DRC of the density change, and its repair
.. ------------------------------------------------------------------

=============================================
Run density-4: DRC of the Density Change
=============================================

Run density-4 checks run density-3's attempt 3 against the kit's main DRC
deck, which no attempt of run density-3 had run, and repairs the planner
for what it found, on 2026-12-24. The main rules ran on the scratch copy
of attempt 3 inside ``signoff run signoff/beamformer_extra_rules.toml
--only drc`` with an output folder of its own. That run was stopped once
the main rules' back-end part had written its marker file and before the
extra rule sets had finished, and the marker file was read.

The deck marked 59,612 places in attempt 3's layout, in five rules, as
listed below.

=======  =======  ==============================================================
Rule     Markers  Cause
=======  =======  ==============================================================
M3.e     49,264   a joined pair of Metal3 tracks is 0.62 µm wide, and the next
                  track's wire stands 0.22 µm from it, under the 0.24 µm that
                  metal over 0.39 µm wide needs beside a run of over 1 µm
M5.e     7,991    the same on Metal5
M4.b     1,071    a ``Via4_YX`` pad, which stands 0.005 µm out from a Metal4
                  wire, ends 0.025 µm to 0.185 µm short of a join, and the two
                  leave a notch under the 0.21 µm minimum space
M2.b     936      the same with ``Via2_YX`` pads on Metal2
M3.b     350      the same with ``Via3_XY`` pads beside Metal3 joins
=======  =======  ==============================================================

Both faults lie in the joins. The planner's note that 0.28 µm between
supply wires clears the wide-metal spacing held for the 0.48 µm pitch of
Metal2 and Metal4 only. Metal3 and Metal5 are on a 0.42 µm pitch and
leave 0.22 µm. The places were read from the marker file against the
layout's shapes, with KLayout's Python module, four of each rule.

The planner now joins the pairs of Metal2 and Metal4 only, and ends each
join at a pad of the via above or 0.21 µm short of it. It shortened 932
joins on Metal2 and 1,065 on Metal4, close to the Metal2 and Metal4
markers, and the joined length fell by under 0.1% on both layers. On
Metal3 and Metal5 the 806,176 µm and 1,085,897 µm of joins are given up.

The repaired planner ran through ``make density`` in the working build
folder, on run final-16's database (20:06 to 20:28 UTC), and ``signoff
run signoff/beamformer_density.toml --only drc,lvs`` judged the result
(20:32 to 21:03 UTC, 6 jobs). The kit's main rules found no marker, LVS
passed (10 of 10 items, the SRAMs as the kit's black boxes), and the
density deck gave the figures below. The extra rule sets were not run
here.

==========  ========  ===============  ===============  ==============
Layer       Release   Density-3,       Density-4        Limits
            1.0       attempt 3
==========  ========  ===============  ===============  ==============
Metal1      29.05%    37.64%           37.64%           35% to 60%
Metal2      20.47%    31.67%           31.67%           35% to 60%
Metal3      23.34%    32.14%           27.79%           35% to 60%
Metal4      25.94%    40.76%           40.76%           35% to 60%
Metal5      26.65%    41.00%           35.14%           35% to 60%
Windows     67        6                10               none below 25%
Lowest      12.09%    21.50%           21.50%           25%
DRC         .         59,612 markers   0 markers        none
==========  ========  ===============  ===============  ==============

The ten low windows all lie over the middle band: three of Metal2 at
21.50% to 22.49%, and seven of Metal3 at 22.03% to 24.96%. Metal5 keeps
its global minimum with 0.14 points to spare. Giving up the Metal3 and
Metal5 joins cost 4.4 and 5.9 points, so release 1.1's density is below
attempt 3's on those layers, and the ``signoff/pending`` rows give this
run's figures. The fill shapes are the same as attempt 3's, since the
0.22 µm gaps between unjoined wires take no filler either way.

Setup and hold of the repaired layout are those of run final-17, which
builds it from an empty folder; the joins that were given up only take
metal away from beside supply wires, and no signal wire lies within
0.76 µm of them.
