.. ------------------------------------------------------------------
.. integration.rst    chip integration notes of the beamformer
.. ------------------------------------------------------------------

==================================
Receive Beamformer Integration
==================================

1 Design
========

The beamformer is a flat hard block of the weld-scanner acquisition chip on
IHP SG13G2. Its die is 2,472.1 µm × 1,648.1 µm, it runs its core at 133 MHz on
``clk`` and its AHB-Lite slave at 50 MHz on ``hclk``, and it holds eight
RM_IHPSG13_1P_256x64_c2_bm_bist macros. Signals use Metal1 to Metal5, the
supply pins lie on TopMetal1, and TopMetal2 is left to the chip. Function,
ports and registers are given in the specification and the interface
description.

2 Views
=======

``make views`` builds the hand-off views from the routed database into
``build/beamformer/views/``. They are listed below.

==================================  ===========================================
File                                Contents
==================================  ===========================================
``beamformer.gds``                  layout of the block with the kit's cell
                                    and SRAM layouts
``beamformer.lef``                  abstract with signal pins on Metal3 and
                                    Metal4, supply pins on TopMetal1 and
                                    obstructions from Metal1 to TopMetal1
``beamformer_slow_1p08V_125C.lib``  timing model at 1.08 V and 125 C
``beamformer_typ_1p20V_25C.lib``    timing model at 1.20 V and 25 C
``beamformer_fast_1p32V_m40C.lib``  timing model at 1.32 V and −40 C
``beamformer.v``                    netlist with the stitched scan chains
``beamformer_pg.v``                 the same netlist with supply connections
``beamformer.spef``                 parasitics of the routed block at nominal
                                    capacitance
``beamformer.sdc``                  functional-mode constraints as the block
                                    was timed
==================================  ===========================================

The timing models are written in functional mode with the clock tree built,
so their arcs include the block's insertion delay and ``clk`` carries its
minimum and maximum clock tree path. The top must time them with propagated
clocks, because with ideal clocks OpenSTA subtracts that path again. The
SPEF holds nominal capacitance and the tech LEF's via resistance. The block
is signed off with that capacitance scaled by 1.12 at the slow corner and by
0.88 at the fast corner (the ``*C_UNIT`` line of a copy), and the slow and
fast models are written from such copies, so the top should scale it the
same way. The kit has no SRAM view at −40 C, so the fast model uses the SRAM's
−55 C view. Scan ports have no arcs in these models, since the functional
mode holds ``scan_en`` and ``test_mode`` low. The bit-exact model (``model/beamformer_model.py``) and its vectors
(``tests/cases/``) come with the views.

3 Pins
======

The pins stand on the edges below, each group within the span that faces the
logic it serves.

=========  ======  ==========================================================
Edge       Layer   Ports
=========  ======  ==========================================================
west       Metal3  ``smp_data``, ``smp_strobe``, ``fire_strobe``, ``fire_bank``
east       Metal3  ``beam_valid``, ``beam_last``, ``beam_id``, ``beam_data``
north      Metal4  AHB-Lite, ``hclk``, ``hresetn``, ``irq``
south      Metal4  ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
                   ``scan_out``
=========  ======  ==========================================================

4 Power
=======

4.1 Block grid
--------------

The block has one supply pair, VDD and VSS, and its SRAM array supply
(VDDARRAY!) is joined to VDD inside. The grid is built by ``flow/power.tcl``
with the layers below.

============  =============  ===========  ====================================
Layer         Direction      Width (µm)   Placement
============  =============  ===========  ====================================
Metal1        horizontal     0.44         rails along every cell row
Metal5        horizontal     2.0          straps every 20 µm over each macro,
                                          crossing its Metal4 supply pins
TopMetal1     vertical       2.2          straps over the full die height,
                                          VSS and VDD alternating, each net
                                          every 75.6 µm
============  =============  ===========  ====================================

Over the standard cells the Metal1 rails climb to the TopMetal1 straps through
via stacks. Every TopMetal1 strap is a pin of its net, so the abstract shows
VDD and VSS as full-height pins from the south edge to the north edge.

4.2 Chip straps
---------------

The chip's TopMetal2 straps run horizontally across the block, 2.2 µm wide,
with VDD and VSS alternating so that each net repeats every 75.6 µm. This is
the stock top grid of the kit's OpenROAD platform, and its pitch equals that
of the block's TopMetal1 straps. The chip must place a TopVia2 array at every
crossing of a TopMetal2 strap with a TopMetal1 pin of the same net, because
the block's IR-drop analysis feeds each net at exactly these crossings.

The position of the grid in the chip is not known yet, so the analysis takes
the first VDD strap 13.6 µm and the first VSS strap 51.4 µm above the block's
south edge. This gives 22 straps of each net, and 704 feed points on VDD and
726 on VSS. ``flow/power_sources.py`` finds the crossings in the database and
writes them to ``signoff/beamformer.sources.toml``. Another offset moves every
feed point along its TopMetal1 strap by less than one pitch.

The block must keep its static drop under 3% of the supply on each rail,
counted from these feed points down to the cells. The drop in the chip's own
grid down to the feed points adds to it and is budgeted by the chip.

5 Clocks and resets
===================

The clock and reset ports and what the chip provides are listed below.

===========  =====  ==========================================================
Port         Edge   Provided by the chip
===========  =====  ==========================================================
``clk``      south  core clock of 7.52 ns (133 MHz)
``hclk``     north  AHB clock of 20 ns (50 MHz), asynchronous to ``clk``
``rst_n``    south  core reset, active low, asserted and released at any
                    time
``hresetn``  north  AHB reset, active low, released on a rising ``hclk`` edge
                    within the AHB input budget
===========  =====  ==========================================================

The ``clk`` tree is rooted at the centre of the block and fed from the south
pin. Its insertion delay target and the early tap of the SRAM clock pins are
set in the specification, section 11, so that the block balances with the
deserializer and detector. On the routed block of run final-9, with
extracted parasitics at the slow corner, the flip-flops' latency runs from
1.712 ns to 2.604 ns with a mean of 2.282 ns, and the SRAM clock pins lead
that mean by 0.347 ns to 0.476 ns.
The block is timed with 3% of each period as setup uncertainty and 50 ps as
hold uncertainty, and the jitter of the chip's clocks must stay within them.
``rst_n`` is released inside through a two-stage synchronizer, and
``hresetn`` is taken directly by the AHB slave. The two clocks need no phase
relation, because every crossing between them is synchronized inside the
block.

6 Port budgets
==============

Each budget is the delay outside the block, from the clock edge to an input
pin or from an output pin to the capturing edge. It counts from the block's
clock at the mean arrival of its registers, so the chip balances its own clock
to the block's insertion delay. The functional budgets are listed below.

=================================================  =====  ======  ======  =====
Ports                                              Clock  Input   Output  Edge
=================================================  =====  ======  ======  =====
``smp_data``, ``smp_strobe``                       clk    3.0 ns          west
``fire_strobe``, ``fire_bank``                     clk    3.8 ns          west
``beam_data``, ``beam_id``, ``beam_valid``,        clk            3.4 ns  east
``beam_last``
AHB-Lite inputs, ``hresetn``                       hclk   9.0 ns          north
AHB-Lite outputs, ``irq``                          hclk           9.0 ns  north
=================================================  =====  ======  ======  =====

Every input must stay stable up to the clock edge, and every output may
change right after it (minimum delays of 0 ns). Inputs are timed with an
``sg13g2_buf_4`` driver and outputs with a 20 fF load, in every mode.

7 Test modes and scan
=====================

The block is timed in the two modes below, selected by ``test_mode`` and
``scan_en``.

=======  =============  ===========  ==========  ===========================
Mode     ``test_mode``  ``scan_en``  Clocks      Port budgets
=======  =============  ===========  ==========  ===========================
func     0              0            as above    as above
shift    1              1            both 40 ns  10 ns on every port, in
                                                 and out
=======  =============  ===========  ==========  ===========================

``test_mode`` hands ``rst_n`` straight to the core flip-flops, and
``scan_en`` opens every clock gate and selects the scan input of every
flip-flop. Chains 0 to 8 run on ``clk`` and chain 9 on ``hclk``, each from
``scan_in[k]`` to ``scan_out[k]``. In run final-2 chains 0 to 8 hold 1,573
or 1,574 flip-flops and chain 9 holds 104. Capture with
``test_mode`` high and ``scan_en`` low is not a timed mode of the block. In
functional mode both inputs must be held low.
