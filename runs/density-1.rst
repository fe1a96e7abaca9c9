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
figures of the block. The run was repeated on a copy of the same
database with denser fill, to see how much of the shortfall the block's
fill could close. That copy is a trial in a scratch folder and changes no
committed file.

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

The trial removed the fill and filled again with 2 µm × 2 µm shapes as
well as the 5 µm × 2 µm ones, 0.6 µm apart (``density_fill`` on Metal1 to
Metal5, the clearance to other metal unchanged). Its figures are compared
below with the streamed layout's.

========================  ============  ============
Figure                    final-16      trial
========================  ============  ============
Metal2 fill shapes        29,646        38,989
Metal2, global            20.47%        22.76%
Metal3, global            23.34%        25.13%
Metal4, global            25.94%        29.24%
Metal5, global            26.65%        30.54%
Metal2, lowest window     12.09%        12.26%
Windows below 25%, all    67            51
========================  ============  ============

Denser fill raises the global figures by 2 to 4 points but leaves the
three lowest Metal2 windows, over the middle band, within 0.4 points of
where they were (12.1% to 12.5%), so the
routed Metal2 there leaves almost no gap that takes a 2 µm filler at 1 µm
from other metal. Fill of this kind, in the block or later at the chip,
is therefore not expected to bring those windows to 25%. The shortfall is left open and listed
in the README and the integration notes. Metal added by the design, for
example Metal2 straps of the power grid over the middle band, is the
remedy that remains and was not tried. The trial's fill was not checked
against the kit's DRC rules.
