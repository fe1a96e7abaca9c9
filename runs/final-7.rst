.. ------------------------------------------------------------------
.. final-7.rst    eco stage with loads judged on the global route
.. ------------------------------------------------------------------

=====================================
Run final-7: Route-6 and Eco-14
=====================================

Run eco-14 is the eco stage at commit ``7ef3764`` on run route-6's
database (``make THREADS=7 eco``), and run final-7 is ``make THREADS=7
signoff`` on its result. Against eco-13 (``runs/final-6.rst``), the stage
judges loads and SRAM input slews again on its own global route, before
the detailed route, and buffers one-size gates on setup paths.

1 Changes
=========

After the eco stage's global route, parasitics are estimated on the route
and the electrical checks of the stage run again with their 1.15 margin.
Anything they change is legalized and routed globally again, for up to
three rounds. The resizer cannot insert cells while the parasitics come
from the global route (EST-0104), so the pins are found first and the
parasitics are switched to placement estimates for the insertions.

A gate at the end of its family (``sg13g2_o21ai_1`` has no larger size)
on a path within 0.3 ns of failing, which drives more than a tenth of its
capacitance limit, gets an ``sg13g2_buf_4`` beside it that takes the whole
net. The worst path of eco-12 and eco-13 ran through two such gates.

2 Result
========

=========================================  =======================================
Step                                       Result
=========================================  =======================================
Buffers beside one-size gates              15
Checks on the global route                 nothing found in the first round
After routing again, slow setup            +0.096 ns (eco-13: −0.153 ns)
After routing again, fast hold             +0.024 ns
Router violations                          0 after three antenna rounds
=========================================  =======================================

The check on the global route found nothing, although four pins ended
over a limit. The platform's layer values put Metal5 at 0.086 fF/µm,
where a fit of run final-6's extraction over its 10,156 routed nets
longer than 100 µm gave 0.183 fF/µm (Metal2 to Metal4 0.152 to
0.165 fF/µm, close to the platform's values). The long detours through
the channels' mouths run on Metal5, so the estimate missed them.

3 Sign-off
==========

Verdict SIGNOFF OPEN: 28 checks pass and electrical is open with four
pins, each within 2% of its limit.

=========================================  =======================================
Check                                      Result
=========================================  =======================================
slack, setup                               met: +0.186 ns, slow, func
                                           (``smp_strobe`` to
                                           ``g_echo_active[2].active_copy``)
slack, hold                                met: +0.067 ns, fast, both modes
                                           (table ``memory_address[6]`` to
                                           the SRAM)
electrical, slew                           ``_72968_/Y`` (``sg13g2_o21ai_1``,
                                           166 fF of wire) 2.509 ns and its
                                           load 2.511 ns, against 2.507 ns
electrical, capacitance                    ``gain15607/X`` 610 fF against
                                           600 fF, ``hold23316/X`` 301.5 fF
                                           against 300 fF
clocks, drc, lvs, routing, antenna, ir     pass (IR drop 0.072%)
rtl, equiv, gatesim, crossings, lock       pass
=========================================  =======================================

Own checks: every check passes but clock-report. Insertion is 2.683 ns
at most (limit 2.7 ns), mean 2.296 ns, skew 0.973 ns. Echo SRAM 6 leads
the flip-flops' mean by 0.399 ns, 1 ps outside 0.5 ± 0.1 ns, and the other
SRAMs by 0.402 to 0.495 ns. Idle power is 6.5% of full load (14.00 of
216.73 mW).

The slew miss is a one-size gate whose load is well inside its
capacitance limit, which the stage judged only by capacitance.
``hold23316`` is a route-stage delay cell inside echo SRAM 0's channel. It
drives the buffer beside the SRAM's pin and the scan input of a register
below echo SRAM 2, over 1,312 µm of wire through the channel's mouth.
