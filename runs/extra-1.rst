.. ------------------------------------------------------------------
.. extra-1.rst    the kit's extra DRC rules on release 1.1
.. ------------------------------------------------------------------

=============================================
Run extra-1: Extra DRC Rules on Release 1.1
=============================================

Run extra-1 runs the kit's extra DRC rule sets once on release 1.1's GDS,
which no run of release 1.0 had done, since a block of over 10,000 cells
leaves them out by default. It used ``signoff run
signoff/beamformer_extra_rules.toml --only drc`` with 5 jobs and an output
folder of its own, from 21:10 to 22:17 UTC on 2026-12-24. The
configuration holds the main and extra rules and the density deck, with
every time-out raised four times.

The GDS is the one that ``make density`` wrote at commit ``96adccb`` in
the working build folder, from run final-16's database. The planner is
the same at commit ``aaab870``, and run final-17 rebuilt release 1.0's
database with a DEF equal to run final-16's byte for byte, and its release
1.1 DEF and density plan are equal to the working folder's byte for byte.
The two GDS files are of equal size and differ in 1,212 bytes, every one
inside the date fields of the library and cell header records.

The run judged 862 KLayout rules, 272 more than the 590 of a plain run.
The results are listed below.

==============================  ============  ==========================
Deck part                       Time          Markers
==============================  ============  ==========================
main rules, back end            10.3 min      0
main rules, front end           8.9 min       0
well tables                     12.8 min      0
extra rule sets, six parts      9.7 to 59.0   0
                                min each
density                         21.2 min      13, in 5 rules
==============================  ============  ==========================

Every extra rule passed. The 13 density markers are release 1.1's known
misses (Metal2 and Metal3 global, 3 and 7 windows, TopMetal2), which
``signoff/pending`` lists for the change's own configuration. Because this
one-off configuration has another name, those rows do not cover it, so
its verdict is SIGNOFF FAIL on density alone. The SRAMs stay black boxes.
