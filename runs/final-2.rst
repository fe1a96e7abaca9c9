.. ------------------------------------------------------------------
.. final-2.rst    routed block of run route-4 and its sign-off run
.. ------------------------------------------------------------------

===========================================================
Run final-2: Routed Block of Run route-4 and Sign-off Run
===========================================================

Run route-4 takes the clock tree of the frozen RTL with its two added
registers (commit 9ad1c2d) through ``make route`` (commit adccfaf, 8
threads, 2 hours). Run final-2 finishes that route database without the
eco stage: ``make BUILD=build/noeco -o build/noeco/eco.odb gds views``
on a copy of it, since the stage routes the whole block again and takes
about as long as the route stage. The eco stage ran at the same time on
the same route database. The own checks of ``make signoff`` were run one by
one in the same way, and then ``signoff run signoff/beamformer.toml -D
build=build/noeco -j 5 --record``, which wrote ``runs/signoff.csv``.

1 Route
=======

The route stage placed 2,704 diodes beside the SRAM pins and routed
globally with no overflow. The table below lists the global route's usage
by layer.

==========  ========  ========  =======
Layer       Supply    Demand    Usage
==========  ========  ========  =======
Metal2      294,186   143,254   48.7%
Metal3      516,859   278,298   53.8%
Metal4      726,030   180,273   24.8%
Metal5      874,986   286,097   32.7%
==========  ========  ========  =======

Timing on that route, at the slow and fast corners, is listed below before
and after the repair on placement estimates that the stage makes.

==================  =========  =========  =========  =========
Point               Setup WNS  Setup TNS  Hold WNS   Hold TNS
==================  =========  =========  =========  =========
First global route  −0.463 ns  −0.993 ns  −0.167 ns  −6.132 ns
After repair        −0.403 ns  −0.824 ns  −0.150 ns  −2.187 ns
==================  =========  =========  =========  =========

The repair found no setup miss and 433 hold misses on placement estimates,
and added 28 buffers and 378 hold buffers. The worst setup path left is a
37-level path of the row engine (``ring`` to ``column_raw``) whose capture
clock arrives 0.256 ns before its launch clock. The hold misses left are
at SRAM data pins, where the SRAM's clock pin leads its data register by
0.15 ns and the SRAM asks for 0.83 ns of hold at the slow corner.

Antenna repair on the global route inserted 1,253 diodes. The first
detailed route converged to no violation (24,313, 4,075, 3,201, 43, 3, 2,
2, 0), and three rounds of antenna repair and detailed route followed
(26, 3 and 1 violations found; 25 minutes each). The database has no
router or antenna violation, 6.48 m of signal wire and 650,776 vias.
Raising the antenna ratio margin from 20% to 30% (commit adccfaf) gave the
same violation counts as run route-3, pass for pass.

2 Sign-off
==========

The sign-off run took 46 minutes on 5 cores and ended ``SIGNOFF FAIL``.
Every check that failed did so only because the pending list still held
its row of run final-1, which now has nothing under it, and those rows
were removed. The results are listed below by check.

=============  ========  ==================================================================
Check          Result    Figures and items
=============  ========  ==================================================================
lock, design   pass      locked limits equal; design.json and sources portable
bench          pass      12 runs on the RTL, 16 items
coverage       pass      99.1% of lines, 98.8% of branches
mutants        pass      28 of 30 and 18 of 20
size           pass      65,075 logic cells against at most 96,000
gatesim        pass      every run on the synthesized and the final netlist, four starts
equiv          pass      14,270 registers and 72 outputs of the final netlist proved equal
                         to the synthesized one
rtl            pass      14,045 of 14,253 registers proved equal to the RTL, the other 208
                         in 64 random runs of 20,000 cycles
structure      pass      no latch, loop, constant output or unread input unlisted
crossings      pass      118 crossing bits, each under a listed scheme
placement      pass      every instance legal, 62.7% of the core
macros         pass      eight SRAMs inside the die, on the grid, reaching the grid
grid           pass      every supply pin on its net, both nets in one piece
routing        pass      no router marker, no open or short, 6.48 m of signal wire
antenna        pass      no violation
power          pass      64.31 mW on the workload run, typical corner
ir             pass      VDD 0.077% (0.92 mV), VSS 0.073% (0.87 mV) from the TopMetal2
                         feed points
corners        pass      slow with 1.12 times nominal capacitance, fast with 0.88
parasitics     pass      every loaded net annotated
slack          open      setup −0.130 ns (8 endpoints, slow, func); hold −0.209 ns slow,
                         −0.172 ns typical, −0.145 ns fast, in both modes
clocks         open      clock-pin slew 297 ps against 150 ps on 7 pins (typical)
electrical     open      49 pins over slew and 111 over capacitance at the slow corner,
                         all at SRAM pins
sdc            pass      every port budget and clock as the configuration states
exceptions     pass      every exception has a reason and matches paths
constrained    pass      check_setup clean, crossings bounded
lvs            pass      241,298 instances, 93,955 nets and 539 ports compared, no open,
                         short or port fault
drc            pass      590 rules of the kit's main deck, no marker
record         pass      figures written to runs/signoff.csv
=============  ========  ==================================================================

The drc check ran the kit's main rules only. Its extra rule sets are left
out by ``decks.extra_rules = false``, as a release run leaves them out for
a block of over 10,000 cells, and density was not checked. Cutting the
rows at the SRAMs (commit 9f31cb5) removed every DRC marker and every LVS
short of run final-1.

The worst setup path runs from ``g_row[0].u_group.start_phase`` to
``u_echo.read_base[227]``. The worst hold paths run from ``scan_in[0]`` and
``smp_data`` into the write registers of echo SRAM 3, whose clock arrives
0.35 ns after the clock's mean, from which the port budgets count, and from
those registers into the SRAMs' ``A_DIN`` pins. The clock-pin slew misses
come from flip-flops that an upper level of the echo tree drives directly,
such as ``u_echo.g_bank[2].g_field[0].capture_enable``, 1,144 µm from its
level-4 buffer, which the reach split of the tree stage skipped because it
looked only at leaf nets. The capacitance misses are at the outputs of the
south outer row (``A_DOUT[19]`` of echo SRAM 3 at 361 fF against 64 fF),
whose capture registers lie above the inner row, in the middle band.

3 Own checks
============

The own checks on the same database are listed below.

================================  ======================================================
Check                             Result
================================  ======================================================
``make check-floorplan``          pass, and its bad-input twin fails as it must
``make check-shift``              pass
``make scan-shift``               pass: ten chains over 1,638 cycles, clk chains of 1,573
                                  and 1,574 flip-flops, hclk chain of 104; the cut-chain
                                  twin fails
``make reset-check``              pass: six control and two data outputs known and idle
                                  after both resets; the open-reset twin fails
``make clock-report`` (SPEF)      fail: clk 1.646 to 2.590 ns, mean 2.204 ns, skew
                                  0.944 ns; hclk 0.435 to 0.449 ns; SRAM clock pins 0.353
                                  to 0.441 ns ahead of the flip-flops' mean, seven of them
                                  outside the 0.5 ± 0.1 ns that the tree stage aims for
``make power-idle`` (SPEF)        pass: idle 13.52 mW is 6.29% of full load 214.89 mW
                                  (typical corner)
``make views`` and ``views-bad``  all nine views written; the missing-SPEF twin fails
``power-sources-bad``             fails on a database without TopMetal1 straps, as it must
================================  ======================================================

4 Next
======

The eco stage's full reroute of the repaired block is what should close
slack and the SRAM pins' slew and capacitance. The clock-pin slew needs the
reach split on every clock net, and the capacitance of the south outer row
needs its capture registers against the SRAM pins; both change the tree or
placement and need a new run from there.
