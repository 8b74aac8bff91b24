..
   ----------------------------------------------------------------------------
   005-top-clock-tree-and-global-route.rst   Top clock trees and global route
   ----------------------------------------------------------------------------

========================================
Run 005: Top Clock Tree and Global Route
========================================

1 Clock Trees
=============

The trees of ``core_clk`` and ``reg_clk`` were built from the placed top of
run 004. The tree builder takes each lane's insertion delay from the
``max_clock_tree_path`` arc of its slow view and balances the lane pins
against the top's registers. ``flow/mce_top/cts.tcl`` then measures, for
every lane, the arrival at its clock pin plus the view's insertion delay at
that pin's slew, and fails the stage if the sum lies more than 50 ps from the
mean arrival at the top's registers (section 6.3 of the Magdalena-MCE
Floorplan and Clocking). The balance of the last run is listed in the
following table, at the slow corner.

=========  ==========  ===========  ==============
Lane       Pin (ps)    Inside (ps)  From mean (ps)
=========  ==========  ===========  ==============
u_lane0    265.8       170.0        -0.6
u_lane1    265.7       166.6        -4.0
u_lane2    264.0       167.1        -5.2
u_lane3    263.0       169.7        -3.7
u_lane4    260.5       163.4        -12.5
u_lane5    255.8       163.3        -17.3
u_lane6    251.0       163.2        -22.1
u_lane7    257.6       163.4        -15.4
=========  ==========  ===========  ==============

The 4,235 top registers lie between 426.1 and 443.7 ps (mean 436.4 ps), and
``reg_clk`` has 0.7 ps of skew over its 89 registers. The lane's insertion
delay fell from 245 to 166 ps between the first and the last lane database
of this session, and the tree followed it without a change of setting.

2 Repair Buffers Near the Lanes
===============================

The router's own repair buffered every net into or over a lane to a slew
of about 71 ps against crosstalk, which no limit of the design asks for (3,266 nets and
2,377 buffers at global route in the first run). This buffering is turned
off for the top after placement. Repair at global route then added 83
buffers, and the overflow after repair fell from 2,521 to 1,646 tracks.

3 Overflow
==========

The overflow is counted against the platform's 25% reserve on every layer.
All of it lies in two bands, the south strip and the central channel, between
x = 150 and 330 um, mostly on M6 and M4. No edge is short of real tracks,
and the tightest gcell, at (204.1, 26.2) um, is at 99% of what detailed
routing can fill. The last run's report before repair reads::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              799151        247375           30.95%             2 /  0 / 279
   M6             3150692        235250            7.47%             2 /  0 / 986
   Total          9964754       1352856           13.58%             6 /  2 / 1405

The cause is the placement. The registers that capture each lane's results
(``u_reduce/g_lane[k]``) and the row broadcast registers sit in the middle
third of the die, whatever lane they serve: those of lane 0 (x = 0.6 to
100.7 um) have their median at x = 209 um, and the row registers at
x = 116 um. Every bit then runs 100 to 200 um along the strip or the
channel, where the M5 to M8 via stacks of the grid already take a third of
M6. The picture of the routed top shows the resulting bundle on M7 over
lanes 1 and 2. The fixes tried on the lane database of the first run are
listed in the following table, as overflow in tracks before and after the
repair at global route.

==================================  ===============  ===============  ===============
Change                              Before repair    After repair     Tightest gcell
==================================  ===============  ===============  ===============
First run                           1,584            2,521            98%
Lane-edge buffering off             1,555            1,646            99%
Clock wide spacing on half levels   1,445            1,286            99%
Placement density 0.40, trial       1,481            1,437            97%
M6 and M7 reserve 0.10, trial       56               226              109%
==================================  ===============  ===============  ===============

With the last lane database the overflow was 1,405 tracks before repair and
1,147 after.

The clock trees had wide spacing on every level, because the lanes cover
more than a quarter of the core. Keeping it to the upper half of each tree
took a fifth off the overflow and left the latencies unchanged. A lower
reserve on M6 and M7 hid the overflow but filled the tightest gcell past
what detailed routing can take, so the reserve stays. A lower placement
density did not spread the registers. The remaining overflow is accepted,
since a trial detailed route of the same database ended with no violation
after 5 iterations (10 s). Regions for
each lane's ``g_lane`` registers under that lane's column, in place of one
band for the whole strip, should remove most of it.

4 Not Checked
=============

The figures of the stages are estimates of the flow's own extraction, which
reads long-net slew up to 140 ps lower than sign-off's. Nothing in this run
was timed flat.
