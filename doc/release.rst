.. ------------------------------------------------------------------
.. release.rst    release note of the beamformer block
.. ------------------------------------------------------------------

==================================
Receive Beamformer Release 2.1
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

The views of release 2.1 are written to ``build/beamformer/density/views/``
from the database of the ``density`` stage, and ``make views
FINAL=build/beamformer`` writes release 2.0's to ``build/beamformer/views/``.
``make signoff`` builds every stage, the density change, both releases'
views and own checks, and runs the sign-off command on both.

3 Status
========

Release 2.0 is the layout of the RTL with the table-hold mend (commit
``38dea3e``): a table access that meets a firing waits only during the
start phase (interface description, section 4.2). Release 2.1 is release
2.0's database with supply metal and fill added on Metal1 to Metal5 for
the kit's metal density rules (specification, section 15). Cells, nets,
placement, clock tree, pins, outline and TopMetal1 are release 2.0's,
which sign-off's frozen check confirms. Run final-18, ``make signoff`` from an empty build folder on 8
threads, built both releases at commit ``5803a54``, and every own check
of both passed. Its sign-off runs failed the design check on a
thirteenth bench run, so the held-strobe case moved into bench run
``start`` (commit ``47bab99``, no input of a stage changed), and both
configurations were run again on the run's build folder. Release 2.0's
configuration gave SIGNOFF PASS with 29 checks, so release 2.0 is signed
off. Release 2.1's configuration gave SIGNOFF FAIL: placement and drc are
open only on rows of ``signoff/pending``, and electrical fails on one
hold buffer's load (below), whose pending rows were added while the run
went on. Release 2.1 is not signed off.

The figures of the two releases are listed below.

==============================  ==============================  ==============================
Item                            Release 2.0 (run final-18)      Release 2.1 (run final-18)
==============================  ==============================  ==============================
Sign-off                        PASS, 29 checks                 FAIL: 27 pass, electrical
                                                                fails, placement and drc
                                                                open
Own checks                      all pass, with their            all pass, with their
                                bad-input twins                 bad-input twins
Setup and hold                  +0.493 ns and +0.060 ns         +0.299 ns and +0.051 ns
SRAM clock lead                 echo SRAMs 1.061 to 1.102 ns    echo SRAMs 1.074 to 1.126 ns
                                slow and 0.382 to 0.406 ns      slow and 0.383 to 0.413 ns
                                fast, inside both windows       fast, inside both windows
Clock insertion, slow corner    2.585 ns at most                2.646 ns at most
Static IR drop                  0.12% on each rail, 198.4 mW    0.12% on each rail, 200.3 mW
DRC, kit's main rules           0 markers                       0 markers
Metal1 to Metal5 density        not measured                    37.7%, 31.7%, 28.0%, 41.2%,
                                                                35.5%
800 µm windows under 25%        not measured                    10, lowest 21.4%
==============================  ==============================  ==============================

Releases 1.0 (commit ``db4ce7b``, run final-15, signed off) and 1.1
(commit ``432780b``, run final-17) hold a table access from an accepted
``fire_strobe`` until the end of the start phase, so the bus waits for as
long as the sample strobes stay off. Releases 2.0 and 2.1 replace them.

4 Known weaknesses
==================

The following are known and left open:

- The logic-cell count (64,729) is about twice the requirement's estimate.
- Release 2.1 is short of the kit's metal density: Metal2 at 31.7% and
  Metal3 at 28.0% against 35%, and ten 800 µm windows over the middle
  band below 25% (four of Metal2 at 21.4% to 24.7%, six of Metal3 at
  22.2% to 24.8%). Supply metal on the tracks next to signal wires would
  close it and costs 1.15 ns of setup (run density-3, on release 1.0). Closing it needs a layout-level
  change, such as Metal2 and Metal3 supply straps over the middle band
  from the floorplan stage or a routing density limit there, and a new
  route.
- In release 2.1 the hold buffer ``hold24878`` drives 300.6 fF against
  its 300 fF limit at the slow corner, because the supply wires add
  capacitance to its net. A metal-only change cannot resize it. The
  planner can leave the tracks beside nets near their limit free.
- TopMetal2 is at 0% against the kit's 25%, as the specification leaves
  that layer to the chip.
- Sign-off's placement check flags the cells under the vertical Metal2
  supply wires of release 2.1 (OpenROAD's DPL-0010, blocked layers). The
  rule keeps pins reachable for routing still to come, and release 2.1
  draws the wires after routing, 0.76 µm from all other Metal2. It is
  listed as a fault of the check, with sign-off's frozen placement item
  and LVS in its place.
- The kit's extra DRC rule sets ran once, on release 1.1 (run extra-1),
  with no marker, and were not run on releases 2.0 and 2.1. ``make
  signoff`` leaves them out. The SRAMs are black boxes to DRC and LVS.
- The strict antenna deck, which sign-off does not run, marked two nets of
  release 1.0 at cumulative ratios of 205.9 and 201.6 against 200, below
  the 220 that may stand. It was not run on releases 2.0 and 2.1.
- The netlist-against-RTL check compares with ``scan_en`` low, and 208 of
  45,085 compare points rest on random simulation.
- Four mutants survive (the table SRAM's read enable, a slice's hold-flag
  reset and restart term, and the AHB address holding register's load).
- Hold margin is thin: +0.060 ns at sign-off in release 2.0 and +0.051 ns in
  release 2.1, and +0.030 ns on the hand-off views' fast corner.
- Floating fill is not extracted. Its bound as grounded metal (run
  final-17, on release 1.1) was not taken again.
- Power is taken from a gate-level run without cell delays, so glitch
  power is left out.
