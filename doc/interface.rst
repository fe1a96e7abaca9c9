.. ------------------------------------------------------------------
.. interface.rst    ports, registers and outcomes of the beamformer
.. ------------------------------------------------------------------

================================
Receive Beamformer Interface
================================

1 Ports
=======

All functional ports are synchronous to the clock named in the table. Inputs
are sampled on the rising edge, and outputs change after it.

=====================  =====  =======  ======  ==============================================
Port                   Dir    Clock    Edge    Function
=====================  =====  =======  ======  ==============================================
``smp_data[383:0]``    in     clk      west    32 samples, element e in bits 12e + 11 to 12e
``smp_strobe``         in     clk      west    sample word valid
``fire_strobe``        in     clk      west    start of a firing
``fire_bank``          in     clk      west    table bank of the firing, taken with the strobe
``beam_data[31:0]``    out    clk      east    beam sample, 19 bits sign-extended
``beam_id[2:0]``       out    clk      east    beam index 0 to 5
``beam_valid``         out    clk      east    beam sample valid
``beam_last``          out    clk      east    last sample of the beam's gate
``ahb_hsel``           in     hclk     north   AHB-Lite slave select
``ahb_haddr[11:0]``    in     hclk     north   byte address
``ahb_htrans[1:0]``    in     hclk     north   transfer type
``ahb_hwrite``         in     hclk     north   write
``ahb_hsize[2:0]``     in     hclk     north   transfer size, only 32 bits (2) is served
``ahb_hwdata[31:0]``   in     hclk     north   write data
``ahb_hready``         in     hclk     north   previous transfer complete
``ahb_hrdata[31:0]``   out    hclk     north   read data
``ahb_hreadyout``      out    hclk     north   transfer complete
``ahb_hresp``          out    hclk     north   ERROR response
``irq``                out    hclk     north   interrupt, active high
``clk``                in              south   core clock, 133 MHz
``rst_n``              in              south   core reset, active low, asynchronous
``hclk``               in              north   AHB clock, 50 MHz
``hresetn``            in              north   AHB reset, active low, released on ``hclk``
``test_mode``          in              south   scan test mode
``scan_en``            in              south   scan shift enable
``scan_in[9:0]``       in              south   scan chain inputs
``scan_out[9:0]``      out             south   scan chain outputs
=====================  =====  =======  ======  ==============================================

Samples are two's complement. When ``beam_valid`` is low, ``beam_data``,
``beam_id`` and ``beam_last`` are zero. In functional mode ``test_mode`` and
``scan_en`` must be low.

2 Beam stream
=============

In frame k of a firing, beam b's sample is on the stream in cycle
s(k) + 20 + b when the beam's gate is open in that frame (specification,
sections 2, 6 and 7). Within a frame the beams leave in order 0 to 5, one per
cycle, and a beam whose gate is closed leaves a cycle with ``beam_valid`` low.
The value is

    beam_data = Σ over e of min(w_e, 4) × y_e

with y_e the interpolated sample of element e (specification, section 7). The
sample of frame close(b) − 1 has ``beam_last`` high. The stream has no
back-pressure.

3 AHB-Lite slave
================

The slave serves single 32-bit transfers. A transfer is taken in a cycle in
which ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Its data
phase lasts until the core side has served it, with ``ahb_hreadyout`` low, and
usually takes 6 to 12 ``hclk`` cycles. IDLE and BUSY transfers get a
zero-wait OKAY. An ERROR response takes two cycles, ``ahb_hresp`` high with
``ahb_hreadyout`` low and then high. ``ahb_hrdata`` is zero except in the
last cycle of a read with an OKAY response.

A transfer gets ERROR, and has no effect, when its size is not 32 bits, its
address is not word aligned, its address is not in the map, it is a table
write to the active bank (section 4.2), or the core is in reset.

4 Registers and table
=====================

4.1 Address map
---------------

Every register is 32 bits and lives in the ``clk`` domain. Bits not listed
read as zero and ignore writes.

=============  ============  ======  ============================================
Address        Name          Access  Contents
=============  ============  ======  ============================================
0x000          ID            RO      0x4246_01nn, nn = window depth E
0x004          STATUS        RW1C    sticky flags and status, below
0x008          IRQ_ENABLE    RW      bits 10:0, one per STATUS bit (7:6 are
                                     stored and have no effect), reset 0
0x00C          BANK_VALID    RW      bit b marks table bank b valid, reset 0
0x800-0xFFF    TABLE         RW      bank haddr[10], word haddr[9:3],
                                     half haddr[2] (0 = bits 31:0)
=============  ============  ======  ============================================

Writes to ID are ignored with an OKAY response.

The STATUS bits are listed below. Writing 1 to a sticky bit clears it.

=======  ================  ======  ==================================================
Bits     Name              Access  Set by
=======  ================  ======  ==================================================
5:0      OVERFLOW          RW1C    beam b's tap clamped or delay out of range in its
                                   open gate
8        STROBE_ERROR      RW1C    a sample strobe off slot 5, or none in slot 5,
                                   in a frame of a firing
9        FIRE_REJECTED     RW1C    a ``fire_strobe`` during a firing or for an
                                   invalid bank
10       BANK_CONFLICT     RW1C    a table write to the active bank; writing 1 also
                                   clears CONFLICT_COUNT
16       FIRING            RO      a firing is active (start, gates or drain)
17       ACTIVE_BANK       RO      bank of the current or last firing, 0 after reset
31:24    CONFLICT_COUNT    RO      rejected table writes, saturating at 255
=======  ================  ======  ==================================================

STROBE_ERROR is set at most three ``clk`` cycles after the strobe or the empty
slot 5 that causes it, FIRE_REJECTED at most three ``clk`` cycles after its
``fire_strobe``, BANK_CONFLICT before the ERROR response of its write, and
OVERFLOW of beam b in frame k by cycle s(k) + 20 + b.

``irq`` is high while any STATUS bit 10:0 is set together with its
IRQ_ENABLE bit. It follows the registers within four ``hclk`` cycles and is
low while ``hresetn`` is low.

4.2 Table
---------

The table SRAM holds two banks of 128 words of 64 bits. The AHB sees each word
as two 32-bit halves. Beam-row q = 6r + b belongs to matrix row r and beam b.
Reserved bits are stored and read back, and the row engines ignore them.

============  ===========================================================
Word          Contents
============  ===========================================================
q (0-23)      start record of beam-row q: base bits 23:0, slope bits
              43:24, curv bits 59:44
24 + 4q + n   segment n of beam-row q: dbase bits 16:0, dslope bits 31:17,
              dcurv bits 44:32, length bits 56:45
120 + b       gate of beam b: open bits 15:0, close bits 31:16
126, 127      weight codes: element e in word 126 + e div 16, bits
              3(e mod 16) + 2 to 3(e mod 16)
============  ===========================================================

A firing loads its bank during its start phase, and every table access
waits while a start phase lasts. Outside it, a table write to the bank of an
active firing is rejected with ERROR, leaves the table unchanged, sets
BANK_CONFLICT and counts in CONFLICT_COUNT. Any other table access takes a
table cycle that the row engines do not need. A table read returns the stored
half word.

5 Outcomes where requests meet
==============================

The core serves one AHB request at a time. The order between an AHB request
and a port event is decided by the ``clk`` cycle in which the core acts on the
request, which software cannot choose, so the outcomes below hold for either
order.

=================================================  =========================================================
Case                                               Outcome
=================================================  =========================================================
table write against a table read of the firing     the row engines' read goes first, and the write takes
                                                   the next free table cycle
table write against a ``fire_strobe`` for the      the write is performed whole or rejected whole. If the
same bank                                          firing was accepted first, the write gets ERROR and
                                                   BANK_CONFLICT, otherwise the firing loads the new word
write to the other bank during a start phase       waits for its end, then OKAY
``fire_strobe`` during start phase, gates or       ignored, FIRE_REJECTED set, the firing goes on
drain
``fire_strobe`` for a bank with BANK_VALID clear   ignored, FIRE_REJECTED set
``fire_strobe`` and ``smp_strobe`` in one cycle    the firing begins with the first ``smp_strobe`` four or
                                                   more cycles later
early or late ``smp_strobe`` during a firing       STROBE_ERROR set, frame timing unchanged, the next
                                                   frame writes the latest word
``smp_strobe`` while idle                          slot 0 follows in the next cycle
sticky bit set in the cycle that software clears   the bit stays set, because an event wins over a clear
it
BANK_VALID write against a ``fire_strobe``         the firing checks the value in the cycle it is taken
=================================================  =========================================================

6 Resets
========

6.1 Core reset alone
--------------------

While ``rst_n`` is low, and for two ``clk`` cycles after it rises, the core is
in reset. A core reset stops the frame sequencer, ends any firing, drops
``beam_valid`` and clears STATUS, CONFLICT_COUNT, IRQ_ENABLE and BANK_VALID.
It leaves both table banks undefined, which BANK_VALID shows. Samples and
strobes in the reset are ignored.

An AHB access that is waiting for the core when ``rst_n`` falls, or that
arrives while the core is in reset, completes with ERROR. The bus side learns
of the reset through the core reset flag (specification, section 8), so an
access whose address phase is sampled on the first or second rising ``hclk``
edge after ``rst_n`` rises always gets ERROR. Any access whose address phase begins 12 ``hclk``
cycles or more after ``rst_n`` rises, with ``clk`` running, is served
normally. A ``fire_strobe`` or ``smp_strobe`` in the first ``clk`` cycle after
the core leaves reset is taken normally.

6.2 AHB reset alone
-------------------

While ``hresetn`` is low the slave is idle, with ``ahb_hreadyout`` high,
``ahb_hresp`` low, ``ahb_hrdata`` zero and ``irq`` low. A transfer in progress
is abandoned. If its request had reached the core, the core completes it
whole, so an interrupted write is either done entirely or not at all, and
never writes other data or another address. The core configuration, the
tables and any firing are untouched.

The slave takes a transfer in the first ``hclk`` cycle after ``hresetn``
rises. If an abandoned request is still completing, the new transfer waits
for it and is then served normally, so it is never lost.
