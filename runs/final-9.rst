.. ------------------------------------------------------------------
.. final-9.rst    eco stage with an electrical margin of 1.3
.. ------------------------------------------------------------------

=====================================
Run final-9: Route-6 and Eco-17
=====================================

Run eco-17 is the eco stage at commit ``6920fa5`` on run route-6's
database (``make THREADS=7 eco``), and run final-9 is ``make THREADS=14
signoff`` on its result. Against eco-16 (``runs/final-8.rst``), loads and
slews are judged against their limits divided by 1.3 in place of 1.15. In
runs final-6 and final-7 a delay cell and a gain buffer that had passed
the check at 1.15 ended 5% and 2% over, so their loads had grown by more
than 17% in the full reroute.

1 Flow
======

=========================================  =======================================
Step                                       Result
=========================================  =======================================
Late clock buffers moved up                5
Drivers moved up their family              50 (eco-16: 35)
Buffers beside drivers                     32 (eco-16: 22)
Buffers beside one-size gates              10
Changes from the global route check        5 resized, 27 buffers
After routing again, slow setup            +0.137 ns
After routing again, fast hold             +0.030 ns
Pins over a limit, slow                    none
Router violations                          6 shorts at echo SRAM 5's VSS
                                           pin, which sign-off's routing
                                           check, DRC and LVS do not find
=========================================  =======================================

2 Sign-off
==========

Verdict SIGNOFF PASS: 29 checks pass, and frozen, rebuilt, levels, faults
and record have nothing to judge. The pending row of electrical was
taken out of the pending file that this run read, and leaves the
repository in the same commit as this record.

=========================================  =======================================
Check                                      Result
=========================================  =======================================
slack, setup                               met: +0.204 ns, slow, func
                                           (``smp_strobe`` to
                                           ``g_echo_active[2].active_copy``)
slack, hold                                met: +0.065 ns, fast, both modes
                                           (echo SRAM 4's ``write_data[11]``
                                           register to the SRAM)
electrical                                 no pin over slew or capacitance at
                                           any corner, in both modes
clocks                                     pass, clock-pin slew 131 ps at most
                                           (typical), port skew 0.323 ns at
                                           most (slow, func)
drc, lvs, routing, antenna                 pass (LVS: 241,287 instances, 95,708
                                           nets and 539 ports compared)
ir                                         pass, 0.072% (0.86 mV) on VSS
rtl, equiv, gatesim, crossings, lock       pass
=========================================  =======================================

Own checks: every check passes but clock-report. Insertion is 2.604 ns at
most (limit 2.7 ns), mean 2.282 ns and skew 0.892 ns. The SRAM clock pins
lead the flip-flops' mean by 0.347 to 0.476 ns, and six of the seven echo
SRAMs (0.347 to 0.386 ns) are outside 0.5 ± 0.1 ns. Idle power is 6.5% of full load (14.05 of 217.03 mW).

3 Reading
=========

The late clock buffers of eco-15 onwards bring the latest register from
2.683 to 2.604 ns (runs final-7 and final-9), and pull the flip-flops'
mean 0.014 ns earlier. The SRAM branches did not move with it, and the
full reroute spreads them by up to 0.07 ns, so the echo SRAMs lead the
mean by less than the tree aimed for. The tree stage aims the SRAM taps on
placement estimates, and no run so far has brought every SRAM inside
0.5 ± 0.1 ns after routing.
