.. ------------------------------------------------------------------
.. final-17.rst    clean rebuild with release 1.1
.. ------------------------------------------------------------------

=============================================
Run final-17: Clean Rebuild with Release 1.1
=============================================

Run final-17 is ``make signoff`` from a fresh clone and an empty build
folder on 8 threads, on 2026-12-24. It built release 1.0 to GDS, ran its
own checks and sign-off, applied the density change, and ran release
1.1's own checks and sign-off. It started at 19:47 UTC at commit
``7951752``. Run density-4 then found DRC markers in the density change,
and the clone was moved to commit ``aaab870`` at 21:11, while the eco
stage ran. The commits between the two change the density planner, the
density stage's timing script (a comment), ``signoff/pending``, the
specification and a run record. No stage or check read any of them
before 22:14, when the density stage and release 1.0's sign-off began,
so every stage and check of the run used commit ``aaab870``'s files.

The run's steps and their times are listed below.

=========================================  ==============  =================
Step                                       Time (UTC)      Result
=========================================  ==============  =================
Stages ``synth`` to ``gds`` (release 1.0)  19:47 to 21:53  DEF equal to run
                                                           final-16's
Own checks, views of release 1.0           21:53 to 22:14  all pass
Sign-off of release 1.0                    22:14 to 22:30  SIGNOFF PASS
Density stage (release 1.1)                22:14 to 22:37  pass
Views and own checks of release 1.1        22:37 to 23:00  all pass
Sign-off of release 1.1                    23:00 to 23:17  killed, out of
                                                           memory
Sign-off of release 1.1, again             23:03 to 23:40  SIGNOFF OPEN
=========================================  ==============  =================

The first sign-off of release 1.1 reported a failing placement item
(DPL-0010, below) that ``signoff/pending`` did not list. A second run of
the same configuration on the same build folder was started at 23:03 from
another checkout at commit ``432780b``, which adds that pending row and
nothing else, with ``--record`` and an output folder of its own
(``build/signoff/beamformer_density_rerun/``). With both runs side by
side the machine ran out of memory at 23:17, and the kernel killed the
first (14 GB), so ``make signoff`` ended with ``failed: signoff-density``.
The second run is release 1.1's sign-off.

Release 1.0's final DEF is equal byte for byte to run final-16's, and its
sign-off figures are equal to runs final-15 and final-16 (setup
+0.373 ns, hold +0.043 ns, IR drop 0.16%, 197.8 mW). Release 1.1's DEF
and density plan are equal byte for byte to those that ``make density``
wrote in the working build folder for runs density-4 and extra-1.

Release 1.1's sign-off gave SIGNOFF OPEN: 28 checks pass, frozen
included (12 of 12 items against release 1.0's database), and two are
open on rows of ``signoff/pending``. The drc check fails on the density
rules only (Metal2 and Metal3 global and window minimums, TopMetal2),
with no marker of the kit's main rules. The figures are run density-4's.
The placement check fails its legality item: OpenROAD's
``check_placement`` reports DPL-0010, blocked layers, for 67,803 cells.
Its blocked-layer test marks the sites under vertical special wires on
Metal2 and Metal3 and fails any cell that stands under one, so that
cells are not placed where a power strap covers their pin access before
routing. Release 1.1 draws such wires over cells that are already placed
and routed, 0.76 µm from every Metal2 shape, so every pin keeps its
connection, which LVS confirms (10 of 10 items). No cell moved, as the
frozen check confirms. The item is listed as a fault of the check
(``tool:``), and no own check was written in its place.


Timing and power with the added metal
=====================================

Sign-off extracts each release from its own database with the kit's
rules at every corner and times both modes. OpenRCX sees the supply
wires and reads no fill. The figures of the two releases are listed
below, with slack at its binding corner.

======================================  ================  ================
Figure                                  Release 1.0       Release 1.1
======================================  ================  ================
Setup, func, slow corner                +0.373 ns         +0.250 ns
Setup, shift, slow corner               +24.210 ns        +24.076 ns
Hold, func and shift, fast corner       +0.043 ns         +0.056 ns
Hold, func, slow corner                 +0.153 ns         +0.163 ns
Wire capacitance, slow corner           1,241.4 pF        1,338.5 pF
Clock insertion, slow, max and mean     2.588, 2.307 ns   2.685, 2.366 ns
Static IR drop, VDD and VSS             0.16%, 0.16%      0.14%, 0.14%
Power at full load, typical corner      197.8 mW          199.8 mW
Slew, capacitance and fanout            none over         none over
======================================  ================  ================

The worst setup path moved. Release 1.0's worst, from ``smp_data[259]``
to echo SRAM 4's write-data register, has +0.327 ns in release 1.1, and
release 1.1's worst, from ``u_final.half_sum[0][19]`` to
``beam_sum[18]``, had +0.638 ns in release 1.0. Both were read from the
databases and parasitics that sign-off exported, with
``flow/compare_paths.tcl``, which gives sign-off's slack for each
release's own worst path (+0.373 ns and +0.250 ns). The stages that moved
are listed below.

==========================================  ==========================  ==========================
Stage                                       Release 1.0                 Release 1.1
==========================================  ==========================  ==========================
``hold25013`` (``dlygate4sd3_1``) into      279 fF, slew 1.759 ns,      291 fF, slew 1.830 ns,
echo SRAM 4 ``write_data[19]``              delay 2.083 ns              delay 2.140 ns
``_55332_`` (``o21ai_1``) into              63 fF, slew 0.621 ns,       88 fF, slew 1.326 ns,
``beam_sum[18]``                            delay 0.543 ns (falling)    delay 1.095 ns (rising)
==========================================  ==========================  ==========================

The ``o21ai_1`` drives a long net to the output register, and the supply
wires along it add 25 fF. Its rising edge is now the slower one, and the
path loses 0.39 ns. The hold paths gain delay from
the same added capacitance.

Fill is floating metal, and OpenRCX reads none of it (run density-3), so
the figures above leave it out. To bound it, ``flow/density_fill_bound.py``
redrew every fill shape of Metal1 to Metal5 as VSS metal, which the
extractor reads, on a copy of the working folder's release 1.1 database
(equal to this run's), and sign-off's timing checks ran on the copy
(``--only corners,parasitics,slack,electrical,clocks``). Within sign-off's
model, in which coupling capacitance counts as grounded, grounded metal
takes more charge than floating metal of the same shape, so this bounds
the fill's effect from above. It is an estimate: a neighbour that
switches through floating fill is not modelled. The wire capacitance
rose by 6.7 pF (0.5%), the worst setup slack fell from +0.250 ns to
+0.235 ns, and the worst hold slack moved by less than 1 ps (+0.056 ns).
Every timing check passed on the copy. The fill keeps 0.42 µm from all
other metal, so it is a weak neighbour.

Worst paths
===========

The worst setup and hold path of each mode of release 1.1, at its binding
corner, are listed below.

=====  =====  ======  ==========================================  ==========
Mode   Check  Corner  Start and end                               Slack (ns)
=====  =====  ======  ==========================================  ==========
func   setup  slow    ``u_final.half_sum[0][19]`` to              +0.250
                      ``beam_sum[18]``
func   hold   fast    ``candidate[155]`` to ``u_echo.g_bank[3]``  +0.056
                      ``.u_sram.write_data[58]`` (SCD)
shift  setup  slow    ``rst_n`` to ``u_echo.read_base[21]``       +24.076
                      (recovery)
shift  hold   fast    as func                                     +0.056
=====  =====  ======  ==========================================  ==========

The func setup path runs from a half-sum register of the final adder
through 25 gates to the output register, from the launching clock at
2.55 ns to D at 8.82 ns. The last ``o21ai_1`` takes 1.09 ns on its 88 fF
net. The lines below are from sign-off's report.

.. code-block:: text

                  0.0566  0.0027  2.5461 ^ u_final.half_sum[0][19]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
     3  125.8133  0.4155  0.6710  3.2171 ^ u_final.half_sum[0][19]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     2   60.6733  0.5990  0.5804  6.7761 v _55309_/Y (sg13g2_o21ai_1)
     1   87.5516  1.3257  1.0946  8.8071 ^ _55332_/Y (sg13g2_o21ai_1)
                  1.3260  0.0175  8.8246 ^ beam_sum[18]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                  0.2505   slack (MET)

The next step is a stronger cell in place of ``_55332_`` and ``_55309_``
(``o21ai_2``), or a buffer near ``beam_sum[18]``. Both are cell changes,
which a metal-only release cannot make, and the eco stage of a new
release can.

The hold path in both modes is a scan connection: ``candidate[155]``'s Q
drives the scan input of echo SRAM 3's write-data register directly, and
the capture clock arrives 0.21 ns later, behind the sample gate. Func mode
times it too, since the SCD pin keeps its hold check with ``scan_en`` held
low.

.. code-block:: text

                  0.0198  0.0018  0.9797 ^ candidate[155]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
     2   42.9244  0.0665  0.1784  1.1581 v candidate[155]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
                  0.0665  0.0013  1.1595 v u_echo.g_bank[3].u_sram.write_data[58]$_DFF_P_/SCD
                  0.0292  0.0023  1.1902 ^ u_echo.g_bank[3].u_sram.write_data[58]$_DFF_P_/CLK
                                  0.0565   slack (MET)

A delay cell on that scan hop, or a chain order that does not pass from
an echo field's gated branch to the sample gate's, would widen it. The
shift setup path is the core reset through its fanout tree to a recovery
check, with 24 ns to spare at the 40 ns shift period.

What failed or was left out
===========================

- ``make signoff`` ended with ``failed: signoff-density``, because its own
  sign-off of release 1.1 was killed for lack of memory (above). Every
  own check of both releases passed.
- The placement item of release 1.1 fails (DPL-0010) and stands as a
  ``tool:`` row without an own check in its place.
- The density rules stay open on Metal2 and Metal3 (run density-4).
- Floating fill is not extracted, and its effect is only bounded, as an
  estimate, above.
- The typical-corner clock figures of the integration notes were taken
  by ``flow/clock_report.tcl`` outside ``make``, with the typical views
  and SPEF of release 1.1.
- ``make release`` was not run on release 1.1, since its bars allow no
  open item.
