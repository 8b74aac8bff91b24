..
   ----------------------------------------------------------------------------
   004-top-first-placement.rst   First placement of the top
   ----------------------------------------------------------------------------

=================================
Run 004: Top Placement
=================================

1 Result
========

The top was floorplanned around the lane outline of run 003 (100.116 x
197.100 um) and placed with the lane's views written from its routed
database, one corner a session. It meets 1.25 ns at the slow corner with
estimated wires and ideal clocks. The figures are listed in the following
table, from ``build/mce_top/layout/place_report.txt``.

=======================  ============
Item                     Value
=======================  ============
Setup WNS, slow / fast   +57.5 / +294.2 ps
Hold, slow / fast        +20.0 / +4.1 ps, before repair
Cells placed             22,318 (14,082 synthesized)
South strip fill         21.7%
Central channel fill     22.0%
Cell audit               0 removed cells, SLVT 7.2%
Estimated drop           VDD 1.75%, VSS 1.56%
=======================  ============

The worst paths are the 64-bit step counter in ``u_core_regs``
(``steps_q[0]`` to ``steps_q[63]``, +57.5 ps) and the seed mixing in the
south strip that feeds the north row's broadcast register across the south
row (+63.5 ps).

2 Notes
=======

The flow's own constraints leave ``scan_en`` free and time it as a
functional input at 1.25 ns, which neither mode asks for, so that path
missed by 1.40 ns. The placement hooks set aside setup from ``scan_en``
only. None of these stages writes an SDC, so the committed constraints reach
the clock tree unchanged.

About 7,700 buffers were added in placement, mostly on the north row's
buses. The via stacks to the lanes block M6 in 1.6 um bands every 2.7 um over
the lanes, so the north buses cross the south row on M7. Nothing was routed
in this run, so neither is tested yet.
