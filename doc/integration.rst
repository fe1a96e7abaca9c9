.. ------------------------------------------------------------------
.. integration.rst    chip integration notes of the beamformer
.. ------------------------------------------------------------------

==================================
Receive Beamformer Integration
==================================

1 Design
========

The beamformer is a flat hard block of the weld-scanner acquisition chip on
IHP SG13G2. Its die is 2,472.1 µm × 1,648.1 µm with the origin at its
south-west corner, and it holds eight RM_IHPSG13_1P_256x64_c2_bm_bist macros.
The core runs at 133 MHz on ``clk`` and the AHB-Lite slave at 50 MHz on
``hclk``. Signals use Metal1 to Metal5, the supply pins lie on TopMetal1, and
TopMetal2 is left to the chip. Function, ports and registers are given in the
specification and the interface description. The hand-off is release 2.1,
release 2.0's layout with supply metal and fill added on Metal1 to Metal5
for the kit's density rules (specification, section 15). Unless stated
otherwise, the figures below are release 2.1's, from run final-19, the
clean rebuild at commit ``2ac7c12``. The pin positions and the chip straps
are set by the flow's settings and have not changed since run final-9.

2 Views
=======

``make views`` builds the hand-off views from release 2.1's database into
``build/beamformer/density/views/`` and loads each one as its user will
(``make views FINAL=build/beamformer`` builds release 2.0's into
``build/beamformer/views/``). The build
stops on any error or warning of a reader and on any object that a view names
and the netlist or database lacks. The views and their loading checks are
listed below.

=====================================  ======================================  =====================================
File                                   Contents                                Loaded by
=====================================  ======================================  =====================================
``beamformer.gds``                     layout with the kit's cell and SRAM     KLayout, against the abstract's
                                       layouts, nothing on TopMetal2           outline (``flow/gds_view.py``)
``beamformer.lef``                     abstract, whole-block obstructions      OpenROAD, against the database's
                                       on Metal1 to TopMetal1                  ports, edges and outline
                                                                               (``tests/check_abstract.tcl``)
``beamformer.v``                       netlist with the stitched scan          OpenSTA with each mode's SDC and
                                       chains, without filler cells            each corner's SPEF
                                                                               (``tests/check_sdc_view.tcl``)
``beamformer_pg.v``                    every cell with its supply pins, for    OpenROAD against the kit's LEF
                                       LVS at the chip                         (``tests/check_netlist_view.tcl``)
``beamformer_CORNER.lib``              timing model at each corner             OpenSTA against the database's
                                                                               ports (``tests/check_liberty.tcl``)
``beamformer_CORNER.spef``             parasitics of the routed block          OpenSTA, as for ``beamformer.v``
``beamformer_func.sdc``,               constraints of each mode, with port     OpenSTA, as for ``beamformer.v``
``beamformer_shift.sdc``               budgets resolved to a register
``beamformer_scan.txt``                scan chains and shift settings          traced in the database and matched
                                                                               with the stitch report
                                                                               (``flow/scan_view.py``)
=====================================  ======================================  =====================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. Each timing model is written in a session of its own with
the kit's cell and SRAM views of its corner. The kit has no SRAM view at
−40 C, so the fast model uses the SRAM's −55 C view. The typical SPEF holds
the extracted capacitance, and the slow and fast copies scale it by 1.12 and
0.88 (the ``*C_UNIT`` line), as the block is signed off. The bit-exact model
(``model/beamformer_model.py``) and its vectors (``tests/cases/``) complete
the hand-off.

The timing models are written in functional mode with the clock tree built.
Their arcs include the block's insertion delay, and ``clk`` carries its
minimum and maximum clock tree path, so the top must time them with
propagated clocks. With ideal clocks OpenSTA subtracts that path again. Scan
ports have no arcs in the models, because the functional mode holds
``scan_en`` and ``test_mode`` low. Supply pins ``VDD`` and ``VSS`` appear in
the models as inputs without arcs.

The SDC views give every port budget against one register's clock pin, chosen
at the slow corner as the register nearest the mean arrival, so they need the
hand-off netlist. The SPEF views come from the flow's extraction, while
sign-off extracts the block again and records its own slack in the run
records. The slack of the hand-off views, as ``make views`` reports it, is
listed below.

=====  =================  ===========  ==========
Mode   Corner             Setup (ns)   Hold (ns)
=====  =================  ===========  ==========
func   slow_1p08V_125C    +0.275       +0.165
func   typ_1p20V_25C      +1.876       +0.107
func   fast_1p32V_m40C    +2.689       +0.033
shift  slow_1p08V_125C    +23.834      +0.165
shift  typ_1p20V_25C      +25.750      +0.107
shift  fast_1p32V_m40C    +26.815      +0.033
=====  =================  ===========  ==========

3 Pins
======

Every signal pin is 0.2 µm wide and reaches 2.0 µm into the block from its
edge. The pins are listed below in the order in which they stand along each
edge, with the span of their centres.

=====  ======  ============================================  ========================
Edge   Layer   Ports, in order                               Centres (µm)
=====  ======  ============================================  ========================
west   Metal3  ``smp_data[0]`` to ``smp_data[383]``          y = 1,309.1 to 344.0,
                                                             pitch 2.52
west   Metal3  ``smp_strobe``, ``fire_strobe``,              y = 341.5, 338.9, 336.4
               ``fire_bank``
east   Metal3  ``beam_valid``, ``beam_last``                 y = 1,299.1, 1,272.6
east   Metal3  ``beam_id[0]`` to ``beam_id[2]``              y = 1,246.1 to 1,193.2
east   Metal3  ``beam_data[0]`` to ``beam_data[31]``         y = 1,166.8 to 346.5,
                                                             pitch 26.46
north  Metal4  ``ahb_hsel``, ``ahb_haddr[0]`` to             x = 813.1 to 928.3
               ``ahb_haddr[11]``
north  Metal4  ``ahb_htrans[0:1]``, ``ahb_hwrite``,          x = 937.9 to 995.5
               ``ahb_hsize[0:2]``, ``ahb_hready``
north  Metal4  ``hclk``, ``hresetn``                         x = 1,005.1, 1,014.7
north  Metal4  ``ahb_hwdata[0]`` to ``ahb_hwdata[31]``,      x = 1,024.3 to 1,629.1
               ``ahb_hrdata[0]`` to ``ahb_hrdata[31]``
north  Metal4  ``ahb_hreadyout``, ``ahb_hresp``, ``irq``     x = 1,638.7, 1,648.3,
                                                             1,657.9
south  Metal4  ``scan_in[0]`` to ``scan_in[9]``              x = 838.1 to 1,149.1
south  Metal4  ``test_mode``, ``rst_n``, ``clk``,            x = 1,183.7, 1,218.2,
               ``scan_en``                                   1,252.8, 1,287.4
south  Metal4  ``scan_out[0]`` to ``scan_out[9]``            x = 1,321.9 to 1,633.0
=====  ======  ============================================  ========================

West and east pins run north to south, and north and south pins run west to
east. North-edge pins stand at a pitch of 9.6 µm. The pin positions are set in
``flow/settings.tcl`` by group and placed by ``flow/floorplan.py``, and the
abstract carries them exactly as the database does.

4 Power
=======

4.1 Block grid
--------------

The block has one supply pair, ``VDD`` and ``VSS``, and the SRAMs' array
supply (``VDDARRAY!``) is joined to ``VDD`` inside. The grid is built by
``flow/power.tcl`` with the layers below.

============  =============  ===========  ====================================
Layer         Direction      Width (µm)   Placement
============  =============  ===========  ====================================
Metal1        horizontal     0.44         rails along every cell row
Metal5        horizontal     2.0          straps every 20 µm over each macro,
                                          crossing its Metal4 supply pins
TopMetal1     vertical       2.2          straps over the full die height,
                                          each net every 75.6 µm
============  =============  ===========  ====================================

Every TopMetal1 strap is a pin shape of its net, running from the south edge
to the north edge. The abstract shows ``VDD`` on 32 straps centred at
x = 68.2 + 75.6 k µm and ``VSS`` on 33 straps centred at x = 30.4 + 75.6 k µm.

4.2 Chip straps
---------------

The chip must run horizontal TopMetal2 straps 2.2 µm wide across the block,
with ``VDD`` centred at y = 13.6 + 75.6 k µm and ``VSS`` at y = 51.4 + 75.6 k µm
above the block's south edge, and place a TopVia2 array at every crossing
with a TopMetal1 pin of the same net. This is the stock top grid of the kit's
OpenROAD platform, and its pitch equals that of the block's TopMetal1 straps.
It gives 22 straps of each net, with 704 crossings on ``VDD`` and 726 on
``VSS``. The block's IR-drop analysis feeds each net at exactly these
crossings, which ``flow/power_sources.py`` finds in the database and writes
to ``signoff/beamformer.sources.toml``. Another offset moves every feed point
along its strap by less than one pitch, and ``make power-sources`` then
writes the file again for a new analysis.

4.3 IR-drop budget
------------------

Each rail may drop 3% of the supply in total, from the chip's supply to the
cells. The block's own static drop, from the feed points down to its cells,
is listed below together with the part left for the chip's grid down to the
feed points.

=====  ======================  =================
Rail   Block drop, sign-off    Left for the chip
=====  ======================  =================
VDD    0.11% (1.36 mV)         2.89%
VSS    0.12% (1.39 mV)         2.88%
=====  ======================  =================

The sign-off analysis of run final-19 takes the power of the full-load
window of the workload run (200.19 mW at the typical corner), so the chip
can budget its grid against these figures.

5 Clocks
========

The clock ports and what the chip provides are listed below.

===========  =====  ==========================================================
Port         Edge   Provided by the chip
===========  =====  ==========================================================
``clk``      south  core clock of 7.52 ns (133 MHz)
``hclk``     north  AHB clock of 20 ns (50 MHz), asynchronous to ``clk``
===========  =====  ==========================================================

The ``clk`` tree is rooted at the centre of the block and fed from the south
pin. Its insertion delay target and the early tap of the SRAM clock pins are
set in the specification, section 11, so that the block balances with the
deserializer and detector. The insertion delay from each clock pin to the
flip-flops is listed below. It is the mean of early and late arrival with the
corner's Liberty views and SPEF, measured by ``flow/clock_report.tcl`` on the
release 2.1 database of run final-19 (for the typical corner, with the
typical views and SPEF read in place of the slow ones, outside ``make``).

=================  =====  ==========  ===========  ==========  ===============
Corner             Clock  Min (ns)    Mean (ns)    Max (ns)    SRAM pins (ns)
=================  =====  ==========  ===========  ==========  ===============
slow_1p08V_125C    clk    1.810       2.353        2.643       0.965 to 1.281
typ_1p20V_25C      clk    1.146       1.487        1.717       0.663 to 0.859
fast_1p32V_m40C    clk    0.765       0.990        1.193       0.485 to 0.608
slow_1p08V_125C    hclk   0.539       0.546        0.558
typ_1p20V_25C      hclk   0.333       0.338        0.345
fast_1p32V_m40C    hclk   0.215       0.221        0.226
=================  =====  ==========  ===========  ==========  ===============

Port budgets count from the mean, so the chip balances the deserializer and
the detector to the mean at each corner. The block is timed with 3% of each
period as setup uncertainty and 50 ps as hold uncertainty, and the jitter of
the chip's clocks must stay within them. The two clocks need no phase
relation, because every crossing between them is synchronized inside the
block.

6 Resets
========

Both resets are active low. ``rst_n`` is asserted asynchronously and
released inside through a two-stage synchronizer, so it may change at any
time. ``hresetn`` is taken directly by the AHB slave and must be released on
a rising ``hclk`` edge within the AHB input budget, as an AHB fabric releases
it. No flip-flop is reset from the other domain, so either reset may be
asserted alone and the two need no order.

At power-up the chip holds both resets low until ``clk`` and ``hclk`` run, with
``test_mode`` and ``scan_en`` low. After both are released, the first AHB
access must start 12 ``hclk`` cycles or more after ``rst_n`` rises, because
an access that reaches the core while it is still in reset completes with
ERROR. The host then writes the table banks and sets BANK_VALID before the
first ``fire_strobe``. The effect of each reset alone is listed below, as the
interface description specifies it in section 6.

===========  =================================================================
Reset        Effect
===========  =================================================================
``rst_n``    stops the frame sequencer, ends any firing, drops
             ``beam_valid`` and clears STATUS, CONFLICT_COUNT, IRQ_ENABLE
             and BANK_VALID, which leaves both table banks to be written
             again. AHB accesses waiting for the core or arriving during the
             reset complete with ERROR.
``hresetn``  returns the slave to idle (``ahb_hreadyout`` high,
             ``ahb_hresp`` low, ``ahb_hrdata`` zero, ``irq`` low) and abandons
             the transfer in progress. The core configuration, the tables
             and any firing are untouched, and the slave takes a transfer in
             the first ``hclk`` cycle after the release.
===========  =================================================================

7 Port budgets
==============

Each budget is the delay outside the block, from the clock edge to an input
pin or from an output pin to the capturing edge. It counts from the mean
insertion delay of section 5, and every minimum delay is 0 ns, so every input
must stay stable up to the clock edge and every output may change right
after it. Inputs are timed with an ``sg13g2_buf_4`` driver and outputs with a
20 fF load, in every mode. The budgets by mode are listed below.

=================================================  =====  =====  =======  =======
Ports                                              Mode   Clock  Input    Output
=================================================  =====  =====  =======  =======
``smp_data``, ``smp_strobe``                       func   clk    3.0 ns
``fire_strobe``, ``fire_bank``                     func   clk    3.8 ns
``beam_data``, ``beam_id``, ``beam_valid``,        func   clk             3.4 ns
``beam_last``
AHB-Lite inputs, ``hresetn``                       func   hclk   9.0 ns
AHB-Lite outputs, ``irq``                          func   hclk            9.0 ns
``scan_in[0:8]``, ``scan_out[0:8]``                func   clk    1.88 ns  1.88 ns
``scan_in[9]``, ``scan_out[9]``                    func   hclk   5.0 ns   5.0 ns
every port but the clocks and ``test_mode``        shift  both   10 ns    10 ns
=================================================  =====  =====  =======  =======

In functional mode ``rst_n`` is bounded to one ``clk`` period to the reset
synchronizer instead of a budget. In shift mode the functional ports keep a
quarter of the 40 ns shift period so that no endpoint is left unconstrained,
and ``rst_n`` and ``hresetn`` are timed against their own clocks.

8 Test mode and scan
====================

The block is timed in the two modes below, selected by ``test_mode`` and
``scan_en``.

=======  =============  ===========  ===============  ==================
Mode     ``test_mode``  ``scan_en``  Clocks           Port budgets
=======  =============  ===========  ===============  ==================
func     0              0            as in section 5  as in section 7
shift    1              1            both 40 ns       as in section 7
=======  =============  ===========  ===============  ==================

``test_mode`` hands ``rst_n`` straight to the core flip-flops, bypassing the
synchronizer, and ``scan_en`` opens every clock gate and selects the scan
input (SCD) of every ``sg13g2_sdfrbpq`` flip-flop. During a shift both resets
are held high, because a low reset clears the chains. Chains 0 to 8 run on
``clk`` and chain 9 on ``hclk``, each from ``scan_in[k]`` to ``scan_out[k]``
on the rising edge, and no chain crosses a domain. Chains 0 to 7 hold 1,574
flip-flops, chain 8 holds 1,573 and chain 9 holds 104. Capture with
``test_mode`` high and ``scan_en`` low is not a timed mode of the block. The
SRAMs are in no chain, and their BIST inputs are tied inactive, so the chip
cannot test the macros through the block's ports.

``beamformer_scan.txt`` is traced from the scan ports through the final
database and must agree with the chains that the scan stage stitched. It
opens with a ``shift`` group that gives the level of ``test_mode``,
``scan_en``, ``rst_n`` and ``hresetn`` and the period of each clock. A
``chain`` group follows for each chain, with its ``scan_in`` and ``scan_out``
ports, its clock and edge, its ``length``, and its flip-flops numbered from
the one next to ``scan_in``. The instance names are those of
``beamformer.v`` without Verilog escapes. After as many shift cycles as a
chain is long, the bit shifted in first stands in the flip-flop next to
``scan_out``. ``make scan-shift`` shifts a pattern through every chain of
``beamformer.v`` in simulation.

9 Left to the chip
==================

The following items are not covered by the block's sign-off and are left to
the chip:

- Fill on TopMetal2 around the chip's straps. The block draws nothing on
  TopMetal2, fill included.
- Metal density where the block falls short of it. Release 2.1 carries
  supply metal on free tracks of Metal2 to Metal5 and fill by the kit's
  filler rules on Metal1 to Metal5 (section 15 of the specification). On
  run final-19's GDS the kit's density deck finds Metal1 to Metal5 at
  37.6%, 31.4%, 27.8%, 39.8% and 35.2%, so Metal2 and Metal3 are below
  the global minimum of 35%, and fifteen windows of 800 µm below the
  local minimum of 25%, all over the middle band: six of Metal2 from
  20.9%, eight of Metal3 from 21.8% and one of Metal5 at 24.6%. No
  maximum is exceeded. The kit allows no waiver and the chip's fill
  cannot reach inside the block, so the chip must take these windows into
  its own density check, or the block must be routed again with room for
  metal over the middle band.
- The kit's extra DRC rule sets, which the block's sign-off leaves out.
  They were run once on release 1.1 (run extra-1) and found no marker,
  and not on release 2.1.
- The inside of the SRAM macros, which DRC and LVS treat as the kit's black
  boxes.
