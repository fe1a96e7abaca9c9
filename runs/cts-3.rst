.. ------------------------------------------------------------------
.. cts-3.rst    clock tree with balanced branches and port registers
.. ------------------------------------------------------------------

===============================================
Run cts-3: Balanced Branches and Port Registers
===============================================

Run cts-3 builds the tree of run cts-2 on the same stitched database and adds
two steps after it (``make BUILD=build/run10 cts``, 10 minutes on 8 threads).
Sign-off holds the registers that ports reach within 300 ps of the
flip-flops' mean latency, and in cts-2 the output stage was clocked at
1.45 ns, the firing inputs at 1.63 ns and the sample registers at up to
2.62 ns, against a mean of 2.22 ns. The branch means behind the root gates
explained it, as measured on the cts-2 database below.

==================  ===========  =========  =========
Branch              Flip-flops   cts-2      cts-3
==================  ===========  =========  =========
lanes and adders    8,633        2.388      2.405
row engines         3,657        1.930      2.314
echo buffer         1,134        2.099      2.237
ungated             685          1.741      2.311
output stage        54           1.787      2.368
==================  ===========  =========  =========

The mean latency of each branch in ns is listed. The tree builder does not
balance the gated branches against each other, so each branch whose mean lies
more than 0.1 ns below that of the largest branch now gets 16x buffers at its
head, one at a time, ahead of every load but the macro branch, until it is
within reach or its latest flip-flop comes within 0.2 ns of the 2.7 ns limit.
The echo branch stops at once, because the sample registers behind it are the
latest flip-flops of the block. Registers on port paths that still lie over
0.15 ns below the mean then get buffers in front of their clock pins (one was
needed). The macro branches are padded after the balance, as before.

The figures after the tree, with placement parasitics at the slow corner
(``make clock-report-cts``), are listed below.

=========================  =========  =========
Figure                     cts-2      cts-3
=========================  =========  =========
clk flip-flops, min (ns)   1.449      1.831
clk flip-flops, mean (ns)  2.221      2.351
clk flip-flops, max (ns)   2.616      2.615
skew (ns)                  1.167      0.785
SRAMs, early (ns)          0.44–0.46  0.47–0.50
port registers (ns)        1.45–2.63  2.30–2.63
setup WNS (ns)             0.000      0.000
hold WNS (ns)              0.000      0.000
hold buffers               1,102      563
=========================  =========  =========

Half the hold buffers went with the skew. The sample registers stay the
latest sinks of the tree at 2.63 ns, 0.26 ns above the mean.
