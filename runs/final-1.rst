.. ------------------------------------------------------------------
.. final-1.rst    first routed block and its full sign-off run
.. ------------------------------------------------------------------

=====================================================
Run final-1: First Routed Block and Full Sign-off Run
=====================================================

Run final-1 takes the tree of run cts-3 through ``make BUILD=build/run10
route`` (commit 30fc79b, 8 threads) to a routed database with no router
violation and no antenna violation. The ``eco`` stage that follows stopped
after 35 minutes (see below), so ``flow/finish.tcl`` and the layout stream
were run by hand on the route database, into ``build/pre``, with the commands
of the ``finish`` and ``gds`` targets. The full sign-off run and the own
checks were made on that database (``signoff run signoff/beamformer.toml -D
build=build/pre -j 6``). Nothing in this run was repaired after routing.

1 Route
=======

The route stage took 112 minutes. It places 2,704 diodes beside the SRAM
inputs and beside the gates that SRAM outputs drive, routes globally with
Metal2 to Metal5 for signals and Metal4 and Metal5 for clocks (no overflow),
inserts 1,136 diodes by antenna repair on the global route and
147,613 filler cells, and routes in detail. The first detailed route
converged in six passes to no violation (24,927, 3,752, 3,196, 73, 13, 0).
The checker then found 30 antenna violations on long data nets, and two more
rounds of repair and detailed route (25 minutes each, since each reruns pin
access over the whole block) left none. The signal wiring is 6.42 m long with
647,150 vias. Timing on the global route, before detailed route, was setup
−0.189 ns (TNS −0.634 ns) and hold −0.132 ns at the slow corner.

2 ECO stage
===========

``make BUILD=build/run10 eco`` (``flow/eco.tcl`` of commit 5e5dc43)
extracted the routed block, read both corners and repaired
setup (−0.031 ns to +0.066 ns) and hold (−0.256 ns to −0.029 ns, two SRAM
data pins left) on it. Its detailed route of the 3,336 touched nets then
stopped with DRT-1010, a non-orthogonal Metal2 wire on ``net139``, the tie net
of ``A_BIST_DIN[60]`` of echo SRAM 0. The route stage's own router wrote that
short diagonal jog at the SRAM's pin, which lies off the routing grid, and
the router refuses to read it back. The global router's incremental mode also
warned that it could not restore the routes of seven nets whose new hold
buffers its guides did not cover. No ECO result exists yet.

3 Sign-off
==========

Every check but drc finished within 35 minutes on 6 cores, and drc ran for
over 70 minutes. Their results are
listed below by check.

=============  ========  ==================================================================
Check          Result    Figures and items
=============  ========  ==================================================================
lock, design   pass      locked limits equal; design.json and sources portable
bench          pass      12 runs on the RTL, 16 items
coverage       pass      99.1% of lines, 98.8% of branches
mutants        pass      28 of 30 and 18 of 20, survivors as in the README
size           pass      64,479 logic cells against at most 96,000
gatesim        pass      every run on the synthesized and the final netlist, four starts
equiv          pass      final netlist equal to the synthesized one
rtl            open      622 of 14,201 registers unmatched or different
structure      pass      no latch, loop, constant output or unread input unlisted
crossings      pass      118 crossing bits, each under a listed scheme
placement      pass      every instance legal, 62% of the core
macros         pass      eight SRAMs inside the die, on the grid, reaching the grid
grid           pass      every supply pin on its net, both nets in one piece
routing        pass      no router marker, no open or short, 6.42 m of signal wire
antenna        pass      no violation
power          pass      workload on the final netlist at 7.52 ns, typical corner
ir             pass      VDD 0.08% (0.96 mV), VSS 0.30% (3.57 mV) from the TopMetal2
                         feed points
corners        pass      slow with 1.12 times nominal capacitance, fast with 0.88
parasitics     pass      every loaded net annotated
slack          open      setup −0.014 ns (one endpoint, slow, func); hold −0.212 ns slow,
                         −0.200 ns typical, −0.184 ns fast; removal −0.097 ns (shift)
clocks         open      clock-pin slew 186 ps against 150 ps on 8 pins (typical);
                         registers on port paths within their window
electrical     open      71 pins over slew and 91 over capacitance at the slow corner,
                         all at SRAM data pins
sdc            open      scan ports had no functional budget in the configuration
                         (added after this run)
exceptions     pass      every exception has a reason and matches paths
constrained    pass      check_setup clean, crossings bounded
lvs            open      250,688 contacts of core rails with SRAM Metal1
drc            open      160,278 markers, every one inside or at an SRAM: M1.b 112,978,
                         M1.e 45,586, NW.b1 1,088, LU.a 518, NBL.b/c/d 106, Cnt.c 2;
                         one of the six extra rule sets had not finished after 70 minutes
=============  ========  ==================================================================

The run ended before its pending list was brought up to date, so the checks
listed as passing also carried one failing item each: a pending row under
which nothing failed, which must be removed. They were removed after the
run.

4 Own checks
============

The own checks on the same database are listed below.

====================================  ======================================================
Check                                 Result
====================================  ======================================================
``make clock-report`` (SPEF)          pass: clk 1.654 to 2.599 ns, mean 2.221 ns, skew
                                      0.945 ns, SRAMs 0.410 to 0.473 ns early; hclk 0.441 to
                                      0.457 ns
``make power-idle`` (SPEF)            pass: idle 13.600 mW is 6.36% of full load 213.884 mW
                                      (typical corner)
``make scan-shift``                   pass: 10 chains over 1,638 cycles, nine of 1,573 or
                                      1,574 and one of 104 flip-flops
``make views``                        all nine views written in 4 minutes
``make clock-report-bad`` and         fail as they must on their bad inputs
``views-bad``, ``power-idle-bad``,
``power-sources-bad``,
``reset-check-bad``,
``check-floorplan-bad``
``make reset-check``,                 pass
``check-floorplan``
====================================  ======================================================

5 Causes and next fixes
=======================

The core rows run the full width of the core, under the SRAMs too, so the
Metal1 rails that follow them cross every SRAM and touch its own Metal1. LVS
counts 250,688 such contacts, and DRC finds all its Metal1 spacing markers
there. The floorplan now cuts the rows at the macros,
with a halo of one row, before the grid is built (commit 9f31cb5, run
trial-10), which has not been routed yet.

The SRAM outputs of the outer rows drive capture registers that global
placement put in the middle band, beyond the inner row, about 350 µm away
(``A_DOUT[15]`` of echo SRAM 3 sees 341 fF against its limit of 64 fF), and
delay cells that hold repair put on SRAM data inputs drive them over long
wires (2.42 ns of slew against 0.595 ns). The capture and address registers
must be kept in the channels as the plan states, and a design repair must
follow the hold repair.

Hold misses at every corner (up to −0.212 ns) come from the sample registers,
whose clock is the latest in the block, and from scan inputs, and removal
misses in shift mode from ``rst_n`` into the reset synchronizer, whose clock
the port balance delayed. They are the ECO stage's work once it runs.
