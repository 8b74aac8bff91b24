..
   ----------------------------------------------------------------------------
   008-lane-m4-straps.rst   M4 straps put back into the lane grid
   ----------------------------------------------------------------------------

===============================
Run 008: M4 Straps in Lane Grid
===============================

1 Result
========

The lane grid now has M4 straps again, as the plan drew it, beside the M1 and
M2 rails, the M4 and M5 ring and the M5 straps that are the lane's supply
pins. The straps are 0.024 um wide, in VDD and VSS pairs every 5.4 um, each
midway between two rails and on an M4 track. Both supplies pass
``check_power_grid`` and the sign-off grid check, and the worst static drop
of the flow's own estimate fell by half. The try took about half an hour and
was stopped there.

2 Tries
=======

A strap that touches the M2 to M5 via stacks of the rails cuts those rails
off, because the grid builder then finds no room for their vias. The tries
are listed in the following table. Every strap set started with VDD, since
the builder starts with the ground net unless told otherwise, and the first
tries had a VSS strap on a VDD rail for that reason.

=================  ========  ====================  ===================================
Width              Pitch     Place                 Outcome
=================  ========  ====================  ===================================
0.12 um            5.4 um    on a rail of its net  channels of M2 rails left unjoined
0.024 um           5.4 um    on a rail of its net  the same
0.12 um            5.4 um    midway between rails  the same
0.12 um            5.4 um    on a rail, with an    no via between the parallel M2 rail
                             M2 to M4 connection   and M4 strap, 37 rail parts cut off
0.024 um           5.4 um    midway between rails  both supplies pass
=================  ========  ====================  ===================================

The M4 width table allows 0.024 um and then 0.12 um and more, and a 0.12 um
strap cannot lie between two rails 0.27 um apart without crowding the via
stacks of both.

3 Before and After
==================

The two grids are compared on the same netlist and placement in the following
table. The flow's drop comes from its final report at the default activity
(91 mW) and the slow corner's 0.63 V, which puts 89 W/mm2 into one area of
``u_icdf`` and is far above the workload. The sign-off drop comes from the
bench's workload (29 mW, with 1.8 mW for each bank) fed over the M5 pins.

======================================  ===============  ===============
Figure                                  M4 ring only     M4 straps
======================================  ===============  ===============
Worst drop, flow estimate, VDD          37.4 mV (5.9%)   18.4 mV (2.9%)
Worst drop, flow estimate, VSS          37.0 mV (5.9%)   20.3 mV (3.2%)
Worst drop, sign-off, workload          not run          2.35 mV (0.34%)
Global-route overflow over the reserve  362 tracks       374 tracks
Router violations                       0                0
Setup slack, slow, flow                 +22.0 ps         +22.6 ps
Hold slack, fast, flow                  +12.4 ps         +10.9 ps
======================================  ===============  ===============

Sign-off run 2 (``build/signoff-lane-2``) judged the new grid and reported::

   ir_drop_mv 2.348   ir_drop_pct 0.335   power_mw 28.96

The lane's limit is 1% of the supply, so the workload leaves a wide margin.
The flow's estimate at the default activity does not meet 1% with either
grid, and would fail only if a later workload came near that activity.

4 Not Checked
=============

The drop was judged at the slow corner's workload power only. The straps'
current density is not judged, as the kit gives no limit.
