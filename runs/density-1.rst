.. ------------------------------------------------------------------
.. density-1.rst    kit density deck on run final-16's layout
.. ------------------------------------------------------------------

==========================================
Run density-1: Metal Density of final-16
==========================================

Run density-1 is the kit's KLayout density deck (``density.drc`` of the
kit's rule decks, 4 threads) on run final-16's GDS, with the block's own
outline as the chip area, from 05:54 to 06:08 UTC on 2026-12-24. The
sign-off command leaves density out, so these are the first density
figures of the block. The deck was run again on two copies of the
same database with denser fill, to see how much of the shortfall fill can
close. The copies are trials in a scratch folder and change no committed
file.

The global densities of the layout as streamed, which holds the finish
stage's fill (the platform's 5 µm × 2 µm shapes, 1.2 µm apart and 1.0 µm
from other metal), are listed below against the kit's limits.

============  ========  ==============  ===========================
Layer         Density   Kit's limits    Windows of 800 µm below 25%
============  ========  ==============  ===========================
Activ         35.14%    35% to 55%      .
GatPoly       22.36%    at least 15%    .
Metal1        29.05%    35% to 60%      none
Metal2        20.47%    35% to 60%      22, lowest 12.1%
Metal3        23.34%    35% to 60%      21, lowest 17.3%
Metal4        25.94%    35% to 60%      15, lowest 16.4%
Metal5        26.65%    35% to 60%      9, lowest 20.0%
TopMetal1     35.39%    25% to 70%      .
TopMetal2     0.00%     25% to 70%      .
============  ========  ==============  ===========================

No layer exceeds a maximum. Metal1 to Metal5 are below the global minimum
of 35% (rules M1.j to M5.j), and Metal2 to Metal5 below the local minimum
of 25% in an 800 µm window (M2Fil.h to M5Fil.h). TopMetal2 carries
nothing, since it is the chip's. The lowest windows lie over the middle
band between the SRAM banks, at 400 µm to 1,200 µm from the south edge,
where Metal2 covers about 12%.

Two trials removed the fill and filled again with 2 µm × 2 µm shapes as
well as the 5 µm × 2 µm ones, 0.6 µm apart (``density_fill`` on Metal1 to
Metal5). Trial A (06:15 to 06:28 UTC) kept the clearance of 1.0 µm to
other metal. Trial B (06:59 to 07:10 UTC) took the kit's minimum filler
clearance of 0.42 µm (rule MFil.c). Their
figures are compared below with the streamed layout's.

========================  ============  ============  ============
Figure                    final-16      trial A       trial B
========================  ============  ============  ============
Metal2 fill shapes        29,646        38,989        53,056
Metal1, global            29.05%        29.07%        41.98%
Metal2, global            20.47%        22.76%        26.21%
Metal3, global            23.34%        25.13%        28.39%
Metal4, global            25.94%        29.24%        33.88%
Metal5, global            26.65%        30.54%        36.39%
Metal2, lowest window     12.09%        12.26%        15.88%
Windows below 25%, all    67            51            27
========================  ============  ============  ============

Trial A raises the global figures by 2 to 4 points but leaves the three
lowest Metal2 windows, over the middle band, within 0.4 points of where
they were. Trial B brings Metal1 and Metal5 above 35%, but Metal2 to
Metal4 stay below it, and 27 windows stay below 25%, the lowest at 15.9%
on Metal2 over the middle band. Fill alone, in the block or later at the
chip, is therefore not expected to meet the kit's minimums. The shortfall
is left open and listed in the README and the integration notes. Metal
that the design adds, for example Metal2 straps of the power grid over
the middle band, is the remedy that remains and was not tried. Neither
trial's fill was checked against the kit's DRC rules, and the coupling
that trial B's closer fill adds to timing was not extracted.
