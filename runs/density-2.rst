.. ------------------------------------------------------------------
.. density-2.rst    free area and fill reach in the low windows
.. ------------------------------------------------------------------

=================================================
Run density-2: Why Fill Leaves the Windows Low
=================================================

Run density-2 is ``flow/density_cause.py`` (KLayout, one thread, 276 s) on
the GDS of run final-16, which equals release 1.0's, on 2026-12-24. It
measures the lowest 800 µm window of each of Metal2 to Metal5 that run
density-1 found: Metal2 at (800, 400) to (1600, 1200) µm, and Metal3 to
Metal5 at (1200, 400) to (2000, 1200) µm. Its figures of drawn metal plus
fill equal the deck's to 0.02 points. Areas below are percent of the
window.

Free area is the window less the drawn metal grown by the kit's 0.42 µm
filler clearance (rule MFil.c). Fillable area is the free area that a
filler of the given width can reach. The kit's extra rule deck asks for
1.0 µm (M2Fil.a1 to M5Fil.a1) and 0.42 µm between fillers, and the kit's
rule table (``sg13g2_tech_default.json``) lists 2.0 µm and 0.6 µm for
MFil_a1 and MFil_b, which no deck reads.

=======  =====  ======  =====  ==========  ==========  =========================
Layer    Drawn  Fill    Free   Fillable    Fillable    Free area too narrow for
                               at 1.0 µm   at 2.0 µm   1.0 µm / 2.0 µm
=======  =====  ======  =====  ==========  ==========  =========================
Metal2   10.46  1.62    48.81  40.66       28.63       16.7% / 41.3%
Metal3   15.74  1.54    37.12  30.25       15.65       18.5% / 57.8%
Metal4   10.81  5.55    52.25  44.88       34.58       14.1% / 33.8%
Metal5   16.55  3.43    40.83  34.66       19.65       15.1% / 51.9%
=======  =====  ======  =====  ==========  ==========  =========================

Fill was then packed from scratch into the free area, 5 × 5, 5 × 2,
2 × 5 and 2 × 2 µm at 0.6 µm for the 2 µm rule, with 1 µm shapes at
0.42 µm added for the 1 µm rule. The largest densities that fill alone
reaches, drawn metal included, are listed below with the finish stage's
own rule (2 × 5 µm shapes 1.0 µm from metal and 1.2 µm apart) for
comparison.

=======  ==========  ================  ================  ================
Layer    As built    Finish stage's    2 µm at 0.6 µm    1 µm at 0.42 µm
                     rule
=======  ==========  ================  ================  ================
Metal2   12.09       12.57             24.47             33.32
Metal3   17.28       17.74             24.02             34.71
Metal4   16.36       18.38             31.30             40.66
Metal5   19.98       20.89             29.05             40.53
=======  ==========  ================  ================  ================

Nearly all drawn metal in these windows is signal wiring. The SRAMs and
the standard cells take nothing above Metal1 here, and the supply via
stacks under the TopMetal1 straps take 0.1 to 0.4 points. The wiring
covers only 10% to 16% of the window and leaves 63% to 72% of the Metal2
and Metal4 tracks free, but it runs as short segments and jogs spread
evenly over the band, so with the 0.42 µm clearance it blocks half the
window or more. Without the signal wires and vias, 99% of each window
would be fillable. The finish stage's fill, one shape per layer at 1.0 µm
from metal and 1.2 µm apart, reaches at most 2 to 7.6 points even with an
ideal origin, which is why run density-1's figures sit so close to the
drawn metal. Fill at the 2 µm rule stops just below the 25% local minimum
on Metal2 and Metal3, and no fill reaches the 35% global minimum on Metal2
or Metal3 in these windows. Metal that fills the narrow gaps between
wires is therefore needed, which is supply metal on the free tracks.

The picture shows 60 µm × 40 µm of the Metal2 window at (1170, 780) µm:
Metal2 in blue, the released fill in orange, and in green the area where a
1 µm filler could still go.

.. image:: images/density-2-low-window.png
   :width: 600

Not measured: the packed fill was checked against the script's own
clearance, spacing and width tests only, not the kit's DRC deck, and only
the four windows above were taken. The meaning of MFil_a (4.0) in the
kit's rule table could not be read from the rule document on this machine.
