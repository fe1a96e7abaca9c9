.. ------------------------------------------------------------------
.. final-6.rst    eco stage with an electrical margin, signed off
.. ------------------------------------------------------------------

=====================================
Run final-6: Route-6 and Eco-13
=====================================

Runs eco-12 and eco-13 are the eco stage on run route-6's database, which
is unchanged since run final-4 (``runs/final-4.rst``). Run eco-12 is the
stage at commit ``39f9734`` (``make THREADS=8 eco``), with SRAM inputs
buffered beside the pin. Run eco-13 is the stage at commit ``24d1da3``
(``make THREADS=7 eco``), and run final-6 is ``make THREADS=8 signoff`` on
its result.

1 Eco-12
========

Eco-12's own view after routing again read setup −0.148 ns (slow), hold
+0.032 ns (fast) and 17 pins over a limit: eleven over slew (table SRAM
``A_DIN[59]`` at 1.27 ns), six over capacitance, five of them delay cells
at up to 0.34 pF against 0.30 pF. It was not finished.

The wires of those pins are far longer than their pins' distance. A
length count over every routed net found 98 nets longer than 300 µm and
three times their bounding box. Delay cell ``hold23710`` drives the buffer
beside echo SRAM 0's ``A_DIN[35]``, 190 µm away, over 1,217 µm of wire
(1,009 µm of it on Metal5). Echo SRAM 0, the table SRAM and echo SRAMs 3
and 4 face their pins into the 70 µm channel between them and the SRAM
stacked beside them, and that channel is open only at its inner end. A
wire from a register below echo SRAM 2 runs to the channel's mouth at
x = 1,670 µm and back along the channel. Route-6's own database shows the
same detours, so they come from the floorplan and not from the eco stage.
A buffer beside the pin therefore leaves the whole detour to a weak
driver.

The worst setup path ran through two ``sg13g2_o21ai_1`` gates that drive
48 and 35 fF at up to 0.74 ns of slew. The gate has no larger size, and
``repair_timing`` could not buffer on the extracted view (RSZ-0075), so
the path read +0.020 ns at the repair and −0.148 ns after routing again.

2 Eco-13
========

Commit ``24d1da3`` judges loads against each cell's Liberty capacitance
limit divided by 1.15, and SRAM input slews against 0.595 ns divided by
1.15. A driver that got a buffer is not judged again on the stale
parasitics of its short net. A test on eco-11's database showed that a
buffered driver still reads its old load, and eco-12 added its 16
buffers beside drivers a second time after the timing repair. An SRAM input that a cell weaker than
``sg13g2_buf_4`` drives from more than 120 µm gets a buffer beside the
driver.

=========================================  ==========================  ==========================
Step                                       Eco-12                      Eco-13
=========================================  ==========================  ==========================
SRAM input buffers at the start            27                          46
Drivers moved up their family              24                          35
Buffers beside drivers                     16 and 16 again             17 and 0
Hold buffers                               1,216, then 480 with the    1,218, then 480
                                           ports' margin
SRAM input buffers after the repair        52                          119
After routing again, slow setup            −0.148 ns                   −0.153 ns
After routing again, fast hold             +0.032 ns                   +0.036 ns
Pins over a limit, slow                    17                          1
Router violations                          6                           6
=========================================  ==========================  ==========================

3 Sign-off
==========

Verdict SIGNOFF OPEN: 28 checks pass and electrical is open with one pin.

=========================================  =======================================
Check                                      Result
=========================================  =======================================
slack, setup                               met: +0.098 ns, slow, func
                                           (``smp_strobe`` to
                                           ``g_echo_active[2].active_copy``)
slack, hold                                met: +0.062 ns, fast, both modes
                                           (echo SRAM 4's ``write_data[11]``
                                           register to the SRAM)
electrical                                 ``hold24038/X`` 314.2 fF against
                                           300 fF (slow, both modes); no pin
                                           over slew
clocks, drc, lvs, routing, antenna, ir     pass
rtl, equiv, gatesim, crossings, lock       pass
=========================================  =======================================

``hold24038`` is a delay cell of the route stage. It drives the buffer that
eco-13 put beside echo SRAM 0's pin, 246 µm away, over 1,391 µm of wire
through the channel's mouth.

Own checks: every check passes but clock-report. Insertion is 2.724 ns at
most, against the limit of 2.7 ns (echo bank 3's ``write_data[28]``
register behind the sample gate, whose leaf driver ``sg13g2_buf_8`` drives
370 fF), mean 2.308 ns, skew 1.019 ns. Echo SRAM 6 leads the flip-flops'
mean by 0.378 ns, outside 0.5 ± 0.1 ns, and the others by 0.406 to
0.505 ns. Idle power is 6.5% of full load (14.05 of 216.73 mW).

4 Reading
=========

The eco stage's own view reads setup 0.25 ns worse than sign-off here
(−0.153 against +0.098 ns), and 0.12 ns worse in runs eco-9 and final-4.
The stage is pessimistic, so its figure is kept as a bound and not as a
forecast.

Routing every clock net again moves the tree's latest registers by tens
of picoseconds. Insertion was 2.660 ns after eco-9 and is 2.724 ns after
eco-13, with the same tree.
