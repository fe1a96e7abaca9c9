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
the kit's metal density rules (specification, section 15), kept clear of
the 74 nets that the added metal could take over a slew or capacitance
limit. Cells, nets, placement, clock tree, pins, outline and TopMetal1 are
release 2.0's, which sign-off's frozen check confirms. Run final-19 built
both releases from an empty build folder on 8 threads with the files of
commit ``2ac7c12``, and every own check of both passes. Release 2.0 is
signed off. Release 2.1 is not, because it is short of the kit's metal
density (below).

The figures of the two releases are listed below.

==============================  ==============================  ==============================
Item                            Release 2.0 (run final-19)      Release 2.1 (run final-19)
==============================  ==============================  ==============================
Sign-off                        PASS, 29 checks                 OPEN: 28 pass, placement and
                                                                drc open on pending rows
Own checks                      all pass, with their            all pass, with their
                                bad-input twins                 bad-input twins
Setup and hold                  +0.493 ns and +0.060 ns         +0.353 ns and +0.054 ns
Slew and capacitance            within every limit              within every limit
SRAM clock lead                 echo SRAMs 1.061 to 1.102 ns    echo SRAMs 1.072 to 1.123 ns
                                slow and 0.382 to 0.406 ns      slow and 0.382 to 0.413 ns
                                fast, inside both windows       fast, inside both windows
Clock insertion, slow corner    2.585 ns at most                2.643 ns at most
Static IR drop                  0.12% on each rail, 198.4 mW    0.12% on each rail, 200.2 mW
DRC, kit's main rules           0 markers                       0 markers
Metal1 to Metal5 density        not measured                    37.6%, 31.4%, 27.8%, 39.8%,
                                                                35.2%
800 µm windows under 25%        not measured                    15, lowest 20.9%
==============================  ==============================  ==============================

Releases 1.0 (commit ``db4ce7b``, run final-15, signed off) and 1.1
(commit ``432780b``, run final-17) hold a table access from an accepted
``fire_strobe`` until the end of the start phase, so the bus waits for as
long as the sample strobes stay off. Releases 2.0 and 2.1 replace them.

4 Known weaknesses
==================

The following are known and left open:

- The logic-cell count (64,729) is about twice the requirement's estimate.
- Release 2.1 is short of the kit's metal density: Metal2 at 31.4% and
  Metal3 at 27.8% against 35%, and fifteen 800 µm windows below 25% (six
  of Metal2 from 20.9%, eight of Metal3 from 21.8% and one of Metal5 at
  24.6%), all over the middle band.
  Supply metal on the tracks next to signal wires would close Metal2 and
  Metal3 and costs 1.15 ns of setup (run density-3, on release 1.0).
  Closing it needs a layout-level change, such as Metal2 and Metal3
  supply straps over the middle band from the floorplan stage or a
  routing density limit there, and a new route.
- The density change keeps its metal clear of the nets that a wire
  capacitance raised by half would take over a slew or capacitance limit.
  Smaller nets grew by up to half their capacitance plus 23 fF without
  it, so a small net near a low limit is not covered by that rule, and
  release 2.1 rests on sign-off's electrical check, which passes.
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
- Hold margin is thin: +0.060 ns at sign-off in release 2.0 and +0.054 ns
  in release 2.1, and +0.033 ns on the hand-off views' fast corner.
- Floating fill is not extracted. Its bound as grounded metal (run
  final-17, on release 1.1) was not taken again.
- Power is taken from a gate-level run without cell delays, so glitch
  power is left out.
