.. ------------------------------------------------------------------
.. groute-5.rst    side passages and SRAM input registers at the pins
.. ------------------------------------------------------------------

=========================================
Run groute-5: Channels Open at Both Ends
=========================================

Cause
=====

Runs final-6 to final-9 traced the eco stage's last electrical misses to
the outer SRAM rows. Echo SRAM 0, the table SRAM and echo SRAMs 3 and 4
face their pins into a 70 µm channel that was open only into the central
gap, because the inner rows stood against the core's west and east edges.
A wire to a pin at the far end of the channel ran the channel's length,
and the hold repair of the clock tree stage put delay cells, which the
resizer cannot size up, beside the registers in the middle band, so those
cells drove the long wires.

Change
======

Three changes were tried, each judged at the route stage's global route
(``flow/route.tcl``, figures after its repair, slow and fast corners),
before any detailed routing. ``flow/wire_report.tcl`` writes the wire
figures from the global route's own lengths.

* The inner rows stand 60 µm back from the core's west and east edges
  (``side_passage_um``), so each channel also opens at its outer end into a
  side passage to the middle band, kept free of cells by soft blockages
  (commit ``bc0c1ca``).
* The address and enable registers of the outer SRAMs, and the gate that
  forms ``A_MEN``, are moved after global placement into the strip against
  their pins, as the capture registers already were (commit ``3656061``),
  and then the write data registers too (commit ``a0bcd49``).
* Only the echo SRAMs' input registers move, because the table SRAM's
  address and enables come from the sequencer's state within one cycle, and
  the tree stage no longer pads the SRAM clock chains to a lead of 0.5 ns,
  so the SRAMs lead by about 0.83 ns at the slow corner (commit
  ``662aabc``, with the lead window of section 11.1 of the specification).

Runs groute-1 to groute-5 are these trials from one synthesized netlist,
on 6 threads (groute-1 and groute-3) or 8. Run groute-1 is the route stage
at commit ``bc0c1ca`` on run route-6's clock tree, the floorplan before the
change.
Runs groute-2 to groute-5 start from the new floorplan.

Results
=======

The table lists, for each run, the longest global route to an SRAM input,
the SRAM input nets routed over twice their driver's distance (at least
50 µm), the delay cells and one-size gates that drive over 300 µm of
global route, the delay cells that drive an SRAM input, and the repaired
worst slacks.

=========  ========  =======  ==========  =========  =========  =========  =========
Run        Commit    Longest  Over twice  Weak over  Delay      Setup      Hold
                     (µm)                 300 µm     cells at   (ns)       (ns)
                                          (delay)    SRAMs
=========  ========  =======  ==========  =========  =========  =========  =========
groute-1   bc0c1ca   1,483    148         108 (20)   394        −0.408     −0.143
groute-2   bc0c1ca   1,303    138         113 (6)    320        −0.604     −0.318
groute-3   3656061   1,202    136         131 (7)    326        −0.282     −0.250
groute-4   a0bcd49   1,066    132         126 (2)    358        −0.546     −0.251
groute-5   662aabc   1,051    148         126 (1)    182        −0.267     −0.243
=========  ========  =======  ==========  =========  =========  =========  =========

Run groute-5 was adopted. Its longest SRAM wire, the write data of echo
SRAM 0 in run groute-1, is now 1,051 µm on a table SRAM address bit whose
register stays in the middle band. One delay cell drives more than 300 µm
(twenty before), and 182 delay cells drive SRAM inputs against 394, since
the earlier SRAM clocks need less hold delay. The clock tree stage added
227 hold buffers against 472 to 532. Setup improved from −0.408 ns to
−0.267 ns. Two figures got worse. The weak gates over 300 µm rose from 88
to 125, all of them ``sg13g2_xor2_1``, ``sg13g2_xnor2_1`` and
``sg13g2_o21ai_1`` cells in the lanes and row engines, away from the SRAMs,
and the worst hold on the global route fell from −0.143 ns to −0.243 ns,
on a lane-to-window path of row 0 (``u_lane.x1[10]`` to
``u_slice.entry[2][11]``). The eco stage repairs both on extracted wires.

The SRAM input nets over twice their distance stay at about 140. Most are
scan connections, since a register's output also drives the next scan
flip-flop, or the table SRAM's write data, whose registers each drive two
pins 390 µm apart.

Run groute-4 shows why the table SRAM's registers stay put. Its worst
setup path, ``u_seq.active`` to ``u_table.memory_enable`` (−0.546 ns),
reached the register in the channel from the sequencer in the middle band.

What was not checked
====================

The trials were not routed in detail or signed off. Run groute-5's route
was continued for comparison while run final-10 (the whole flow at the
adopted commit, from an empty build folder) ran. The side passage's width
of 60 µm was not varied.
