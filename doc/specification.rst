.. ------------------------------------------------------------------
.. specification.rst    receive beamformer block specification
.. ------------------------------------------------------------------

==================================
Receive Beamformer Specification
==================================

1 Design
========

The beamformer is the receive beamformer of the weld-scanner acquisition
chip. It takes one 384-bit sample word every six core cycles from a 4-by-8
receive matrix (32 elements, 12 bits each, 22.2 MS/s per element), keeps a
256-sample history of every element in seven SRAMs, and forms six receive
beams for each firing (three in skew, two in refraction, as in *Multibeam
Simultaneous Synthesis for Frame Rate*, section 2.2). Every beam sample is
the sum over the 32 elements of a linearly interpolated and weighted sample
taken at that beam's delay for that element. One beam sample leaves the block
in every core cycle while the beams' gates are open.

The element delay of a beam is split in three parts. A reference per element
selects which samples the element's window holds, a tap of the window gives
the per-beam offset, and the eighth-sample fraction drives the linear
interpolation. The block is hardened flat as one level named ``beamformer``
on IHP SG13G2 at 133 MHz (7.52 ns at the slow corner). Its signed-off
netlist contains 64,729 logic cells, 14,269 of them flip-flops (run
final-18), and eight RM_IHPSG13_1P_256x64_c2_bm_bist macros. This measured size replaces the
estimate of 32,000 cells made before the first synthesis (section 13).

The window depth E is the block's sizing parameter (``WINDOW_DEPTH``, even,
6 to 12), and the block is built with E = 6. Figures below that depend on E
are given as formulas or for E = 6.

1.1 Units
---------

The units and their storage are listed below. Flip-flop counts are for E = 8
and are derived in section 13.

=====================  =========  =================================================  ============
Unit                   Instances  Function                                           Flip-flops
=====================  =========  =================================================  ============
frame_sequencer        1          slot and frame count, firing state, gates,         260
                                  root clock enables
echo_buffer            1          input register, 7 echo SRAMs, addresses,           850
                                  DOUT capture
window_slice           32         E-entry window, position, steering decision,       120
                                  two read multiplexers
row_engine             4          six beam-row term sets, segment increments,        1,000
                                  delay evaluation of eight columns
interpolation_lane     32         tap delay line, interpolation, weight              110
row_adder              4          8-input row sum                                    110
final_adder            1          4-row sum                                          55
beam_stream            1          gate, valid, last, index, output register          40
segment_table          1          table SRAM wrapper, loads, AHB arbitration         110
ahb_slave              1          AHB-Lite slave and the bus side of the crossing    110
register_file          1          registers, sticky status, core side of the         110
                                  crossing
=====================  =========  =================================================  ============

The SRAMs (``sram_256x64``), clock gates (``clock_gate``, an
``sg13g2_slgcp_1``) and synchronizers (``synchronizer``) stand behind
wrappers. A row group (``row_group``) holds one row engine, the eight window
slices and lanes of its matrix row and its row adder, because every slice
talks only to its own lane and row engine.

2 Frames and slots
==================

The core works in frames of six cycles, which is one sample period (45.12 ns).
The cycle in which a frame's sample strobe is expected is called s(k) for
frame k, and the frame's slot 0 is the cycle after it. Slot s (0 to 5) of
every frame serves beam s in the datapath, so the six beams share one
datapath in turn.

While no firing is active, the frame sequencer restarts slot 0 in the cycle
after every ``smp_strobe``. During a firing the frames are exactly six cycles
long and do not follow the strobe. A strobe is then expected in slot 5 of
every frame. Strobes before frame −12 set nothing. A strobe in any other
cycle, or a missing strobe in slot 5, sets the sticky STROBE_ERROR bit and
leaves the frame timing unchanged.

The input register takes ``smp_data`` in every cycle in which ``smp_strobe``
is high, so a frame always writes the word of the latest strobe before its
slot 0.

3 Echo buffer
=============

3.1 Storage
-----------

Echo SRAM m (0 to 6) holds elements 5m to 5m + 4, one element in each 12-bit
field of a word. Element e is in SRAM e div 5, field e mod 5, bits
12(e mod 5) + 11 down to 12(e mod 5). SRAM 6 holds elements 30 and 31, and its
fields 2 to 4 are written with zero. The sample of firing frame n (section 6)
is written at a pointer that advances by one in every frame, so the history
holds 256 samples of each element. The sample of element e in frame n is called x_e(n), and its age in
frame k is k − n.

3.2 Access schedule
-------------------

Each echo SRAM makes one access per cycle. The table gives the cycles of
frame k relative to its slot 0.

=======  =====================================================================
Cycle    Access
=======  =====================================================================
0        write of the frame's word at address k mod 256
1 to 5   read of field f = 0 to 4 (cycle f + 1) at the element's candidate
         address
2 to 6   capture of field f at the end of cycle f + 2
=======  =====================================================================

The candidate of element e in frame k is x_e(k − V_e(k − 1)), the sample that
the window takes if it advances in frame k (section 4). The read in frame k
uses the address of x_e(k − V_e(k − 2)), and the field is captured only if
the window advanced in frame k − 1. If the window held, the capture register
keeps the candidate of frame k − 1, which is the same sample. An element's
read therefore never waits for the steering decision of the frame before.

A_BM is all ones, A_DLY is tied high and every BIST input is tied inactive.
The capture register is placed at the macro pins, with no logic between DOUT
and its flip-flops, because the SRAM's clock-to-DOUT is 5.2 to 5.5 ns at the
slow corner.

4 Window file and steering
==========================

4.1 Window contents
-------------------

The window of element e holds E consecutive samples in flip-flops. Its
position V_e(k) is the age of its newest entry, so entry i holds
x_e(k − V_e(k) − i) during the reads of frame k. In each frame the window
either advances or holds:

- advance: V_e(k) = V_e(k − 1), the candidate enters entry 0 and every entry
  moves one place older,
- hold: V_e(k) = V_e(k − 1) + 1, and the entries keep their samples.

All 32 windows change at the end of cycle 7 of the frame, one cycle after the
last capture, and the six beam reads of the frame follow in cycles 8 to 13.
Each slice has its own clock gate, which opens for that cycle when the window
advances.

4.2 Steering rule
-----------------

The steering rule places each window around the beams of its element, using
that frame's own delays. In frame k ≥ 0 the beams that steer are those whose
gate has not closed (k < close(b), section 6). Let lo and hi be the smallest
and largest integer delay D_int (section 5) of the steering beams for element
e in frame k. The window holds in frame k if, and only if, all of these are
true:

- at least one beam steers,
- V_e(k − 1) < 255,
- lo + hi ≥ 2 V_e(k − 1) + E.

The rule places the midpoint of the beams at the window's centre tap
c = (E − 2)/2 within half a sample whenever the window can reach it. A beam
whose gate has closed no longer moves the window, and a beam whose gate has
not opened yet does, so the window is in place when its gate opens.

During the start phase (frames −12 to −1) every window advances and
V_e = 0, which fills every window with E samples of the firing.

4.3 Reads and overflow
----------------------

Beam b reads element e in frame k at the tap t = D_int − V_e(k). The tap is
clamped to 0 to E − 2, and the lane takes x0 = entry t and x1 = entry t + 1.
A beam whose delays are centred on a window therefore reaches ±c samples
(±3 for E = 8) around its centre.

The sticky overflow bit of beam b is set when, in a frame inside the beam's
open gate, the tap of any element is clamped or any delay is out of range
(section 5). Outside the open gate, clamps are not reported. The window starts
at age 0 with the firing and moves by at most one sample per frame, so it never
reads a sample that has not been written. Its position is capped at 255, so it
never reads past the 256-sample history.

4.4 Delay motion
----------------

A window holds at most once per frame, so it follows delays that rise by up to
one sample per frame. It can never move to a younger sample, so delays may fall
only within the slack that centring leaves. The host derives the terms so that
the beams of each element stay within ±c of a centre that rises by at most one
sample per frame. A window reaches age A no earlier than frame A − c − 1, so a
gate should open no earlier.

5 Row engines
=============

5.1 Delay formula
-----------------

Row engine r (0 to 3) serves the eight elements e = 8r + j (j = 0 to 7) of
matrix row r. For each beam-row (r, b) it keeps three terms, in units of
2^-12 eighth samples, which wrap in their own width.

=========  ======  =======  ====================================
Term       Bits    Format   Range
=========  ======  =======  ====================================
base       24      s11.12   ±2048 eighths (±256 samples)
slope      20      s7.12    ±128 eighths per column
curv       16      s3.12    ±8 eighths per column squared
=========  ======  =======  ====================================

The delay of element (r, j) for beam b in frame k is computed exactly as

    D_raw = floor((base + slope × j + curv × j²) / 4096)

in eighth samples. D = min(max(D_raw, 0), 2047), D_int = D div 8 and
f = D mod 8. A D_raw outside 0 to 2047 is out of range.

5.2 Term advance
----------------

The terms in force for frame 0 are the start record of the beam-row. After
each frame k ≥ 0 every term is advanced by the increment of the segment in
force at frame k:

    T(k + 1) = T(k) + inc(k)

for base, slope and curv alike. The increments are signed: dbase s4.12
(17 bits), dslope s2.12 (15 bits) and dcurv s0.12 (13 bits). The terms do not
change during the start phase.

5.3 Segments
------------

Each beam-row has four segments n = 0 to 3 with a length L(n) in periods of
four frames (12 bits, 0 stands for 4,096). Segment n is in force from frame
B(n) up to frame B(n + 1) − 1, where

- B(0) = 0,
- B(1) = 4 L(0) + r,
- B(n + 1) = B(n) + 4 L(n) for n ≥ 1.

Segment 3 stays in force once it has begun, and its length is not used. A
beam-row of matrix row r can therefore only change segment in a frame k with
k mod 4 = r, which staggers the table reads so that no cycle needs two (one
beam-row switches in each slot of such a frame at most).

5.4 Schedule
------------

The delays of frame k are evaluated one beam per cycle, beam b in cycle b − 1
of frame k, so the steering decision of frame k has all six beams by cycle 5.
Each lane keeps the tap and fraction of the six beams in a delay line until
the beam reads in cycles 8 to 13. The decision of frame k is registered at
the end of cycle 6, in time for the window change at the end of cycle 7 and
for the candidate address of frame k + 2.

6 Firings
=========

6.1 Start
---------

A ``fire_strobe`` is accepted when no firing is active and the bank that
``fire_bank`` selects is marked valid in BANK_VALID. The firing then begins
with the frame of the first ``smp_strobe`` that comes four or more cycles
after the accepted ``fire_strobe``, which leaves time to open the clock
gates. Its frames are numbered from −12. The start phase is frames −12 to −1. In it the selected
bank's start records, segment 0 increments, gates and weight codes are loaded
one table word per cycle, and every window fills at position 0. The datapath
clock gates open before the first frame of the firing, so every load lands on
a clock edge that the gates pass.

Frame 0 is the first frame after the start phase, and gates count frames from
it. The echo buffer records from frame −12, which is sample 0 of the firing's
history.

6.2 Gates
---------

Beam b has one gate of 16-bit frame numbers open(b) and close(b). The gate is
open in frames k with open(b) ≤ k < close(b), and empty when close(b) ≤ open(b).
In every frame in which the gate is open, the sample of beam b leaves on the
beam stream, and the sample of frame close(b) − 1 carries ``beam_last``.

6.3 End
-------

Let K be the largest close(b) over the beams with a non-empty gate, or 0 if
every gate is empty. The firing stays active until the end of frame K + 4, so
the last sample has left and ``beam_valid`` is low before the clock gates
close. A ``fire_strobe`` is accepted from the cycle after slot 5 of frame
K + 4. The firing is active from the cycle after its accepted ``fire_strobe``,
and FIRING and ACTIVE_BANK show it at most three ``clk`` cycles after the
accepted ``fire_strobe``.

A ``fire_strobe`` while a firing is active, during the start phase, the open
gates or the drain, is ignored and sets FIRE_REJECTED. The running firing, its
``beam_last`` and its bank protection are not affected. The same holds for a
strobe that selects a bank whose BANK_VALID bit is clear.

7 Datapath
==========

7.1 Interpolation and weight
----------------------------

Lane e forms the interpolated sample with round half up,

    y = x0 + floor(((x1 − x0) × f + 4) / 8),

which always lies between x0 and x1, so it fits 12 bits. The weight code w of
the element (3 bits) scales it exactly, in quarter LSB:

    z = y × min(w, 4)

so the weight is 0, 1/4, 1/2, 3/4 or 1 and z has 14 bits.

7.2 Sums
--------

The row sum of matrix row r is the sum of z over its eight elements (17 bits),
and the beam sample is the sum of the four row sums (19 bits), which is exact.
It leaves sign-extended to 32 bits on ``beam_data``, in units of a quarter
sample LSB.

7.3 Latency
-----------

The sample of beam b for frame k leaves in cycle s(k) + 20 + b, where s(k) is
the cycle in which the frame's strobe is expected. The latency is constant,
because frames during a firing are exactly six cycles long. The pipeline
stages are listed below.

=======  ==============================================================
Cycle    Stage (relative to slot 0 of frame k, beam b)
=======  ==============================================================
8 + b    window read, x0 and x1 registered
9 + b    difference x1 − x0
10 + b   interpolated sample, 8 x0 + 4 + (x1 − x0) f shifted by 3
11 + b   weighted sample
12 + b   row sum, first level (four pairs)
13 + b   row sum, second level
14 + b   row sum
15 + b   4-row sum, first level
16 + b   beam sum
17 + b   gate, last and index
18 + b   output register, visible in cycle 19 + b
=======  ==============================================================

8 Clocks, resets and modes
==========================

The clocks and modes are set as follows.

=======  ==========  ===================================  ==================================
Mode     ``clk``     ``hclk``                             Case analysis
=======  ==========  ===================================  ==================================
func     7.52 ns     20.0 ns, asynchronous to ``clk``     ``test_mode`` = 0, ``scan_en`` = 0
shift    40 ns       40 ns                                ``test_mode`` = 1, ``scan_en`` = 1
=======  ==========  ===================================  ==================================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. The
crossings between ``clk`` and ``hclk`` carry ``set_max_delay
-ignore_clock_latency`` bounds of one ``clk`` period with ``set_false_path
-hold``, so they stay bounded.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in the ``clk`` domain, which ``test_mode`` bypasses. ``hresetn``
is released synchronously to ``hclk`` by the AHB fabric, so the AHB slave
takes it directly and its release is timed as recovery and removal. No
flip-flop is reset from the other domain. The behaviour of each reset alone is
given in the interface description, section 5.

Every register access and table access crosses from ``hclk`` to ``clk``
through one four-phase request and acknowledge pair. The address, data and
control of a request are held in ``hclk`` flip-flops that ``hresetn`` does not
clear and that change only when no request is pending, so the core samples
them stable. The core copies them when it takes a request. A request that
falls before the core answers, because ``hresetn`` cleared it, is still
completed whole but gets no acknowledge. After ``hresetn`` the bus side waits
two ``hclk`` cycles before it loads the holding flip-flops, so its
synchronized acknowledge shows the true level of an abandoned request. The core returns read data in ``clk`` flip-flops that hold until
the request falls.

The core reset is also signalled by a flag that ``rst_n`` sets asynchronously
in the ``clk`` domain and that is cleared only after the bus side has
acknowledged it, so a reset of any length is seen by the bus side. The bus
side mirrors the synchronized flag in an acknowledge, and the core clears the
flag once it is out of reset, sees the acknowledge and sees no request. While
the flag is set the core takes no request, and the bus side drops any pending
request and answers every access with ERROR.

9 Clock gating and power
========================

Root clock gates for the echo buffer, the row engines, the lanes and adders,
and the output stage sit near the root of the ``clk`` tree. They are open
while a firing is active or about to start, and closed otherwise. Their
enables come from registers on the ungated branch placed beside the gates. The
frame sequencer, register file and synchronizers stay on the ungated branch.
Each window slice has a leaf gate that opens for the window change cycle when
its window advances, each echo capture field has one that opens for its
capture, and the input register has one that ``smp_strobe`` opens, so the
strobe drives one gate pin instead of 384 enable multiplexers. Every gate is an ``sg13g2_slgcp_1`` with ``scan_en`` on
SCE, so every register shifts in scan mode.

Idle standard-cell power (clocks running, no firing, after the drain) must be
at most 15% of the full-load power of the sustained workload.

Both figures come from the ``workload`` run of the testbench, which prints the
bounds of two windows. The full-load window is the stretch in which all six
gates are open and a sample word arrives every six cycles, the same stretch
over which the testbench counts beam samples per cycle. The idle window
follows the drain. The windows of that run are listed below.

=========  ============================================  ======  ========================
Window     Bounds printed by the testbench               Cycles  Time (ns)
=========  ============================================  ======  ========================
full load  ``workload_start_ns`` to ``workload_end_ns``  3,600   48,511.52 to 75,583.52
idle       ``idle_start_ns`` to ``idle_end_ns``          1,800   75,959.52 to 89,495.52
=========  ============================================  ======  ========================

Sign-off's power and static IR-drop checks take their activity from the
full-load window, so the grid is judged at full load. The own power test
(``make power-idle``) uses the same netlist, parasitics, typical corner
(``typ_1p20V_25C``) and full-load window, and takes its idle figure from the
idle window. It compares standard-cell power, clock tree included and macros
left out.

The two full-load figures differ in how activity is found. Sign-off counts
the toggles of every pin in a zero-delay simulation of the final netlist. The
own test traces ports and registers in a simulation of the RTL and lets
OpenSTA propagate activity through the combinational logic, which gives a
higher figure. On the databases of run final-9 the full-load standard-cell
power was 159.5 mW at sign-off (198.8 mW with the macros) and 217.0 mW in the
own test, most of the difference being combinational (31.4 against 71.1 mW).
The own test gave 14.1 mW idle, 6.5% of its full load.

10 Floorplan
============

The die is a rectangle 1.5 times as wide as it is high, and its core holds the
starting netlist and the macros at 54% utilization. Utilization is standard
cell plus macro area over core area, counted on the netlist that enters
placement with every flip-flop as its scan flip-flop. The outline is derived
from the measured netlist in section 13.3 and is fixed at RTL freeze.

The macros stand in two banks along the north and south edges. Each bank has
an outer row at the core edge and an inner row, and each row holds two macros
toward its west and east ends. The outer rows stand against the core's side
edges, which leaves a central gap of about 870 µm, and the inner rows stand
60 µm back from them, which leaves 749 µm. The macro pins are on one long
edge (Metal2), and no signal crosses a macro, so every north macro is placed
R0 and every south macro MX. The inner rows then face the middle band, and
each outer row faces a channel of about 70 µm that carries only that row's
nets. A channel opens into the central gap at its inner end and into a 60 µm
side passage beside the inner row at its outer end, so a wire to a pin takes
the nearer end.

=========  ===========  =======================================
Bank       Row          Macros (west, east)
=========  ===========  =======================================
north      outer        table SRAM, echo SRAM 0
north      inner        echo SRAM 1, echo SRAM 2
south      inner        echo SRAM 5, echo SRAM 6
south      outer        echo SRAM 3, echo SRAM 4
=========  ===========  =======================================

Each channel holds the capture registers and tie cells of its two macros
against their pins, and for the echo SRAMs also the write data, address and
enable registers, which are moved there after global placement. The table
SRAM's address and enable registers stay in the middle band, because they
are formed from the sequencer's state within one cycle. The rest of each
channel and the side passages are kept free by soft blockages. Run groute-5
compares this floorplan with the one without side passages. The middle band holds, from west to east, the sample input
register, the four row groups as a 2 × 2 array around the final adder, and the
output register at the east edge. The AHB slave and register file sit in the
north bank's central gap, next to the table SRAM and the north pins.

Signals use Metal1 to Metal5. The power grid has Metal1 rails, Metal5 straps
and TopMetal1 straps, and TopMetal1 carries the block's supply pins. Metal5
straps cross every macro to meet its Metal4 VDD!, VDDARRAY! and VSS! pins, and
VDDARRAY! joins VDD. TopMetal2 is left to the chip. The block is flat, so no
drop is shared between levels inside it, and each rail must stay under 3%
static IR drop.

11 Clock tree
=============

The ``clk`` tree is rooted at the centre of the middle band and fed from the
``clk`` pin on the south edge. The library's fanout limit of 8 binds the tree.
Insertion delay at the slow corner must stay under 2.7 ns, to balance with the
deserializer and detector. The eight SRAM clock pins are tapped ahead of the
flip-flops, because the macros' input hold is longer than a flip-flop's
clock-to-Q, and section 11.1 derives how far ahead. The block is flat, so it
has no hierarchy to time flat and no flat timing across levels is needed.

The tree is built as follows. Two 16x repeaters carry the clock from the pin
to the root, where the four root gates, their enable registers, the input
register's gate and the buffer of the ungated branch stand together. Each
root gate drives one 16x buffer, and the tree builder builds every branch
below from 8x buffers, with leaf clusters of at most 8 sinks. Flip-flops
that lie more than 300 µm from the tree buffer that drives them, or behind an
SRAM from it so that their wire must go round the macro, get a buffer of
their own, to keep their clock-pin slew within 150 ps. A tree buffer with a
load behind an SRAM gets the 16x cell, because its wire runs round the
macro and slows the edge at its nearer flip-flops too. So does an 8x tree
buffer with more than 0.2 pF of estimated load, because the tree builder's
upper levels can spread one buffer's loads over two millimetres, and its
slow edge then delays the whole branch. Clock nets are
routed on Metal4 and Metal5 only. The SRAM clock pins are kept out of the
tree builder, which would balance them with the flip-flops. After the tree,
each domain (the echo gate, or the ungated branch for the table SRAM) gets a
16x inverter for each bank, north and south, as the hub of that bank's SRAM
clocks, so that no hub drives more than four chains. Each SRAM's chain
starts with a 16x inverter beside its hub, the longest chains nearest, so
that the hub drives short wires only, and continues with two more, one
halfway along the path up the central gap and along the row, and one beside
the clock pin. For the outer rows, whose pins face a 70 µm channel, the row
part of the path runs 6 µm inside the channel from the inner row's back
edge, away from the registers and wires at the pins, and its last inverter
drives the 64 µm across the channel to the pin. For the inner rows, whose
pins face the middle band, it runs 20 µm out from the pin edge, clear of the
pin access and of the registers that stand at the pins. Four inverters keep the clock's
polarity, and an inverter is about twice as fast as a buffer of the same
drive, which is what gives the chains their lead (section 11.1). No chain
head is padded, since the lead lies at the bottom of the window. Before
that, every branch whose flip-flops arrive on average
more than 0.1 ns before those of the lane branch, the largest, gets 16x
buffers at its head until it is within reach or its latest flip-flop nears
the insertion limit. Port budgets count from the flip-flops' mean latency, so
registers on port paths must be clocked within 300 ps of it, and any still
early get buffers in front of their clock pins.

``make clock-report`` measures the routed database at the slow and fast
corners. It gives latency and skew for each clock, for each top-level branch
(the ungated branch and the four root gates) and for the flip-flops of each
clock gate, and it holds all eight SRAMs, the seven echo SRAMs and the table
SRAM, to the lead windows of section 11.1.

11.1 SRAM clock lead
--------------------

The lead of an SRAM is the flip-flops' mean clock latency minus the latency
of its ``A_CLK`` pin, both taken as the mean of early and late arrival. The
lead serves four kinds of path: register to macro input (hold and setup) and
``A_DOUT`` to the capture register (setup and hold). The window is derived
for registers clocked at the flip-flops' mean and placed at the macro pins,
with no delay cell between them, so that hold at the macro inputs needs no
repair.

The figures below are read from the kit's Liberty views of the SRAM and the
standard cells at the design's slews: ``A_CLK`` 40 ps at the slow corner and
20 ps at the fast corner, data pins 75 ps and 30 ps, ``A_DOUT`` loads of 5 to
12 fF. Times are in ns, and each is the larger of rise and fall where a bound
needs the larger.

=====================================  ==============  ==============
Figure                                 Slow            Fast
=====================================  ==============  ==============
``A_DIN``, ``A_BM`` hold               1.00            0.39
``A_ADDR`` hold                        0.81            0.33
``A_MEN``, ``A_WEN``, ``A_REN`` hold   0.38            0.18
``A_MEN``, ``A_WEN`` setup             0.48            0.22
``A_ADDR`` setup                       −0.56           −0.17
``A_DIN``, ``A_BM`` setup              −0.78           −0.25
``A_CLK`` to ``A_DOUT``                5.07 to 5.20    1.86 to 1.90
``sg13g2_sdfrbpq_1`` CLK to Q          0.31 to 0.36    0.13 to 0.15
``sg13g2_sdfrbpq`` D setup             0.35            0.13
``sg13g2_sdfrbpq`` D hold              −0.23           −0.10
=====================================  ==============  ==============

The period T is 7.52 ns, the setup uncertainty 0.2256 ns and the hold
uncertainty 0.05 ns. Early cell and net delays are derated by 0.95 and late
ones by 1.05. On the clock paths this costs O = 0.1 M − CRPR in all, where M
is the flip-flops' mean latency and CRPR the credit for the path that the
register and the SRAM share. Run final-9 gives O = 0.228 − 0.108 = 0.12 ns at
the slow corner and 0.095 − 0.051 = 0.044 ns at the fast corner. Each path
then bounds the lead L as the table gives.

=========================  ================================================  ========  ========
Path                       Bound                                             Slow      Fast
=========================  ================================================  ========  ========
``A_DIN`` hold             L ≥ (hold + 0.05 − 0.95 CLK-to-Q + O) / 1.05      ≥ 0.84    ≥ 0.35
``A_ADDR`` hold            as above                                          ≥ 0.66    ≥ 0.29
Enable hold                as above                                          ≥ 0.25    ≥ 0.15
``A_DOUT`` setup           L ≥ (1.05 DOUT + setup + 0.2256 + O − T) / 1.05   ≥ −1.30   ≥ −4.88
Enable setup               L ≤ (T − 0.2256 − setup − 1.05 CLK-to-Q − O)      ≤ 6.65    ≤ 7.24
                           / 0.95
``A_DOUT`` hold            L ≤ (0.95 DOUT − hold − 0.05 − O) / 0.95          ≤ 5.13    ≤ 1.86
=========================  ================================================  ========  ========

``A_DIN`` hold sets the lower bound at both corners and ``A_DOUT`` hold at
the capture registers sets the upper one. Input setup leaves more room, less
the delay of any gate in front of the pin. The windows are as follows.

======  ============  ============  ==============
Corner  Window        Centre        Tolerance
======  ============  ============  ==============
slow    0.84 to 5.13  2.985         ±2.145
fast    0.35 to 1.86  1.105         ±0.755
======  ============  ============  ==============

A register that is clocked earlier than the mean needs that much more lead,
and one clocked later needs less. A lead below the window is still legal
timing when hold repair puts delay cells before the macro pins, and sign-off
checks that. The fast window binds the tree, because the SRAM chains speed
up less than the loaded leaf tree at the fast corner. Chains of 16x buffers
gave the echo SRAMs 0.746 to 0.830 ns at the slow corner and 0.259 to
0.308 ns at the fast corner (run final-12), with 315 delay cells before the
macro inputs. Chains of 16x inverters gave 0.988 to 1.086 ns and 0.333 to
0.406 ns (run final-13), with 209 delay cells. Laid 20 µm out from the pin
edge, they gave 0.962 to 1.061 ns and 0.319 to 0.382 ns (run final-14).
With the outer rows' chains across the channel and one hub per bank, they
give 1.061 to 1.102 ns and 0.382 to 0.406 ns (run final-18, release 2.0),
inside both windows, and the table SRAM 1.371 ns and 0.502 ns.

12 Scan
=======

Scan uses ten chains of ``sg13g2_sdfrbpq_1``. The ``hclk`` domain forms one
chain and the ``clk`` domain nine chains of balanced length, so no chain
crosses a domain and no lockup latch is needed. Chains are stitched by
placement and never end on a synchronizer's first stage. The scan ports are
declared in the RTL, with ``scan_out`` tied low until insertion. In shift
mode the scan ports have 10 ns budgets in and out, a quarter of the 40 ns
shift period.

13 Sizes and budgets
====================

13.1 Flip-flops
---------------

The estimate below, for E = 8, was made from the units before the RTL was
written.

==========================================  ============
Group                                       Flip-flops
==========================================  ============
input register and firing inputs            386
echo capture, addresses and pointer         460
windows (32 × E × 12)                       3,072
window positions and steering               800
row engine terms, increments, segments      2,860
row engine evaluation stages                620
tap delay lines and tap registers           1,790
lane stages                                 2,590
adders and output                           590
table, sequencer, AHB slave, registers      580
total                                       13,750
==========================================  ============

Each step of two window entries moves 768 flip-flops and about 1,500
multiplexer cells.

13.2 Measured size
------------------

The logic-cell count is the one the sign-off size check uses, which leaves out
buffers and ties. The counts of the synthesized netlists are listed below
(runs/runs.rst).

===========  ===  ============  ============
Run          E    Logic cells   Flip-flops
===========  ===  ============  ============
synth-e8     8    67,650        14,767
trial-1      6    64,054        13,807
trial-9      6    64,479        14,267
final-18     6    64,729        14,269
===========  ===  ============  ============

The first synthesis came to about twice the estimate, mostly because the row
engines' eight-column delay evaluation, the lanes and the window slices need
about 3,300, 590 and 500 logic cells each, and because the delay-mapped netlist
has about 1.2 times the cells of an area-mapped one. No accepted window depth
comes near 32,000, so E was set to 6, the nearest, and the planned size in
section 1 follows the measurement. Pipelining for 7.52 ns, register copies
for the far echo banks and the masked table writes then moved the count by a
few hundred cells.

13.3 Outline
------------

The RTL is frozen at commit ba895fa, the last change to ``rtl/``, after the
coverage and mutant runs of the bench at commit f4ae9f8. Later RTL changes
need a reason from a report, a review or a failing test. One change followed
the netlist-against-RTL check of run final-1, which found 622 registers
without a partner. Synthesis had merged the sequencer's own ``active`` and
``slot`` registers into one bank copy each, because they share its next
state, and had removed bit 6 of row 2's fetch word, which is always 1. The
sequencer now keeps both registers, and the row engine registers only the
offset of the fetch word inside its row's block. On the routed block of run
final-2 the check passes. A second change followed a failing bench case:
the sequencer held table accesses from an accepted ``fire_strobe`` on, and
now holds them during the start phase only (commit 38dea3e, run final-18). The outline was
derived from the netlist of run trial-5, which holds 1.39 mm² of standard
cells with every flip-flop counted as ``sg13g2_sdfrbpq_1``, and the macros add
8 × 784.48 µm × 118.78 µm = 0.745 mm². At 54% the core needs
(1.39 + 0.745) / 0.54 = 3.954 mm², so with a width of 1.5 times the height it
is about 1,624 µm high and 2,436 µm wide. On the row and site grid the core is
2,437.9 µm × 1,625.4 µm, inside a die of 2,472.1 µm × 1,648.1 µm. The frozen
netlist (run trial-9) holds 1.381 mm² and fills 53.7% of this core entering
placement, as ``tests/check_floorplan.py`` measures in CI. A core derived from
it would be 0.5% smaller in area, so the outline stands as the fixed outline
of the block. The two
macro rows of a bank with their 70 µm channel take 307.6 µm, which leaves a
middle band of 1,010.3 µm, and two macros in a row leave a central gap of
869 µm.

13.4 Timing budgets
-------------------

At the slow corner the core clock leaves 7.52 − 0.23 = 7.29 ns before derates.
The sample bus leaves 4.52 ns and the firing strobe 3.72 ns inside the block,
so both go straight into registers at the west edge. The beam stream leaves
4.12 ns, so it leaves from registers at the east edge. The AHB ports leave
11 ns of their 20 ns. An SRAM read leaves about 1.5 ns after clock-to-DOUT and
derate, or about 2 ns with the early macro clock, so DOUT goes straight into
flip-flops. Placed timing at the slow corner, with scan, clock gates, 5% OCV
and uncertainty, must come within 5% of the period (−0.376 ns) at the trial
netlist.

14 Implementation flow
======================

The flow runs under make in the stages below, each from the database of the
one before, and each runs again only when the content of its inputs changes.

============  =========================  ==========================================
Stage         Script                     Database
============  =========================  ==========================================
synthesis     ``flow/synth.tcl``         ``synth.v``
floorplan     ``flow/floorplan.py``      ``floorplan.odb``, with the power grid
placement     ``flow/global_place.tcl``  ``global_place.odb``, then ``place.odb``
scan          ``flow/scan_stitch.py``    ``scan.odb``
clock tree    ``flow/cts.tcl``           ``cts.odb``
route         ``flow/route.tcl``         ``route_global.odb``, then ``route.odb``
eco           ``flow/eco.tcl``           ``eco.odb``
finish        ``flow/finish.tcl``        ``final.odb`` with DEF, netlist and SPEF
============  =========================  ==========================================

Every stage, the views, the sign-off run and the release check (``make
release``) use 8 threads, which is make's default (``THREADS`` in ``flow/settings.mk``). The detailed router divides
its work by thread, so its result, and every stage after it, can differ
between thread counts, and a run repeats another exactly only at the same
count. Eight threads leave the rest of a 15-core machine to
a second run or to the testbench beside it.

15 Metal density
================

The kit asks for 35% to 60% of Metal1 to Metal5 over the die and at least
25% of Metal2 to Metal5 in any window of 800 µm. The routed release
(2.0) carries the finish stage's fill only, and is short of both (runs
density-1 and density-2, on release 1.0). The density release (2.1)
raises it as a metal-only change on the routed release's database, made
by the ``density`` stage (``flow/density_plan.py`` on the release GDS,
``flow/density_eco.py`` on the release database). No cell, pin, net or
clock-tree wire changes.

The signal wiring between the SRAM banks covers 10% to 16% of each layer
in short segments spread over every track, so the gaps between wires are
mostly too narrow for a filler. The change therefore draws supply metal
on the free routing tracks and fills what is left, as listed below.

==================  ==========================================================
Item                Rule
==================  ==========================================================
Supply wires        0.2 µm wide on the routing tracks of Metal2 to Metal5
                    (Metal2 and Metal4 upright at 0.48 µm, Metal3 and Metal5
                    across at 0.42 µm), at least 1.0 µm long
Clearance           0.76 µm (one free track) from all other metal, 1.0 µm
                    beyond the SRAM boxes, and inside the core
Kept-clear nets     no supply wire or fill within 2.0 µm of a wire or via
                    of a net that breaks a slew or capacitance limit at
                    the slow corner once its wire capacitance is raised
                    by half, on the same layer, 1.0 µm one layer above
                    or below, 0.5 µm two layers away
Nets                one net for each pair of tracks, VDD and VSS in turn, or
                    the other net where only that one can be tied
Joins               on Metal2 and Metal4, the space between the two wires
                    of a pair is drawn too, ending at a pad of the via
                    above or 0.21 µm short of it
Ties                a via down to a Metal1 rail (Metal2) or to a supply wire
                    of the net one layer below, else up to one on the layer
                    above, one tie every 10 µm; a wire with no tie is left
                    out
Cuts                ``Via1_XY``, ``Via2_YX``, ``Via3_XY``, ``Via4_YX``,
                    0.30 µm from any other cut of their layer
Fill                1 µm to 5 µm shapes on Metal1 to Metal5, 0.42 µm apart
                    and from other metal, in place of the finish stage's
                    fill; none over the SRAMs below Metal5
TopMetal1           unchanged, with its straps, vias and fill
==================  ==========================================================

The fill follows the kit's extra rule deck, which checks a filler width of
at least 1.0 µm and 0.42 µm of space (MnFil.a1, MnFil.b, MFil.c), as the
kit's own filler draws it. The supply wires keep one free track from
signal wires because a supply wire on the next track added 47% to the
nets' capacitance and 1.15 ns to the worst setup path (run density-3).
Even one track away, the added metal can take a driver that repair left
close to its limit over it, and a metal-only change cannot resize the
driver. The routed release is therefore timed with every wire and
coupling capacitance raised by half, and the nets that then break a slew
or capacitance limit keep the added metal away. The space shrinks with
the layers between, because 2.0 µm on every layer took Metal5 from 35.5%
to 35.0% of the die, and metal two layers away adds little. The
kept-clear nets then grew by 3.4% at most, against 11.6% without, and one
Metal5 window over the middle band fell from 25.1% to 24.6% (run
final-19).
A joined pair is over 0.39 µm wide and needs 0.24 µm to the next wire
(Mn.e). The 0.28 µm gap between tracks of Metal2 and Metal4 allows it,
and the 0.22 µm gap of Metal3 and Metal5 does not, so pairs on those two
layers stay apart. The pads of ``Via2_YX`` and ``Via4_YX`` stand 0.005 µm
out from a Metal2 or Metal4 wire, and a join that ends closer than
0.21 µm to such a pad leaves a notch under the minimum space (Mn.b). The
supply wires join the grid, so the extractor sees them at a known
potential. It ignores fill.
