.. ------------------------------------------------------------------
.. release.rst    release note of the beamformer block
.. ------------------------------------------------------------------

==================================
Receive Beamformer Release 1.0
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

The views are written to ``build/beamformer/views/`` from the final
database. ``make signoff`` builds every stage, the views and the own checks
and then runs the sign-off command.

3 Status
========

Release 1.0 is commit ``db4ce7b``, signed off by run final-15: ``make
signoff`` at that commit from an empty build folder on 8 threads gave
SIGNOFF PASS, and every own check passed. Run release-3, ``signoff run
--release`` on run final-15's database, passed every release bar. Commits
after ``db4ce7b`` change records, documents and the ``release`` target of
the Makefile only, so ``make views`` at any of them rebuilds the files
above from the same sources. Run final-16 repeated ``make signoff`` at
commit ``8ea0e55`` on another machine with every figure equal, and run
release-4 (``make release`` on its database, 8 threads) passed every
release bar.

==============================  =============================================
Item                            Run final-15
==============================  =============================================
Sign-off                        PASS, 29 checks
Release bars                    PASS, 30 checks (runs release-3, release-4)
Own checks                      all pass, with their bad-input twins
Setup and hold                  +0.373 ns and +0.043 ns, every corner and mode
SRAM clock lead                 echo SRAMs 1.040 to 1.111 ns slow and 0.373
                                to 0.417 ns fast, inside both windows
Clock insertion, slow corner    2.588 ns at most (under 2.7 ns)
Static IR drop                  0.16% on each rail, at 197.8 mW
==============================  =============================================

4 Known weaknesses
==================

The following are known and left open:

- The logic-cell count (65,075) is about twice the requirement's estimate.
- DRC runs the kit's main rules only. Its extra rule sets were not run,
  and the SRAMs are black boxes to DRC and LVS.
- Metal1 to Metal5 are below the kit's global density minimum of 35%
  (20.5% to 29.1% with the block's fill), and 67 windows of 800 µm on
  Metal2 to Metal5 are below the local minimum of 25%, the lowest at 12.1%
  (run density-1, the kit's density deck outside sign-off). Fill at the
  kit's minimum clearance, tried on a copy, left 27 windows below 25%.
  Release 1.1, a metal-only change that adds supply metal and fill, is in
  work and not released.
- The strict antenna deck, which sign-off does not run, marks two nets at
  cumulative ratios of 205.9 and 201.6 against 200 (an echo SRAM 5 input
  and one standard-cell gate), below the 220 that may stand.
- The netlist-against-RTL check compares with ``scan_en`` low, and 208 of
  45,085 compare points rest on random simulation.
- Four mutants survive (the table SRAM's read enable, a slice's hold-flag
  reset and restart term, and the AHB address holding register's load).
- Hold margin is thin: +0.043 ns at sign-off, +0.013 ns on the eco stage's
  own fast-corner view.
- Power is taken from a gate-level run without cell delays, so glitch
  power is left out.
