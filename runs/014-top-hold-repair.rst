..
   ----------------------------------------------------------------------------
   014-top-hold-repair.rst   Hold buffers and setup margin of the top
   ----------------------------------------------------------------------------

===================================================
Run 014: Hold Buffers and Setup Margin of the Top
===================================================

1 Result
========

The top of run 012 (``mce_top``, eight ``mce_lane`` blocks in two rows, the
south strip and the central channel) took 932 hold buffers in the first
routed repair round. Of these, 929 padded ends that already met the round's
10 ps margin. The round's hold repair was called without the option that
limits it to ends that miss (the hold option of the tool settings in ``tools/``), which the
lane's flow passes and the top's does not. The same padding accounts for
about 2,000 of the 4,452 hold buffers of the top's global route. The clock
skew between the lanes and the top registers is within the 50 ps budget and
caused none of these buffers.

The setup margin of the top is set by ``u_reduce``. A second-beat register
of lanes 4 to 7 in the central channel is clocked about 120 ps after the
reduction registers south of the strip, and its result crosses the southern
lane row on a 200 um wire. No hold buffer lies on the worst path.

2 Hold Buffers of Round 1
=========================

The round-1 buffers were found as the hold cells in the layout of sign-off
run 5 that are not in run 3, and were followed to the register pins they
feed. Each end was then timed on the routed base as sign-off times it (func,
FF, parasitics of run 3). The ends fall into the groups of the following
table.

======================================  =======  ===================  ===========
Group                                   Ends     Sign-off slack, FF   Under 10 ps
======================================  =======  ===================  ===========
Scan inputs inside the top (SI)         502      18.5 to 23.7 ps      3
Data inputs inside the top (D)          253      22.5 ps (45 in       0
                                                 ``u_reduce``)
``job_data`` ports to ``input_data_q``  130      37.4 ps              0
``scan_in`` ports                       6        30.4 ps              0
Top registers to lane inputs            0        -                    -
Lane outputs to top registers           0        -                    -
======================================  =======  ===================  ===========

Of the scan ends, 241 are in ``u_reduce`` and 225 in ``u_job_seq``. The
slack column gives the mean of each group. Over all 891 ends the mean rose
from 24.2 ps to 38.1 ps, and 1,525 ends of the whole top had less than
25 ps before the round. The round's log reads::

   [INFO RSZ-0046] Found 3 endpoints with hold violations.
       final |      80 |     932 | ... |  15.340 |   0.000 | u_bcast/beat_q\[0\]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 932 hold buffers.

The round's hold repair was run again on the routed base, in a scratch
session with the round's libraries, SDC and sign-off parasitics. Without the
option it inserted 933 buffers, with it 3 buffers and one resized cell, and
the worst hold slack at the fast corner was 10.5 ps.

The four ends that truly missed are the scan steps from ``first_data_q`` to
``second_data_q`` of ``u_reduce`` lane 6 (9.2 to 10.5 ps). The two beats sit
under separate clock gates, and at FF the second gate's subtree reaches its
registers 48 ps after the first one's, of which clock reconvergence
pessimism removal returns 25 ps.

The flow's port paths are timed about 11.5 ps more pessimistically than
sign-off's. The stage SDC fixes the reference register of the port budgets
at the tree stage (``u_reduce/payoff_q[12]``, 224 ps at FF), while sign-off
takes a register at the routed mean (270 ps).

3 Clock Skew
============

Each lane's registers are clocked at the arrival at its ``core_clk`` pin
plus the insertion delay of its view at that slew. The following table
compares the latest lane registers with the mean late arrival at the 4,235
top registers (270.1 ps at FF, 450.1 ps at SS), on the routed base.

=========  ==============  ==============  ===================  ===================
Lanes      Pin, FF         Pin, SS         Offset, FF           Offset, SS
=========  ==============  ==============  ===================  ===================
0 to 3     146 to 152 ps   245 to 254 ps   -31 to -24 ps        -39 to -26 ps
4 to 7     192 to 196 ps   282 to 287 ps   +13 to +19 ps        -2 to +2 ps
=========  ==============  ==============  ===================  ===================

Every offset is within the 50 ps of the budget. After the tree all eight
pins sat within 9 ps of one another (248 to 257 ps at SS). After routing,
lanes 4 to 7 are clocked 35 to 45 ps after lanes 0 to 3. None of the 1,912 ends into the lanes
and none of the 1,656 ends out of them had less than 25 ps of hold slack at
FF.

The registers of the two regions are clocked later than the rest of the
top. At FF the reduction's beat registers have a mean of 266 to 270 ps and
the broadcast rows 265 ps, against 236 to 240 ps for the other top
registers.

4 Setup Margin
==============

The 20 worst setup paths at SS of the routed base and of the whole run
are the same. All of them run from a second beat of lanes 4 and 5 in the
central channel to ``quad_q``, ``exp_q`` and ``invalid_q`` of ``u_reduce``,
which are placed south of the strip. The worst path is made up as listed in
the following table.

=============================================  ==============  ==============
Stage                                          Routed base     Whole run
=============================================  ==============  ==============
Launch clock, lane 4 second gate               494.3 ps        494.5 ps
Capture clock, ``u_stage_gate`` (less period)  374.2 ps        374.3 ps
``rebuffer17212`` at the end of the crossing   109.7 ps        132.2 ps
Load of ``rebuffer17211`` (``CKINVDCx20``)     37.1 fF         46.6 fF
Slack                                          +37.7 ps        +13.4 ps
=============================================  ==============  ==============

The wire runs from y = 227 um to y = 27 um over lanes 0 to 3, where no
repeater can stand. It was routed again in round 1 and its load rose by
9.5 fF, which accounts for 24 ps of the loss. The clock skew of 120 ps
against this path is the larger cost. It stands because the beat registers
of the central channel hang under their own clock gates with three levels
of buffers below each.

5 Change and Test
=================

``flow/mce_top/config.mk`` now exports ``HOLD_REPAIR_ARGS`` from
``PNR_HOLD_ARGS`` and takes the skew bound from ``PNR_CTS_ARGS`` (the same
40 ps), as the lane's settings do. ``cts_repair.tcl`` passes
``HOLD_REPAIR_ARGS`` to its hold repair. The repair on global routes
(``grt_repair.tcl``) and the routed rounds (``eco.tcl``) need the same
argument, and these files were outside this change. The tree and the global
route were run again from the placement of run 012 in scratch copies, once
with the change alone (A) and once with a copy of ``grt_repair.tcl`` that
passes the argument as well (B). The flow's figures are listed in the
following table.

==========================  ===========  ===========  ===========
Global route                Run 012      A            B
==========================  ===========  ===========  ===========
Setup WNS, slow             48.9 ps      15.8 ps      64.4 ps
Hold WNS, slow              31.3 ps      42.3 ps      22.0 ps
Hold WNS, fast              15.0 ps      15.3 ps      12.9 ps
Hold buffers after tree     1,568        1,566        1,566
Hold buffers                4,452        4,561        2,558
Standard-cell area          3,803 um2    3,806 um2    3,683 um2
==========================  ===========  ===========  ===========

At the tree the option changes almost nothing, because its 1,438 ends
under the 15 ps margin miss on placement wires. On global routes B inserted
949 hold buffers where A inserted 2,952 for 1,016 failing ends. The setup
figure of the global route moved by 33 ps between run 012 and A, which
differ by two hold buffers, so the gain of B in setup is not established.

6 Change
========

The repair on global routes and the routed rounds now pass the same
argument, and the repair on global routes also takes the level's fitted wire
values and a slew margin of 40% (run 013). The tree and the global route
were run once more from the placement of run 012 with all of these (C). The
flow's figures at global route are compared in the following table.

==========================  ===========  ===========
Global route                Run 012      C
==========================  ===========  ===========
Setup WNS, slow             48.9 ps      46.5 ps
Hold WNS, slow              31.3 ps      23.4 ps
Hold WNS, fast              15.0 ps      -1.6 ps
Slew buffers                -            686
Hold buffers                4,452        2,495
Standard-cell area          3,803 um2    3,761 um2
==========================  ===========  ===========

The hold miss of C at the fast corner is left to the routed rounds, which
repair hold on sign-off's parasitics. Setup in C is read on the fitted
values, which sit 2.7 ps below sign-off at the median (run 013), where run
012's figure sat 11.3 ps above it.

7 Open Items
============

Detailed routing and sign-off of these settings are the run of record 015.
The skew of the central channel's gated subtrees, and the place of the
reduction registers of lanes 4 to 7 against the wire across the southern
row, were diagnosed but not changed: balancing the gated subtrees against
``u_stage_gate`` or moving those registers needs a test at detailed route
of its own, and the path keeps positive slack at sign-off. The port
reference register of the stage SDC (11.5 ps pessimistic against sign-off)
and the constraints were left as they are.
