..
   ----------------------------------------------------------------------------
   009-lane-hold-repair-and-eco.rst   Lane hold repair without padding, and ECO
   ----------------------------------------------------------------------------

==========================================
Run 009: Lane Hold Repair and a Timing ECO
==========================================

1 Result
========

The hold repair of every stage now leaves alone the ends that already meet
its margin, and a scripted ECO on the routed lane repairs what the sign-off
parasitics still show. The lane met timing at every mode and corner in
sign-off run 4 (``build/signoff-lane-4``), which reported::

   setup_slack_ns=0.056266 hold_slack_ns=0.012144
   power_mw=28.972 ir_drop_pct 0.335 router_violations 0

Every check of timing, layout and logic passed but structure, which fails on
the 32 unread inputs ``bcast_data[224]`` to ``[255]`` as in run 007.

2 Stages
========

The figures of each stage of this run are listed in the following table. The
flow's figures are its estimates on placement wires, global routes and its
own extraction, with the slow corner for setup and the fast one for hold. The
overflow counts the tracks over the platform's 25% reserve after repair (no
edge exceeded its full track count), and the times are wall times on 8
threads. Detailed routing includes the fill.

==================  ========  ========  ========  ========  ==========  =========  ======
Stage               Setup     Hold      TNS       Overflow  Violations  Cell area  Time
==================  ========  ========  ========  ========  ==========  =========  ======
Clock tree          +59.3 ps  +15.0 ps  0                               8,114 um2  9 s
Global route        +17.7 ps  +15.0 ps  0         481                   8,123 um2  7 s
Detailed route                                              0           8,123 um2  12 s
Finish and GDS      +42.1 ps  +11.0 ps  0                   0           8,123 um2  13 s
Sign-off run 3      +56.3 ps  +10.0 ps  0                   0           8,123 um2  16 min
ECO                                                         0           8,124 um2  25 s
Sign-off run 4      +56.3 ps  +12.1 ps  0                   0           8,124 um2  19 min
==================  ========  ========  ========  ========  ==========  =========  ======

Cell areas are standard cells alone, and the four banks add 2,809 um2.

3 Hold Repair
=============

By default the hold repair also pads ends that meet its margin narrowly. A
first ECO on the parasitics of sign-off run 2 found one end under its 12 ps
margin and still inserted 1,136 hold buffers. The repairs after the tree and
after global routing, and the ECO, now pad no end that meets the margin,
through an option of the tool that ``PNR_HOLD_ARGS`` gives from ``tools/``. The
effect on the whole flow is listed in the following table, with the
sign-off figures of runs 2 and 3, which differ in this alone.

============================  ===============  ===============
Figure                        Padded           Missed only
============================  ===============  ===============
Hold buffers                  2,349            1,788
Standard cells                56,865           56,304
Standard-cell area            8,149 um2        8,123 um2
Setup slack, sign-off         +30.0 ps         +56.3 ps
Hold slack, sign-off          +11.1 ps         +10.0 ps
============================  ===============  ===============

The setup slack gained 26 ps because fewer hold buffers stand on paths that
are also long.

4 ECO
=====

``make eco-lane LANE_ECO_FROM=build/signoff-lane-3`` first checks that the
sign-off run judged the DEF as it stands, then reads that run's SPEF files for
the slow and the fast corner, removes the fill, locks every standing cell,
repairs setup and hold, routes the changed nets and fills again. Its timing
before the repair agreed with sign-off to within 0.1 ps (setup +56.20 ps,
hold +9.94 ps). Three ends were under the ECO's hold margin of 12 ps. The
results are compared in the following table.

============================  ===============  ===============
Figure                        Sign-off run 3   Sign-off run 4
============================  ===============  ===============
Hold slack, fast              +9.96 ps         +12.14 ps
Setup slack, slow             +56.27 ps        +56.27 ps
Hold buffers                  1,788            1,792
Router violations             0                0
============================  ===============  ===============

A later finish overwrites the ECO, so the ECO and a sign-off run must follow
any change before it. Hold inside the top is expected to be 4 to 6 ps worse
than the lane's own 12.1 ps.

5 Not Checked
=============

The DRC and LVS decks are judged only by the whole sign-off run that follows
this one. The worst ends in hold, all within 0.3 ps of each other, are shift
paths between neighbouring flip-flops of the sequencer, write data into
``u_bank3`` and payoff registers. Their margin inside the top was not
measured, since the top has no flat timing of the lanes yet.
