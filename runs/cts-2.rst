.. ------------------------------------------------------------------
.. cts-2.rst    clock tree with macro branches and Metal4 estimates
.. ------------------------------------------------------------------

=========================================
Run cts-2: Clock Tree with Macro Branches
=========================================

Run cts-2 builds the ``clk`` tree on the stitched scan database of the
trial-9 placement (``make scan cts``, commit f832ef6). It took 7 minutes on
8 threads. Four causes of the cts-1 misses were found in its paths and were
fixed together.

The platform's mean clock wire (2.5 Ω/µm) was used for the estimates, while
the tree is routed on Metal4 and Metal5 (0.6 to 0.7 Ω/µm). Every long tree
segment then looked 0.2 to 0.4 ns slower than it is. The tree is now
estimated on Metal4 and routed on Metal4 and Metal5 only.

Each root gate (``sg13g2_slgcp_1``) drove the wires to its tree roots
directly. The echo gate took 1.23 ns with a 1.41 ns slew, because the tree
builder splits its loads into a register tree and a gate tree with separate
roots. A 16x buffer beside every root gate now takes those loads.

The SRAM taps hung on long unbuffered wires (0.96 ns in the tap buffer
alone), and the tree builder, when asked to build them, cloned their branch
buffer onto the trunk ahead of the echo gate, which would have clocked three
echo SRAMs without the gate. The SRAM clocks now leave the tree builder
altogether. After the tree, each SRAM gets a chain of three 16x repeaters
from its domain's root, up the central gap and along its row, ending beside
its clock pin. Each domain's chain head is then padded one buffer at a time
until its macros arrive about 0.5 ns ahead of the flip-flops' mean.

The root of each window-slice gate's small tree drove 16 leaf buffers, over
the fanout limit of 8. Clock nets over the limit are now split by position
under new buffers (64 buffers). The trunk from the pin to the root has two
repeaters instead of four.

The clock report on the database after the tree (``make clock-report-cts``,
placement parasitics) is listed below against run cts-1.

=========================  ==========  ==========
Figure                     cts-1       cts-2
=========================  ==========  ==========
clk flip-flops, min (ns)   1.531       1.449
clk flip-flops, mean (ns)  2.401       2.221
clk flip-flops, max (ns)   3.283       2.616
echo SRAMs, early (ns)     −0.01–0.34  0.44–0.46
table SRAM, early (ns)     0.57        0.45
setup WNS (ns)             0.000       0.000
hold WNS (ns)              −0.187      0.000
hold buffers               937         1,102
=========================  ==========  ==========

The echo branch needed two pad buffers and the table branch six. Hold was
repaired in functional mode and then with the scan enable set, which the
stitched chains now need. The skew of 1.17 ns comes from the gated branches,
which the tree builder does not balance against each other. Setup is met, so
it was left as it is. These figures use placement parasitics; the routed
figures are in the record of the routed run.
