.. ------------------------------------------------------------------
.. final-16.rst    clean rebuild at 8ea0e55 on a new machine
.. ------------------------------------------------------------------

=================================================
Run final-16: Clean Rebuild at 8ea0e55, New Host
=================================================

Run final-16 is ``make signoff`` at commit ``8ea0e55`` in a fresh clone
with an empty build folder, on make's default of 8 threads, from 02:55:34
to 05:35:16 UTC on 2026-12-24. The machine had been replaced since run
final-15, and no build folder survived. Commits after ``db4ce7b``, the
commit of run final-15, change records, documents and the ``release``
target of the Makefile only, so the run tests whether the signed-off
database repeats from committed files on other hardware.

Sign-off gave **SIGNOFF PASS** with 29 checks passed, and every own check
of ``make signoff`` passed:

::

    clock-report: pass
    power-idle: pass
    vectors: pass
    SIGNOFF PASS beamformer: 29 passed; not applicable: frozen, rebuilt,
        levels, faults, record

Every figure read below equals run final-15's. The ``--record`` step
rewrote ``runs/signoff.csv`` without a change, so all 20 recorded figures
agree to the digits kept there (wire length 6,567,818 µm, 65,100 cells
synthesized, 61,239 timed endpoints).

=============================================  ==============  ==============
Figure                                         final-15        final-16
=============================================  ==============  ==============
Sign-off verdict                               PASS            PASS
Own checks                                     all pass        all pass
Setup slack, every corner and mode (ns)        +0.373          +0.373
Hold slack, every corner and mode (ns)         +0.043          +0.043
Eco stage after repair, slow setup (ns)        +0.277          +0.277
Eco stage after repair, fast hold (ns)         +0.013          +0.013
Sign-off power (mW, typical corner)            197.79          197.79
Static IR drop, VDD (mV)                       1.91            1.91
Idle against full load (``make power-idle``)   6.5%            6.5% (14.12 of 216.29 mW)
Clock insertion, slow corner, max (ns)         2.588           2.588
Global skew, slow and fast corner (ns)         0.781, 0.401    0.781, 0.401
Echo SRAM lead, slow corner (ns)               1.040 to 1.111  1.040 to 1.111
Echo SRAM lead, fast corner (ns)               0.373 to 0.417  0.373 to 0.417
Table SRAM lead, slow and fast corner (ns)     1.389, 0.514    1.389, 0.514
Router and antenna violations                  0, 0            0, 0
=============================================  ==============  ==============

The final database was written at 04:53, after about 2 hours, of which
routing took 55 minutes and the eco stage 51. The views, the own checks
and the sign-off command took the remaining 42 minutes. The GDS
files of the two runs were not compared byte for byte, since run
final-15's build folder was lost with its machine.

The timing views are written one corner a session. Their clock-to-output
arcs were read to confirm that each carries its own corner's delays: the
rising arc from ``clk`` to ``beam_data[0]`` at the smallest load (1 fF) is
2.745 ns in the slow view, 1.749 ns in the typical view and 1.194 ns in the
fast view.

The strict antenna deck (the kit's ``antenna.drc`` with diodes not
counted, as in run final-15) was run on this run's GDS with KLayout on 6
threads, from 06:31 to 06:52 UTC. It marks the same two nets as in run
final-15, at cumulative ratios of 205.9 (an input of echo SRAM 5 at
(203.4, 312) µm) and 201.6 (a standard-cell gate at (780.6, 360) µm),
both under the 220 that may stand. The kit's density deck was run on the
same GDS as run density-1 (``runs/density-1.rst``).

The four surviving mutants of the sign-off draw are the same as in run
final-15, and the notes of the ``rtl``, ``drc`` and ``lvs`` checks leave
the same items open (``runs/release-3.rst``).
