.. ------------------------------------------------------------------
.. runs.rst    table of the flow runs of the beamformer
.. ------------------------------------------------------------------

==========
Flow Runs
==========

Every run below was made with ``make`` on 8 threads at the slow corner
(1.08 V, 125 C) with ideal clocks, scan flip-flops swapped in, clock gates,
5% derates and the specification's uncertainty. WNS and TNS are placed setup
figures, and hold is the placed hold with ideal clocks, except in the cts
runs, where both follow the clock tree and its repair, and in run final-1,
where they are sign-off's worst figures over every corner after extraction.
Overflow is the global route total and DRC the detailed router's count.
Area is the logic-cell count of the synthesized netlist and the core
utilization after placement. A record of each run that decided something is
in the file of its name.

==========  ========  ===========  ========  =========  ========  ========  ===  ==========================
Run         Commit    Stage        WNS (ns)  TNS (ns)   Hold      Overflow  DRC  Area
==========  ========  ===========  ========  =========  ========  ========  ===  ==========================
synth-e8    14c25a0   synthesis    .         .          .         .         .    67,650 cells, E = 8
trial-1     cc107e5   groute       −1.284    −56.398    −0.68     161       .    64,054 cells, 76.4%
trial-2     3ec4d34   placement    −3.325    −137.707   −0.68     .         .    67,251 cells, 77%
trial-3     a796c52   placement    −0.985    −41.447    −0.68     .         .    67,251 cells, 77%
trial-4     9a86c7a   groute       0.000     0.000      −0.68     24        .    65,739 cells, 77.6%
trial-5     17de0e3   groute       −0.626    −1.175     −0.68     69        .    65,739 cells, 60.0%
trial-6     b20ae31   groute       −0.265    −2.082     −0.71     0         .    64,807 cells, 59.7%
trial-7     d876f85   groute       −0.600    −16.260    −0.71     0         .    64,750 cells, 59.7%
trial-8     ba895fa   groute       −0.539    −7.480     −0.71     0         .    64,479 cells, 59.7%
trial-9     28e8105   groute       −0.010    −0.010     −0.71     0         .    64,479 cells, 60%
cts-1       trial-9   clock tree   0.000     0.000      −0.187    .         .    937 hold buffers
cts-2       f832ef6   clock tree   0.000     0.000      0.000     .         .    1,102 hold buffers
cts-3       30fc79b   clock tree   0.000     0.000      0.000     .         .    563 hold buffers
final-1     30fc79b   routed       −0.014    −0.014     −0.212    0         0    62% placed, 6.42 m wire
trial-10    9f31cb5   placement    0.000     0.000      .         .         .    64,479 cells, 59.7%
route-2     87214e9   groute       −0.178    −0.483     −0.119    0         0    6.41 m wire, not saved
eco-3       final-1   eco trial    −0.031    .          −0.256    .         .    939,231 in first pass
eco-5       fb37ae7   eco trial    −0.031    .          −0.256    0         .    full reroute, ended early
route-3     3daf0bb   groute       −0.463    −0.993     −0.167    0         .    65,075 cells, ended early
eco-6       adccfaf   eco trial    −0.031    .          −0.256    .         .    256,130 at 30% of pass
route-4     adccfaf   routed       −0.463    −0.993     −0.167    0         0    6.48 m wire, 650,776 vias
final-2     route-4   routed       −0.130    −0.346     −0.209    0         0    62.7% placed, no eco
eco-7       e5937ab   eco, routed  −7.289    .          −0.036    0         0    369 repair_design buffers
route-5     cb628c5   routed       −0.412    −0.856     −0.159    0         0    6.49 m wire
final-3     route-5   routed       −0.408    .          −0.106    0         0    clocks met, no eco
route-6     928fbae   routed       −0.412    −0.856     −0.159    0         0    route-5 again, 14 threads
eco-8       0df02d6   eco, routed  −0.677    .          −0.222    0         8    sign-off extraction
eco-9       b6eeb0b   eco, routed  −0.031    .          +0.029    0         6    55 driver buffers
final-4     eco-9     routed       +0.090    .          +0.055    0         0    slack met, 63.4% placed
route-7     23941de   routed       −0.305    −0.550     −0.148    0         0    SRAM taps 0.08 ns earlier
eco-10      08d05f5   eco, routed  −0.414    .          +0.014    0         0    on route-7
final-5     eco-10    routed       −0.118    .          +0.046    0         0    hold met, setup open
eco-11      39f9734   eco, routed  −0.300    .          −0.015    0         0    123 SRAM input buffers
eco-12      39f9734   eco, routed  −0.148    .          +0.032    0         6    on route-6, 17 pins over
eco-13      24d1da3   eco, routed  −0.153    .          +0.036    0         6    margin 1.15, 1 pin over
final-6     eco-13    routed       +0.098    .          +0.062    0         0    1 pin over, insertion 2.724
eco-14      7ef3764   eco, routed  +0.096    .          +0.024    0         0    global route check
final-7     eco-14    routed       +0.186    .          +0.067    0         0    4 pins within 2% over
eco-15      b6bfa36   eco, routed  +0.156    .          +0.041    0         8    9 pins over, not signed off
touch-1     eco-14    eco trial    .         .          .         .         .    819,083 at 90% of pass
eco-16      e2d0693   eco, routed  +0.018    .          +0.025    0         0    1 pin over
final-8     eco-16    routed       +0.090    .          +0.051    0         0    1 pin over, insertion 2.554
eco-17      6920fa5   eco, routed  +0.137    .          +0.030    0         6    margin 1.3, no pin over
final-9     eco-17    routed       +0.204    .          +0.065    0         0    SIGNOFF PASS, insertion 2.604
groute-1    bc0c1ca   groute       −0.408    −0.826     −0.143    0         .    route-6's tree, 394 SRAM delay cells
groute-2    bc0c1ca   groute       −0.604    −1.074     −0.318    0         .    side passages beside inner rows
groute-3    3656061   groute       −0.282    −0.642     −0.250    0         .    SRAM address registers at pins
groute-4    a0bcd49   groute       −0.546    −1.202     −0.251    0         .    SRAM write registers at pins
groute-5    662aabc   groute       −0.267    −0.427     −0.243    0         .    adopted, 182 SRAM delay cells
final-10    87b0416   routed       +0.229    .          +0.046    0         0    clean rebuild, 2 SRAM pins, 16 clock pins
final-11    68b76bc   routed       .         .          .         0         0    eco on final-10, 16 clock pins
final-12    766af22   routed       +0.324    .          +0.043    0         0    clean rebuild, SIGNOFF PASS
final-13    b408481   routed       +0.395    .          +0.055    0         0    clean rebuild, 2 clock pins, SRAM 5 lead
release-1   final-13  release      +0.395    .          +0.055    0         0    release bars, 2 clock pins
final-14    160a7ca   routed       +0.378    .          +0.068    0         0    clean rebuild, SIGNOFF PASS, SRAM 0, 3 lead
release-2   final-14  release      +0.378    .          +0.068    0         0    release bars, SIGNOFF PASS
lead-4      db4ce7b   routed       .         .          .         0         0    SRAM chains across the channel
final-15    db4ce7b   routed       +0.373    .          +0.043    0         0    clean rebuild, signed off, release 1.0
release-3   final-15  release      +0.373    .          +0.043    0         0    release bars, SIGNOFF PASS
final-16    8ea0e55   routed       +0.373    .          +0.043    0         0    clean rebuild, new machine, PASS
release-4   final-16  release      +0.373    .          +0.043    0         0    make release, 8 threads, PASS
density-1   final-16  density      .         .          .         .         .    kit's density deck, 67 windows low
density-2   final-16  density      .         .          .         .         .    free area and fill reach, low windows
density-3   07414a7   density      −1.148    .          −0.009    .         .    supply wires on every free track
density-3b  .         density      −1.231    .          −0.017    .         .    paired tracks, 1 um fill, no window low
density-3c  ec8dacd   density      +0.250    .          +0.056    .         .    one free track, 6 windows low, 21.5%
density-4   96adccb   density      .         .          .         .         0    joins on Metal2 and Metal4 only, 10 low
final-17    aaab870   density      +0.250    .          +0.056    0         0    1.0 PASS, 1.1 OPEN (density)
final-18    5803a54   density      +0.493    .          +0.060    0         0    2.0 PASS, 2.1 FAIL (one pin, density)
final-19    2ac7c12   density      +0.493    .          +0.060    0         0    2.0 PASS, 2.1 OPEN (density)
extra-1     96adccb   density      .         .          .         .         0    kit's extra DRC rules on release 1.1
==========  ========  ===========  ========  =========  ========  ========  ===  ==========================

Runs trial-1 to trial-4 used the plan's trial outline (core 2,143.2 µm ×
1,428.8 µm), and the later runs the outline derived from the measured
netlist (core 2,437.9 µm × 1,625.4 µm). Run trial-4 is described in the
record of trial-3, and trial-8 in the record of trial-7. The early bring-up
runs of the flow on RTL that was still being written are not listed.

Run trial-10 places the frozen netlist on the floorplan whose rows are cut at
the SRAMs, the fix for the rail contacts that LVS found in run final-1
(``make place``, 8 threads). It has not been routed yet.

Run route-2 routes trial-10 through the clock tree with the reach split to
no router or antenna violation, but its database was not saved
(``runs/route-2.rst``). Trials eco-2 and eco-3 repaired the route database
of run final-1, whose detailed route then met hundreds of thousands of
violations (``runs/eco-3.rst``). Trial eco-5 routes the whole repaired
block again, as the eco stage now does, and its first detailed pass went as
the route stage's. The figures of the ECO trials are those before repair,
on extracted wires. Run route-3 is the first full pass of the RTL with the
registers that the netlist-against-RTL check asked for (commit 9ad1c2d),
with the repair at both corners before detailed routing. Its figures are
those of the first global route at the slow and fast corners, before that
repair. After it, the second global route read setup −0.403 ns and hold
−0.150 ns, and the first detailed route converged to no violation. Run
route-3 and trial eco-5 were ended by the end of the working session, in
the antenna rounds and in the first detailed pass, and left no database.
Trial eco-6 locked every cell that the repair left alone and rerouted only
the touched nets; its router lost the existing wiring as eco-3's did.

Run route-4 repeats route-3 to its end (its figures are those of the
first global route), and run final-2 finishes its database without the
eco stage and signs it off (``runs/final-2.rst``). DRC, LVS and the
netlist-against-RTL check pass there. Slack, clock-pin slew and the SRAM
pins' limits stay open.

Run eco-7 runs the eco stage on run route-4's database and signs the result
off (``runs/eco-7.rst``). Its figures are sign-off's worst over every corner.
Hold came to −0.036 ns, but ``repair_design`` on extracted wires buffered the
antenna diodes' fanout with weak cells far from their loads, and setup fell
to −7.289 ns. Run route-5 starts from global placement at commit ``cb628c5``
with the clock reach split on every level and the SRAM capture registers
against their pins, to no router or antenna violation (its figures are
those of the first global route). Run final-3 finishes it without the eco
stage and signs it off (``runs/final-3.rst``): the clock check passes, hold
is −0.106 ns and setup −0.408 ns. Commit ``0427dd0`` leaves repair_design
out of the eco stage.

Run route-6 is the whole flow from an empty build folder on 14 threads, and
repeats route-5's figures exactly. The eco runs eco-8 to eco-10 extract as
sign-off does (commit ``0df02d6``), and their figures are the eco stage's
own after routing again, at the slow corner for setup and the fast corner
for hold, with DRC the router's count (``runs/eco-8.rst``). Run final-4
signs off eco-9, whose router shorts sign-off does not find
(``runs/final-4.rst``): setup and hold are met at sign-off, and electrical
stays open. Runs final-4 and final-5 give sign-off's worst figures over
every corner and mode. Run route-7 aims the SRAM clock pins 0.08 ns earlier
from the same placed database, and its eco run eco-10 and sign-off run
final-5 (``runs/final-5.rst``) came out worse in setup and insertion, so
that change was reverted (commit ``3683c97``). Run eco-11 is the eco stage
at commit ``39f9734``, with SRAM inputs buffered beside the pin, on
route-7's database (``make THREADS=8 eco``). Its own view after routing
again has 11 pins over a limit against eco-10's 26 (three table SRAM
inputs still at up to 1.07 ns), setup −0.300 ns and hold −0.015 ns at the
fast corner. It was not finished or signed off, and the stage at that
commit has not run on route-6.

Runs eco-12 to eco-16 are the eco stage on route-6's database at the
commits named, each from ``make THREADS=7 eco`` or ``make THREADS=8 eco``
in a build folder of its own. Run eco-12 is the stage at ``39f9734``; runs
eco-13 and final-6 (``runs/final-6.rst``) judge loads and slews with a
margin; runs eco-14 and final-7 (``runs/final-7.rst``) judge them again on
the stage's own global route and buffer one-size gates on setup paths.
Run eco-15 also moves late clock branches to the largest buffer and takes
Metal5's capacitance from a fit of final-6's extraction, and run eco-16
judges cell input slews with the margin as well (``runs/final-8.rst``).
Run touch-1 tried to mend eco-14's last four pins on the routed database
with an incremental route, and was stopped (``runs/final-8.rst``).
Run eco-17 raises the margin to 1.3 (commit ``6920fa5``), and run final-9
signs it off with verdict SIGNOFF PASS (``runs/final-9.rst``).

Runs groute-1 to groute-5 are the route stage's global route after its
repair, at the slow and fast corners, for the floorplan trial of
``runs/groute-5.rst``: the route-6 floorplan, side passages beside the
inner SRAM rows, and the outer SRAMs' input registers moved to their pins.
Runs groute-1 and groute-3 ran on 6 threads and the others on 8. Run
groute-5 was adopted.

Run final-10 is ``make signoff`` at commit ``87b0416`` in a fresh clone
with an empty build folder on 8 threads (``runs/final-10.rst``). Its figures
are sign-off's worst over every corner and mode. It gave SIGNOFF FAIL on two
SRAM output loads and 16 clock-pin slews, and the SRAM lead missed the own
check's window.
Run final-11 is the eco stage at commit ``68b76bc`` on run final-10's route
database, and failed sign-off on the clock pins alone. Run final-12 is
``make signoff`` at commit ``766af22`` from an empty build folder
(``runs/final-12.rst``) and gave SIGNOFF PASS, with the SRAM lead of the
own clock report still open.
Run final-13 is ``make signoff`` at commit ``b408481`` from an empty build
folder, with the SRAM clocks on inverter chains (``runs/final-13.rst``). It
failed sign-off on two clock-pin slews, and echo SRAM 5 missed the fast
lead window by 17 ps. Run release-1 is ``signoff run --release`` on run final-13's
database (``runs/release-1.rst``). Run final-14 is ``make signoff`` at
commit ``160a7ca`` from an empty build folder (``runs/final-14.rst``) and
gave SIGNOFF PASS, with echo SRAMs 0 and 3 below the fast lead window.
Run release-2 is ``signoff run --release`` on run final-14's database
(``runs/release-2.rst``) and gave SIGNOFF PASS with every release bar.
Run lead-4 routes the tree of commit ``db4ce7b``'s SRAM chains on run
final-14's scan database, on 6 threads, without the eco stage
(``runs/lead-4.rst``). Run final-15 is ``make signoff`` at commit
``db4ce7b`` from an empty build folder (``runs/final-15.rst``): SIGNOFF
PASS with every own check passing, which signs the block off as release
1.0. Run release-3 is ``signoff run --release`` on its database
(``runs/release-3.rst``) and gave SIGNOFF PASS with every release bar.
Run final-16 is ``make signoff`` at commit ``8ea0e55`` from an empty build
folder on a replaced machine (``runs/final-16.rst``). It gave SIGNOFF PASS
with every own check passing, and every figure equal to run final-15's.
Run release-4 is ``make release`` on its database at 8 threads
(``runs/release-4.rst``) and gave SIGNOFF PASS with every release bar.
Run density-1 is the kit's density deck on run final-16's GDS, outside
sign-off, with a trial of denser fill on a copy (``runs/density-1.rst``). Run
density-2 measures the free area and the reach of fill in the lowest
windows of that GDS (``runs/density-2.rst``). Run density-3 tries
release 1.1's supply metal and fill on that database in three attempts
(``runs/density-3.rst``), listed as density-3 to density-3c. Run density-4 runs the kit's main DRC rules on attempt 3, which
marked 59,612 places where joined supply wires stand too close, and
repairs the planner (``runs/density-4.rst``). Run final-17 is ``make
signoff`` from an empty build folder with release 1.1 (``runs/final-17.rst``).
It started at commit ``7951752``, and its checkout was moved to commit
``aaab870`` before the density stage, as the record explains. Run extra-1
is the kit's extra DRC rule sets on release 1.1's GDS, once
(``runs/extra-1.rst``).
Run final-18 is ``make signoff`` from an empty build folder with the
table-hold mend, which gives releases 2.0 and 2.1 (``runs/final-18.rst``).
It started at commit ``38dea3e``, and its checkout was moved to commit
``5803a54`` before any changed file was read. Its sign-off runs failed the
design check on a thirteenth bench run, and both configurations were run
again on its build folder at commit ``47bab99``, as the record explains.
The third sign-off of release 2.1 left no verdict, since the machine was
replaced after that session and its output was lost. Run final-19 builds both releases again from
an empty build folder, with the density change kept clear of the nets
that it could take over a slew or capacitance limit
(``runs/final-19.rst``). It started at commit ``209c48b``, and its
checkout was moved to commits ``f0abe7a``, ``ae72642``, ``ab687d9`` and
``2ac7c12`` as the record explains.
