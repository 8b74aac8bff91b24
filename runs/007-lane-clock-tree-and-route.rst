..
   ----------------------------------------------------------------------------
   007-lane-clock-tree-and-route.rst   Lane clock tree, routing and first check
   ----------------------------------------------------------------------------

=================================================
Run 007: Lane Clock Tree, Routing and First Check
=================================================

1 Result
========

The lane was taken from placement through the clock tree, global and detailed
routing, fill and GDS by ``flow/mce_lane/backend.mk``. The whole back end
takes about 70 s on 8 threads. The first sign-off run of timing, layout and
logic (``build/signoff-lane-1``) passed slack at every mode and corner, with
these figures from its report::

   setup_slack_ns=0.032974 hold_slack_ns=0.00919
   clock_latency_ns=0.222 clock_skew_ns=0.0297 port_skew_ns=0.0150 clock_slew_ps=34.3

The figures of the run are listed in the following table. The flow's figures
are its own estimates at the two corners, and the sign-off figures come from
fresh extraction.

============================  ===============  ===============
Figure                        Flow, final      Sign-off run 1
============================  ===============  ===============
Setup slack, slow             +22.0 ps         +33.0 ps
Hold slack, fast              +12.4 ps         +9.2 ps
Standard cells                56,943           56,943
Standard-cell area            8,134 um2        8,134 um2
Hold buffers                  2,465
Router violations             0                0
============================  ===============  ===============

Structure failed on 32 unread inputs (``bcast_data[224]`` to ``[255]``), which
is a matter of the RTL or of an allowance in the sign-off configuration. Power
and IR drop could not run, because the lane had no bench yet.

2 Clock Tree
============

The tree is built by ``flow/mce_lane/cts.tcl`` from LVT ``BUFx4``, ``BUFx8``
and ``BUFx12f`` cells, with clock wires priced as M5 and a skew bound of
40 ps. It came to about 560 buffers over the 7,622 sinks, with a latency of
235 to 257 ps and 21 ps of skew at the slow corner.

The bank clock pins are taken off ``core_clk`` before the tree is built and
hung on the register tree afterwards, because the tree builder would give
them a tree of their own. Each bank gets a copy of the nearest ungated leaf
buffer, fed from that leaf's parent net. Placed at the bank pin, the copy
clocked the bank about 10 ps after the registers' mean. Placed beside the
leaf it drove up to 50 um of wire, and the bank came 40 ps late, so the pin
placement was kept.

The SDC is sourced again after the tree (``SKIP_CTS_REPAIR_TIMING``), so that
the port budgets count from the mean arrival of the built tree, and setup and
hold are repaired at both corners with a hold margin of 15 ps.

3 Hold Cells
============

The flow's cell bars include every xp drive and with them the kit's hold
cells. The hook frees the RVT and LVT ``HB1xp67`` to ``HB4xp67`` for the hold
repair alone, which stays inside the restricted library. The hold buffers at
the tree stage are compared in the following table, on the netlist of that
day.

=========================  ==============  ==============
Cells for hold repair      Hold buffers    Cell area
=========================  ==============  ==============
``BUFx2`` only             1,962           10,972 um2
With the hold cells        1,466           10,920 um2
=========================  ==============  ==============

The global-route stage skips the flow's own repair (``SKIP_INCREMENTAL_REPAIR``)
and repeats it in ``grt_repair.tcl``, since the flow bars the cells again
before its hold repair.

4 Floorplan Faults Found
========================

Two faults of the floorplan stopped the back end, and neither lies in the
back end's files.

The stacked banks stand 0.54 um apart, which is no multiple of the M4 track
pitch of 0.048 um. The pins of ``u_bank2`` and ``u_bank3`` then lie 12 nm off
their tracks, and global routing stopped at pin access on 278 bank pins.
These runs used a copy of ``flow/mce_lane/macros.tcl`` in the build folder
with a gap of 0.576 um (12 tracks), passed as ``MACRO_PLACEMENT_TCL`` on the
command line. The committed file needs the same change, or ``place_macro``
without ``-exact``, and section 3.2 of the Magdalena-MCE Floorplan and
Clocking then needs the new gap.

The hold-buffer strips beside the banks are partial blockages at 50%, but the
legalizer and the filler placement take them as full. The strips were left
without a single cell, no hold buffer reached them, and 686 um2 of rows stayed
unfilled. The clock-tree hook removes the partial blockages once the cells
stand, and the fill hook (``fill.tcl``) now fails on any unfilled site.

5 Routing
=========

Global routing met every edge's track count, but it counts overflow against
the platform's 25% reserve on M2 to M5, as in this report line::

   Total          1892817        718272           37.95%             5 /  2 / 430

The 362 tracks left over the reserve after repair lie in the sequencer's
block in the middle of the core and along the M5 strap columns, whose via
stacks to the rails take M3 and M4 tracks. A congestion picture showed no
edge over its full capacity. A reserve of 15% brought the count to 5 but
crowded the worst area from 110% to 117% of what the detailed router can
fill, so the platform's reserve was kept. Detailed routing then converged to
no violations within 13 iterations and 12 s.

6 Not Checked
=============

The DRC and LVS decks were not run. The power and IR drop checks could not
run for want of a bench. The floorplan copy with the wider bank gap is not
committed, so ``make place-lane`` from the committed files fails at global
routing until ``macros.tcl`` is changed.
