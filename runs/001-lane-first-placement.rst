..
   ----------------------------------------------------------------------------
   001-lane-first-placement.rst   First synthesis and placement of the lane
   ----------------------------------------------------------------------------

============================================
Run 001 to 003: Lane Synthesis and Placement
============================================

1 Result
========

The first synthesis of the lane gave 52,127 cells and 7,289 um2 of standard
cells, against the plan's 31,500 cells and 3,780 um2. The core was re-derived
from it at 52% (section 3.1 of the Magdalena-MCE Floorplan and Clocking) as
99.04 x 196.02 um. The RTL changed once more before placement, and runs 002
and 003 are of that version. The cells of each unit are listed in the
following table, from the synthesis report of run 002.

=================  =========  ======
Unit               Cells      Plan
=================  =========  ======
``mce_rng``        582        1,300
``mce_icdf``       5,329      1,500
``mce_fma`` x2     7,280      11,000
``mce_func``       9,323      4,000
``mce_seq``        22,734     9,000
``mce_state``      330        1,800
``mce_payoff``     1,929      1,400
``mce_lane_ctrl``  1,804      1,500
``mce_lane``       753
Total              50,064     31,500
=================  =========  ======

The placement met 1.25 ns at the slow corner with ideal clocks, from these
lines of the detailed placement report::

   worst slack max 27.47
   tns max 0.00
   core_clk period_min = 1222.53 fmax = 817.97

The figures before and after placement are listed in the following table.

===========================  ==============  ==============
Figure                       Synthesis       Placement
===========================  ==============  ==============
Cells                        50,064          55,647
Standard-cell area           6,995 um2       7,815 um2
Utilization                  50.5%           54.7%
Worst slack (ideal clocks)   -71 ps          +27 ps
SLVT share                   4.1%            3.2%
Removed cells used           0               0
===========================  ==============  ==============

2 Paths to Watch
================

The endpoints within 60 ps of the clock at placement are the payoff
accumulators (``u_payoff/sum`` and ``sum_square``, bits 40 to 53, a carry
chain of full adders after a saturation mux), the function unit's fourth
stage (``u_func/s4_square_high``, ``s4_log_scale_term``) and its third-stage
multiplier (``s3_multiplier_x``), the inverse-normal stage 3
(``u_icdf/stage3_value_q``), and both FMA pipes' second stage
(``s2_magnitude``) and output register (``out_result``). The clock tree,
hold repair and the wires of routing are expected to take 30 to 80 ps from
an ideal-clock slack, so these paths want another stage or a shorter carry
before routing.

3 Power Grid
============

M4 straps over the rows, as the plan drew them, stopped the grid builder:
each strap blocked the M2 to M5 via stacks of the rails beside it
(PDN-0178, "Remaining channel ... on M2"), and with the strap laid on a rail
of its own net no via between the parallel M2 and M4 shapes was made
(PDN-0110). The lane grid now carries M4 only as the horizontal sides of a
ring in the core margin, with the M5 straps over the rows. Both supplies then
passed ``check_power_grid``.

4 Not Checked
=============

No clock tree, hold repair, routing or extraction was run, so hold, routing
overflow and DRC are not known. The placement density overflow (0.099) is the
placer's, not the router's. The power figure in the placement report rests on
the default activity, not on a workload.
