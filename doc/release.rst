.. ------------------------------------------------------------------
.. release.rst    release note of the beamformer block
.. ------------------------------------------------------------------

==================================
Receive Beamformer Release 1.1
==================================

1 Design
========

The beamformer is the receive beamformer of the weld-scanner acquisition
chip, hardened flat on IHP SG13G2 for 133 MHz (7.52 ns at the slow corner).
It takes a 384-bit word of 32 samples every six core cycles from a 4-by-8
receive matrix, keeps 256 samples of every element in seven SRAMs, and forms
six beams per firing by windowed delays, linear interpolation and exact
weighted sums. One beam sample leaves on a 32-bit stream in every cycle while
the gates are open, and an AHB-Lite slave on a 50 MHz clock loads the delay
tables, gates and weights. The block holds eight
RM_IHPSG13_1P_256x64_c2_bm_bist macros. It is specified in the
specification and the interface description, and its integration is
described in the integration notes.

2 Hand-off files
================

The files of the release and the make target that builds each are listed
below. Every target runs from a clean checkout with the installed tools.

=====================================  ==================  ===============================
File                                   Make target         Contents
=====================================  ==================  ===============================
``views/beamformer.gds``               ``views``           layout
``views/beamformer.lef``               ``views``           abstract
``views/beamformer.v``                 ``views``           scan netlist
``views/beamformer_pg.v``              ``views``           netlist with supplies
``views/beamformer_scan.txt``          ``views``           scan chains and shift settings
``views/beamformer_slow_1p08V_125C``   ``views``           timing model and parasitics at
``.lib`` and ``.spef``                                     the slow corner
``views/beamformer_typ_1p20V_25C``     ``views``           timing model and parasitics at
``.lib`` and ``.spef``                                     the typical corner
``views/beamformer_fast_1p32V_m40C``   ``views``           timing model and parasitics at
``.lib`` and ``.spef``                                     the fast corner
``views/beamformer_func.sdc``          ``views``           functional-mode constraints
``views/beamformer_shift.sdc``         ``views``           shift-mode constraints
``model/beamformer_model.py``          (committed)         bit-exact model
``tests/cases/``                       ``vectors``         testbench vectors, regenerated
                                                           from the model and compared
=====================================  ==================  ===============================

The views of release 1.1 are written to ``build/beamformer/density/views/``
from the database of the ``density`` stage, and ``make views
FINAL=build/beamformer`` writes release 1.0's to ``build/beamformer/views/``.
``make signoff`` builds every stage, the density change, both releases'
views and own checks, and runs the sign-off command on both.

3 Status
========

Release 1.1 is commit ``432780b``, built by run final-17: ``make signoff``
from an empty build folder on 8 threads. It is release 1.0's database with
supply metal and fill added on Metal1 to Metal5 for the kit's metal
density rules (specification, section 15). Cells, nets, placement, clock
tree, pins, outline and TopMetal1 are release 1.0's, which sign-off's
frozen check confirms. Release 1.1's configuration gave SIGNOFF OPEN:
28 checks pass, and the placement and drc checks fail only on items that
``signoff/pending`` lists, so release 1.1 is not signed off. Release 1.0's
configuration gave SIGNOFF PASS in the same run. Commit ``432780b`` differs
from the run's checkout (``aaab870``) by the pending row of the placement
check only, and later commits change records and documents only.

The figures of the two releases are listed below.

==============================  ==============================  ==============================
Item                            Release 1.0 (run final-15)      Release 1.1 (run final-17)
==============================  ==============================  ==============================
Sign-off                        PASS, 29 checks                 OPEN, 28 pass, 2 open
Own checks                      all pass, with their            all pass, with their
                                bad-input twins                 bad-input twins
Setup and hold                  +0.373 ns and +0.043 ns         +0.250 ns and +0.056 ns
SRAM clock lead                 echo SRAMs 1.040 to 1.111 ns    echo SRAMs 1.055 to 1.132 ns
                                slow and 0.373 to 0.417 ns      slow and 0.376 to 0.423 ns
                                fast, inside both windows       fast, inside both windows
Clock insertion, slow corner    2.588 ns at most                2.685 ns at most
Static IR drop                  0.16% on each rail, 197.8 mW    0.14% on each rail, 199.8 mW
DRC, kit's main rules           0 markers                       0 markers, and 0 of the extra
                                                                rule sets (run extra-1)
Metal1 to Metal5 density        29.1%, 20.5%, 23.3%, 25.9%,     37.6%, 31.7%, 27.8%, 40.8%,
                                26.7%                           35.1%
800 µm windows under 25%        67, lowest 12.1%                10, lowest 21.5%
==============================  ==============================  ==============================

Release 1.0 is commit ``db4ce7b``, signed off by run final-15: ``make
signoff`` at that commit from an empty build folder on 8 threads gave
SIGNOFF PASS, and every own check passed. Run release-3, ``signoff run
--release`` on run final-15's database, passed every release bar. Run
final-16 repeated ``make signoff`` at commit ``8ea0e55`` on another
machine with every figure equal, and run release-4 (``make release`` on
its database, 8 threads) passed every release bar. Its stages and
scripts are unchanged in release 1.1, so ``make`` rebuilds its database.

4 Known weaknesses
==================

The following are known and left open:

- The logic-cell count (65,075) is about twice the requirement's estimate.
- Release 1.1 is short of the kit's metal density: Metal2 and Metal3 at
  31.7% and 27.8% against a global minimum of 35%, and ten windows of
  800 µm over the middle band below 25% (three of Metal2 at 21.5% to
  22.5%, seven of Metal3 at 22.0% to 24.96%). Supply metal on the tracks
  next to signal wires would close it and costs 1.15 ns of setup (run
  density-3). Closing it needs a layout-level change, such as Metal2 and
  Metal3 supply straps over the middle band from the floorplan stage or a
  routing density limit there, and a new route.
- TopMetal2 is at 0% against the kit's 25%, as the specification leaves
  that layer to the chip.
- Sign-off's placement check flags the 67,803 cells under the vertical
  Metal2 supply wires (OpenROAD's DPL-0010, blocked layers). The rule
  keeps pins reachable for routing still to come, and release 1.1 draws
  the wires after routing, 0.76 µm from all other Metal2. It is listed as
  a fault of the check, with sign-off's frozen placement item and LVS in
  its place.
- The kit's extra DRC rule sets ran once, on release 1.1 (run extra-1),
  with no marker. ``make signoff`` leaves them out. The SRAMs are black
  boxes to DRC and LVS.
- The strict antenna deck, which sign-off does not run, marks two nets at
  cumulative ratios of 205.9 and 201.6 against 200 (an echo SRAM 5 input
  and one standard-cell gate), below the 220 that may stand.
- The netlist-against-RTL check compares with ``scan_en`` low, and 208 of
  45,085 compare points rest on random simulation.
- Four mutants survive (the table SRAM's read enable, a slice's hold-flag
  reset and restart term, and the AHB address holding register's load).
- Hold margin is thin: +0.056 ns at sign-off and +0.027 ns on the
  hand-off views' fast corner (release 1.1).
- Power is taken from a gate-level run without cell delays, so glitch
  power is left out.
