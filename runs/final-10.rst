.. ------------------------------------------------------------------
.. final-10.rst    whole flow and sign-off from an empty build folder
.. ------------------------------------------------------------------

========================================
Run final-10: Clean Rebuild at 87b0416
========================================

Run
===

Run final-10 is ``make signoff`` at commit ``87b0416`` in a fresh clone,
with ``build/`` linked to a new, empty folder under ``/var/cache``, on make's
default of 8 threads. It started at 07:52:33 UTC and ended at 09:50:17 UTC.
The stages took the times below.

===========================  ===========
Stage                        Ended (UTC)
===========================  ===========
synthesis, floorplan         07:53
placement and scan           07:57
clock tree                   08:02
route                        08:44
eco                          09:17
finish and layout            09:19
views, own checks, sign-off  09:50
===========================  ===========

Up to the route stage's global route the run repeats run groute-5 exactly
(the same commit's flow at 8 threads): setup −0.267 ns and hold −0.243 ns
after repair, and the same SRAM wire figures. Synthesis gave 65,075 logic
cells, as in run route-6.

Results
=======

The eco stage, with loads and slews judged against their limits divided by
1.15, ended as its summary gives::

    eco before slow_setup_ns=-0.915 slow_hold_ns=-0.153 fast_setup_ns=2.668 fast_hold_ns=-0.125 shift_hold_ns=-0.153
    eco after slow_setup_ns=0.158 slow_hold_ns=0.105 fast_setup_ns=2.529 fast_hold_ns=0.036 shift_hold_ns=0.036
    eco nets_rerouted=92641 clock_upsized=15 macro_buffers=2 sram_buffers=127 upsized=44 driver_buffers=35
        route_upsized=7 route_buffers=11 critical_buffers=15 antenna_rounds=1 rerouted_again=0
        drc_violations=0 antenna_violations=0

The router ended every detailed route of the route and eco stages with no
violation, so the eco stage left no marker at echo SRAM 5
(``runs/shorts-1.rst``). The finish stage filled no TopMetal2, and the GDS
view found no shape on it.

Sign-off gave SIGNOFF FAIL with 27 checks passed and two failed::

    FAIL  electrical   15 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
        u_echo.g_bank[5].u_sram.u_macro/A_DOUT[50] 74.16 fF (at most 64),
        u_echo.g_bank[5].u_sram.u_macro/A_DOUT[52] 70.31 fF (at most 64)
    FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 322.68 ps (at most 150),
        u_echo.g_bank[0].g_field[1].capture_enable$_DFF_PN0_/CLK; 16 of 14269 pins over

The other figures are listed below, against run final-9.

=============================================  ==============  ==============
Figure                                         final-9         final-10
=============================================  ==============  ==============
Setup slack, every corner and mode (ns)        +0.204          +0.229
Hold slack, every corner and mode (ns)         +0.065          +0.046
Sign-off power (mW, typical corner)            64.99 (whole)   197.62 (full load)
Static IR drop, VDD and VSS                    0.066%, 0.072%  0.13%, 0.12%
Idle against full load (``make power-idle``)   6.5%            6.5% (14.12 of 215.94 mW)
Clock insertion, slow corner, max (ns)         2.604           2.579
Global skew, slow corner (ns)                  0.892           0.823
Echo SRAM lead, slow corner (ns)               0.347 to 0.476  0.750 to 0.824
Echo SRAM lead, fast corner (ns)               0.079 to 0.120  0.258 to 0.303
Wire length (m)                                6.57            6.56
DRC, LVS, routing, antenna, IR                 pass            pass
=============================================  ==============  ==============

Of the own checks, every one passed but ``clock-report``, which holds the
SRAM leads to the window of section 11.1 of the specification (0.84 to
5.13 ns slow, 0.35 to 1.86 ns fast). The seven echo SRAMs lie below both
windows, and the table SRAM (1.104 ns slow) within them.

Causes and fixes
================

The two SRAM outputs of echo SRAM 5 drive the ``candidate`` registers
200 µm east of their pins. The eco stage judged SRAM outputs against their
limit without its margin and only on the extracted wires, and the full
reroute lengthened the two wires. Commit ``68b76bc`` judges SRAM output
loads with the margin, on the extracted wires and again on the stage's own
global route, as it does the cells' loads.

The clock-pin slew belongs to the capture enable register of echo SRAM 0's
field 1, which the placer put in the north channel at (1849, 1497) µm. Its
leaf buffer stands at (1909, 1315) µm below the inner row, within the
300 µm reach by distance, but the wire between them went round the macro
for 1,364 µm. Commit ``766af22`` counts a flip-flop behind an SRAM from its
tree buffer as out of reach. On run final-10's scan database that tree
stage split 31 nets for reach against 19, and the register got a buffer
beside it.

The SRAM lead gained about 0.4 ns at the slow corner and 0.18 ns at the
fast corner over run final-9, because the tree no longer pads the chains,
but the chains from the root gates give less than the window asks. This
stays open in ``signoff/pending``.

Run final-11 is the eco stage at commit ``68b76bc`` on run final-10's route
database, and run final-12 is ``make signoff`` at commit ``766af22`` from an
empty build folder.
