.. ------------------------------------------------------------------
.. final-19.rst    density change kept clear of nets near their limits
.. ------------------------------------------------------------------

===========================================================
Run final-19: Density Change Kept Clear of Loaded Nets
===========================================================

Cause and fix
=============

Release 2.1 of run final-18 drew its supply wires one track from every
signal wire, whatever load the wire's driver already carried. The hold
buffer ``hold24878`` (``sg13g2_dlygate4sd3_1``) drives 1 mm of wire to
echo SRAM 4's write-data register at 289 fF in release 2.0, and the
added metal took it to 300.6 fF against its 300 fF limit at the slow
corner. A metal-only change cannot resize the cell.

The density stage now starts with ``flow/density_loads.tcl``. It times
the routed release at the slow corner with every wire and coupling
capacitance of the extraction raised by half and lists the nets whose
pins then break a slew or capacitance limit. The planner keeps supply
wires and fill 2.0 µm from those nets' wires and vias on their own
layer, 1.0 µm on the next layer up or down and 0.5 µm two layers away
(commits ``f0abe7a``, ``ae72642`` and ``ab687d9``).

The run
=======

Run final-19 is ``make eco`` and then ``make signoff`` from a fresh clone
and an empty build folder on 8 threads, on 2026-12-25, on a new machine.
The steps and their times are listed below.

==========================================  ===========  ===============================
Step                                        Time (UTC)   Result
==========================================  ===========  ===============================
``make eco`` at ``209c48b``                 13:08–15:18  pass, eco lines as final-18
``make signoff`` at ``f0abe7a``: finish,    15:19–15:45  all pass
gds, own checks, checks of release 2.0
Sign-off of release 2.0                     15:45–16:10  SIGNOFF PASS, 29 checks
Density stage at ``f0abe7a``                15:45        failed at the export step
Density stage at ``ae72642`` (2.0 µm on     15:53–16:22  pass
every layer), checks of release 2.1
Density stage at ``ab687d9`` (layered       16:50–17:29  pass
space), checks of release 2.1
Sign-off of release 2.1 at ``2ac7c12``      17:39–18:43  SIGNOFF OPEN, 28 checks pass
==========================================  ===========  ===============================

No input of a stage before the density stage differs between commits
``209c48b`` and ``2ac7c12``, and the eco stage printed run final-18's
lines:

::

    eco before slow_setup_ns=-1.204 slow_hold_ns=-0.074 fast_setup_ns=2.754 fast_hold_ns=-0.124 shift_hold_ns=-0.124
    eco after slow_setup_ns=0.422 slow_hold_ns=0.156 fast_setup_ns=2.702 fast_hold_ns=0.038 shift_hold_ns=0.038

Release 2.0's sign-off gave the figures of run final-18 to the last
digit, so release 2.0 is the same layout.

The density stage at ``f0abe7a`` stopped at its export step, because the
timer drops the escapes of flattened bus names that the database keeps
(``no net g_row[1].u_group.g_col[7].u_lane.interpolation_sum[9]``).
Commit ``ae72642`` takes each name from the database. ``make``'s recipe
was stopped at 15:52 with release 2.0's sign-off left running, and the
rest of the recipe (density stage, the own checks of release 2.1 and its
sign-off) was run by a script with the same commands, after each commit
below was pulled into the clone. At ``ab687d9`` the sign-off of release
2.1 was started at 17:39 beside its last four own checks
(``power-idle-bad``, ``views-bad``, ``scan-shift`` and
``scan-shift-bad``, all pass), which read no file that it reads.

The loads step listed 74 nets (106 pins over a limit) on release 2.0.
By the first pin of each, 17 nets break a 300 fF limit, 24 a 600 fF
limit, 14 are SRAM data outputs over 64 fF and 19 break the 2.507 ns
slew limit. The hold buffer's net ``net24877`` is among them, at 432 fF
with the margin.

Before and after the mend
=========================

The planner of commit ``209c48b``, run by hand on the same routed
database in a scratch folder, and ``signoff run --only electrical`` on
its result give run final-18's miss again:

::

    OPEN  electrical   17 of 19 items passed, 280 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold24878/X 300.6 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst hold24878/X 300.6 fF (at most 300)

With the kept-clear nets, the same command passed every capacitance and
slew item and failed only on the two pending rows, which nothing failed
under any more (commit ``2cda877`` removed them):

::

    FAIL  electrical   19 of 21 items passed, 301 s
            fail pending/capacitance/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
            fail pending/capacitance/shift/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

The first version kept 2.0 µm on every layer. A KLayout measurement of
the GDS (flattened metal and fill of each layer over the die and over
800 µm windows stepped by 400 µm), which gives run final-18's deck
figures exactly on the change without kept-clear nets, showed that it
cost too much density: Metal5 fell to 35.02% with one window at 24.43%,
a rule met before. Commit ``ab687d9`` shrinks the space with the layers
between. The extracted capacitance (nominal) of the kept-clear nets and
the density are listed below.

=====================================  ============  ============  ============
Figure                                 No kept       2.0 µm,       Layered
                                       nets          every layer   (release 2.1)
=====================================  ============  ============  ============
``net24877``, nominal (fF)             266.1         259.0         260.0
Largest growth of a kept net           11.6%         2.2% (1)      3.4%
All nets' capacitance, nominal (pF)    1,197.3       .             1,191.3
Metal2, die                            31.73%        30.05%        31.45%
Metal3, die                            28.04%        27.35%        27.76%
Metal4, die                            41.22%        39.26%        39.75%
Metal5, die                            35.53%        35.02%        35.18%
Metal2 windows under 25% (lowest)      4 (21.38%)    9 (18.85%)    6 (20.89%)
Metal3 windows under 25% (lowest)      6 (22.21%)    10 (21.29%)   8 (21.80%)
Metal5 lowest window                   25.14%        24.43%        24.58%
=====================================  ============  ============  ============

(1) Of 48 of the 74 nets, since the comparison missed the names with
escapes and that SPEF was overwritten. Release 2.0 has 1,112.1 pF and
``net24877`` 255.5 fF nominal. The
kept-clear nets run long on Metal4 and Metal5 across the middle band,
and the space around them takes one Metal5 window over the band under
25%. It stands as a pending row (commit ``2ac7c12``), with the Metal2
and Metal3 rows, since the same straps or routing limit would close it.

Results
=======

Release 2.0's sign-off gave SIGNOFF PASS and release 2.1's SIGNOFF OPEN.
Every check of release 2.1 passed but placement and drc, which are open
only on rows of ``signoff/pending``. The electrical check reads:

::

    capacitance/func/slow_1p08V_125C 0 pins over; worst hold24878/X 293.8 fF (at most 300)
    slew/func/slow_1p08V_125C 0 pins over; worst g_row[1].u_group.u_adder.pair_sum[0][14]$_DFF_P_/D 2.422 ns (at most 2.507)
    capacitance/func/typ_1p20V_25C 0 pins over; worst u_echo.g_bank[5].u_sram.u_macro/A_DOUT[53] 51.23 fF (at most 64)

The figures are listed below against run final-18's releases, with slack
at its binding corner.

======================================  ============  ============  ============
Figure                                  2.0           2.1           2.1
                                        (both runs)   (final-18)    (final-19)
======================================  ============  ============  ============
Sign-off                                PASS          FAIL          OPEN
Highest load, ``hold24878`` (fF)        .             300.6         293.8
Setup, func, slow corner (ns)           +0.493        +0.299        +0.353
Hold, func and shift, fast corner (ns)  +0.060        +0.051        +0.054
Wire capacitance, slow corner (pF)      1,245.6       1,340.9       1,334.3
Clock insertion, slow, max (ns)         2.585         2.646         2.643
Clock-pin slew, typical corner (ps)     114.4         117.0         116.6
Static IR drop, VDD (mV)                1.41          1.33          1.36
Power at full load, typical (mW)        198.4         200.3         200.2
Idle against full load                  6.6%          6.7%          6.7%
Metal1 to Metal5 (%)                    .             37.7, 31.7,   37.6, 31.4,
                                                      28.0, 41.2,   27.8, 39.8,
                                                      35.5          35.2
Windows under 25%                       .             10            15
======================================  ============  ============  ============

The worst setup path of release 2.1 runs from row 0's ``start_phase``
register to an echo read-base register, as in run final-18, and its worst
hold path is release 2.0's scan connection from a lane's ``x1[6]``
register to a window entry. The placement item fails on 66,668 cells
(DPL-0010), and drc on the density rows (Metal2 at 31.45%, Metal3 at
27.76%, six Metal2 windows from 20.89%, eight Metal3 windows from 21.80%,
one Metal5 window at 24.58%) and on TopMetal2. The hand-off views read
+0.275 ns of setup at the slow corner and +0.033 ns of hold at the fast
one.

What failed or was left out
===========================

- The density stage failed once on the net names (above), and the
  first kept-clear version was replaced before its sign-off, since the
  measurement above showed a new density miss.
- The selection raises wire capacitance by half. In the change without
  kept-clear nets, no net of 100 fF or more grew by more than 51%, but
  smaller nets grew by up to 0.5 times their capacitance plus 23 fF
  (29.5 fF to 67.6 fF on ``u_echo.g_bank[2].read_word[56]``). A small net
  close to a low limit, such as an SRAM data output's 64 fF, is therefore
  not kept clear by the rule itself. Sign-off's electrical check of
  release 2.1 passes.
- One Metal5 window falls under 25% (pending row above).
- ``make release``, the kit's extra DRC rule sets, the strict antenna
  deck and the fill bound as grounded metal were not run on releases 2.0
  and 2.1.
