.. ------------------------------------------------------------------
.. density-3.rst    supply metal and fill on release 1.0
.. ------------------------------------------------------------------

==============================================
Run density-3: Supply Metal and Fill, Attempts
==============================================

Run density-3 applies the ``density`` stage's scripts by hand, step by
step, to run final-16's database (release 1.0) in scratch folders, on
2026-12-24. Each attempt was planned by ``flow/density_plan.py`` on the
release GDS, applied by ``flow/density_eco.py``, streamed with the flow's
``def2stream`` commands and judged by the kit's density deck (4 threads)
and by ``signoff run signoff/beamformer_density.toml`` with ``--only`` and
an output folder of its own. No attempt went through ``make density`` or
``make signoff``.

Attempt 1 is the planner of commit ``07414a7``: supply wires on every free
track of Metal2 to Metal5, 0.28 µm from other metal, VDD and VSS on
alternate tracks, tied down at every legal crossing, and fill of 2 µm to
5 µm at 0.6 µm. Attempt 2 adds what attempt 1's figures called for:
tracks paired by net and the space between the two wires of a pair drawn
too, a tie up to the next layer for a segment with no tie down, one tie
every 10 µm in place of every crossing (7.1 million cuts came down to 2.2
million), and fill of 1 µm to 5 µm at 0.42 µm, as the kit's extra rule
deck checks it and its own filler draws it. Attempt 3 is attempt 2 with
the supply wires kept one free track (0.76 µm) from other metal. The
planner committed with this record is attempt 3's, and attempts 2 and 3
ran from copies of it that differ only in that clearance.

The kit's density deck gives the global figures below, with the count
of 800 µm windows of Metal2 to Metal5 below 25%.

==========  ========  ==========  ==========  ==========  ==============
Layer       Release   Attempt 1   Attempt 2   Attempt 3   Limits
            1.0
==========  ========  ==========  ==========  ==========  ==============
Metal1      29.05%    33.78%      37.64%      37.64%      35% to 60%
Metal2      20.47%    32.98%      43.58%      31.67%      35% to 60%
Metal3      23.34%    43.17%      55.25%      32.14%      35% to 60%
Metal4      25.94%    39.09%      54.38%      40.76%      35% to 60%
Metal5      26.65%    45.91%      60.91%      41.00%      35% to 60%
Windows     67        0           0           6           none below 25%
Lowest      12.09%    .           .           21.50%      25%
==========  ========  ==========  ==========  ==========  ==============

Attempt 3's six low windows lie over the middle band, between 400 µm and
1,200 µm from the south edge: three of Metal2 at 21.5% to 22.5% and three
of Metal3 at 23.3% to 24.2%, from x = 400 µm to 2,000 µm.

The density is therefore within reach of a metal-only change, but the
supply metal of attempts 1 and 2 breaks timing. Sign-off's timing checks on the changed databases gave the figures
below, against release 1.0's +0.373 ns of setup and +0.043 ns of hold.

==========================  ==============  ==============  ==============
Check                       Attempt 1       Attempt 2       Attempt 3
==========================  ==============  ==============  ==============
Setup, slow corner          −1.148 ns,      −1.231 ns,      +0.250 ns
                            107 endpoints   169 endpoints
Hold, fast corner           −0.009 ns       −0.017 ns       +0.056 ns
Clock-pin slew, typical     156.0 ps        .               pass
Slew over limit, slow       25 pins         27 pins         none
Capacitance over limit      26 pins         29 pins         none
==========================  ==============  ==============  ==============

Attempt 3 passes every timing check that was run (corners, parasitics,
slack, electrical and clocks, both modes), at 0.123 ns less setup slack
than release 1.0 and 0.013 ns more hold slack.

OpenRCX counts the supply wires as neighbours of the signal wires. On
attempt 1 the nets' total capacitance rose from 1,108 pF to 1,626 pF
(+46.7%), the median net by 38% and the 90th percentile by 78%, compared
by net between the release database and attempt 1, both extracted with
the platform's rules. The worst setup path, ``u_final.half_sum[0][19]``
to ``beam_sum[18]``, ends on an ``sg13g2_o21ai_1`` that now drives
147.9 fF with a 2.21 ns slew and 1.76 ns of delay. The metal-only change
can add no buffer or larger cell, so such a path can only be relieved by
less metal beside it.

OpenRCX ignores fill. The release database extracted with and without
its 172,812 fill shapes gave SPEF files equal in every line but the
date, so sign-off's timing sees no fill, floating or not.

Also seen: the frozen check passed on attempt 1 (12 of 12 items: netlist,
logic, placement, clock tree, pins, pin order, outline, base layers and
the TopMetal layers), and the routing check stopped on its time-out after
30 minutes on attempt 1's 7.1 million added cuts. Neither was run on
attempt 2. The deck finds TopMetal2 at 0% against its 25% minimum in
every attempt (rule TM2.c), since TopMetal2 is the chip's and the block
draws nothing on it, and Metal5 at 60.91% in attempt 2 is over its
maximum of 60% (rule M5.k). DRC and LVS were not run on any attempt.

The three attempts bound what a metal-only change can do here. Supply
metal on the next track to a signal wire meets density and breaks timing,
and one track away it keeps timing and leaves Metal2 and Metal3 short
over the middle band, where the signal wiring is densest. The miss stands
in ``signoff/pending`` with attempt 3's figures. What the record points
to is a change at the layout level: Metal2 and Metal3 supply straps over
the middle band from the floorplan stage, which the router then avoids,
or a routing density limit on Metal2 and Metal3 there that leaves room for
fill, either of which means routing the block again.
