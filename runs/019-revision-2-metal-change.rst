..
   ----------------------------------------------------------------------------
   019-revision-2-metal-change.rst   Revision 2 in metal on release 1.2
   ----------------------------------------------------------------------------

===================================================
Run 019: Revision 2 in Metal on the Release 1.2 Top
===================================================

1 Result
========

Revision 2 (``ID`` 0x4D434532, ``LANE_ENABLE`` reset to 0) was made on the
routed release 1.2 top of run 018's build (``make rev2-top`` at commit
e56f321's script) from 11 spare gates, with no cell added, removed, moved or
resized. Its whole sign-off run, ``make signoff-rev2-whole SIGNOFF_RECORD=1``
at commit 7b6995f in that build, with the lane's whole run of run 018 left
as it was, had passed 27 checks when this record was written, with DRC
still running (187 of its 388 windows after an hour) and the goals, levels
and record checks after it::

   PASS  lock, size, structure, placement, design, crossings, rtl, frozen, grid,
         parasitics, electrical, slack, corners, bench, macros, exceptions,
         constrained, clocks, sdc, gatesim, equiv, power, coverage, routing,
         mutants, ir, lvs

The frozen check found 0 changes in the base layers, ports, pins, pin order
and outline. A trial run of the logic, layout and timing groups on the same
layout measured 0 cells added, removed, moved and resized and 84 nets
rerouted, within the revision's goals. ``equiv`` proved the revision's netlist equal to the
patched RTL's synthesis and ``rtl`` matched it to the patched RTL. Setup
is +17.8 ps at SS and hold +10.8 ps at FF, both on the paths of release 1.2.

This is not yet release 1.3. The one ``make signoff`` from a clean checkout
that rebuilds both release 1.2 levels and revision 2 was not run, so the
rebuilt release 1.2 DEFs were not compared with run 018's; ``make views``
does not yet write the revision's top views; and nothing is tagged. Run
020 closes all three.

2 The Change
============

The reconnection was derived from the release 1.2 top's final netlist
(``eco3/6_final.v``) and the patched RTL. The flip-flops are ``SDFHx1`` with
only a QN output, so each register stores its value and its logic reads QN.

``LANE_ENABLE`` bit i is loaded through an AOI22:
D = NOT(reset_n AND s AND NOT w OR reset_n AND NOT s AND NOT q), where s is
the write select and w the write data. Out of reset this is the old next
state, and in reset it is 1. Revision 2 needs 0 in reset and the same next
state otherwise, which is AND(reset_n, D). Each bit therefore takes one
spare gate that gives an AND: the group's AND2, an AO21 with B on its tie-low
cell, an AO22 with B1 high and B2 low, an OA21 with A2 low, or an OA22 with
A1 and B1 low. reset_n is ``u_core_regs/_0208_``, a two-pin net between an
inverter pair that the bits' own buffered reset (``net4878``, 41 pins, on M5
and M6) comes from.

``ID`` bit 0 is loaded through an AO221 and an inverter,
D0 = NOT(QN0 AND hold OR NOT read0 AND load_read OR zero), where zero =
NOT is_id AND load_local OR NOT reset_n is one AO21 shared by the 12 bits
whose ``ID`` bit is 1 and whose ``STATUS`` bit is 0. Bit 1 is an AO22 with no
local term. Revision 2 swaps the two bits' local values: bit 0 must drop to 0
on a local load, which is NOR(AO221, load_local), and bit 1 takes the form
of the old bit 0 on its own data, NOR(AO22(QN1, hold, NOT read1, load_read),
zero). The old inverter of bit 0 and the old AO22 of bit 1 are left with
open outputs.

The spare gates that ``flow/mce_top/rev2.tcl`` picked, nearest first in the
order ``ID`` bit 0, bit 1, then ``LANE_ENABLE`` bits 0 to 7, are listed in the
following table, from its log::

   spare_register_block_2_nor2  NOR2x1   1.9 um from u_csr/rdata_q[0]       ID bit 0
   spare_register_block_2_ao22  AO22x1   5.5 um from u_csr/rdata_q[1]       ID bit 1, terms
   spare_south_strip_0_nor2     NOR2x1  37.2 um from u_csr/rdata_q[1]       ID bit 1
   spare_south_strip_0_oa21     OA21x2   3.0 um from lane_enable_q[0]
   spare_south_strip_0_oa22     OA22x2   4.4 um from lane_enable_q[1]
   spare_south_strip_0_and2     AND2x2   2.9 um from lane_enable_q[2]
   spare_south_strip_0_ao21     AO21x1   6.0 um from lane_enable_q[3]
   spare_south_strip_0_ao22     AO22x1   7.5 um from lane_enable_q[4]
   spare_south_strip_1_oa21     OA21x2  28.3 um from lane_enable_q[5]
   spare_south_strip_1_and2     AND2x2  27.7 um from lane_enable_q[6]
   spare_south_strip_1_oa22     OA22x2  27.2 um from lane_enable_q[7]
   [INFO FLW-0983] every cell kept its master and place

The second NOR2 of ``ID`` bit 1 comes from the south strip, 37.2 um away,
because the register block's other NOR2 gates are further away. The
register port runs at 10 ns, so the distance costs nothing that matters.

3 Route and Masks
=================

The change destroys the wires of the 35 nets whose pins it changes: the 11
new output nets, the old D nets, the nets that the new gates read, the two
open outputs and the four tie nets of the groups used. None of them had a
wire above M4, so the global route of the change is held to M2 to M4. The
detailed router found 75 violations after its first pass and none after the
second; to clear them it moved the wires of 49 neighbouring nets, a few with
segments on M5 to M7. The stage took under two minutes. An attempt that held
the detailed router to M4 as well stopped with violations left (FLW-0981)
and was dropped, as was a first version that took the bits' buffered reset
``net4878`` and rerouted it on M5 and M6.

An XOR of each layer of the two GDS files (``make rev2-layers``, about 12
minutes) gives 12 changed layers::

   20/0  M2   399 shapes   5.36 um2      45/0  V4    28 shapes   0.02 um2
   21/0  V1   129 shapes   0.04 um2      50/0  M5    19 shapes   0.58 um2
   25/0  V2   671 shapes   0.22 um2      55/0  V5    10 shapes   0.01 um2
   30/0  M3   441 shapes   2.73 um2      60/0  M6     8 shapes   0.32 um2
   35/0  V3   264 shapes   0.11 um2      65/0  V6     6 shapes   0.01 um2
   40/0  M4   143 shapes   4.28 um2      70/0  M7     3 shapes   0.08 um2

The base layers, M1, V7, M8, V8 and M9 are unchanged. M5 to M7 and V4 to V6
change only through the router's moves of neighbouring wires. Holding those
wires, by making them special nets in a scratch session as the sign-off
command's notes describe, would likely bring the change down to six masks
(M2 to M4 and V1 to V3); it was not tried.

4 Timing of the Changed Registers
=================================

``make rev2-paths`` times the changed registers on each layout's sign-off
parasitics, one corner a session. The worst of each group is listed in the
following table (release 1.2 from run 018's whole run, revision 2 from the
trial run of section 1).

==========================  ===========  ===========  ==========  ==========
Endpoints                   Setup SS     Setup SS     Hold FF     Hold FF
                            release      revision 2   release     revision 2
==========================  ===========  ===========  ==========  ==========
``LANE_ENABLE`` bits 0-7    +675.4 ps    +524.8 ps    +44.4 ps    +59.6 ps
``ID`` bit 0 register       +4,174.5 ps  +4,064.7 ps  +50.5 ps    +34.8 ps
``ID`` bit 1 register       +4,149.0 ps  +4,054.9 ps  +50.3 ps    +102.1 ps
==========================  ===========  ===========  ==========  ==========

The design's worst setup and hold do not move: +17.8 ps at SS on the path
from ``u_seed`` to the central channel and +10.8 ps at FF in ``u_reduce``,
as in release 1.2.

5 Own Checks
============

On the revision's final netlist and DEF, from the patched copy:

* Cell audit: SLVT 11.4%, no removed cell; spare gates used and left by
  place: register block 2 of 45 used, south strip 9 of 180, central channel
  0 of 180.
* Scan shift through every chain: 17 chains, 0 bits wrong, 54 spare
  flip-flops off the chains, as in release 1.2.
* Four-state reset check: PASS on the patched RTL and on the revision's
  netlist with the lane's final netlist (0 unknown outputs in 400 idle core
  cycles).
* Flat timing: setup +25.2 ps, hold +37.8 ps (SS) and +11.1 ps (FF), as in
  release 1.2.

6 Setup Margin of Release 1.2 (analysis only)
=============================================

The top's setup margin fell from +63.5 ps (release 1.1) to +17.8 ps
(release 1.2) on the path from ``u_seed/base_q[13]`` to
``u_bcast/g_row[1].g_slice[4].slice_q[159]``. Sign-off's figure was
repeated in a timing session on copies of the 1.2 layout with sign-off's
parasitics. The cause is not the spare groups, the decap cells or the
route:

* The path crosses from the south strip to the central channel on one
  202 um net (``net5705``, 200.7 um of it on M5), straight up the 11.9 um gap
  between ``u_lane0`` and ``u_lane1``, with no detour. The gap has no rows, so
  no repeater can stand on it, as in release 1.1.
* No spare cell lies within 5 um of the path. The nearest group is 6 um east
  and 5 um north of the end register. Decap fills free sites after the
  repair on global routes, and the path's cells have not moved since then.
* The repair on global routes downsized the crossing's driver
  ``rebuffer5739`` from ``BUFx8`` (SLVT, as placed) to ``BUFx2`` (RVT),
  169 ps of slew into 20.6 fF. Its hold repair then found the end at
  +3.8 ps against its 15 ps margin and put an ``HB4xp67`` (147 ps, and
  45 ps of wire ahead of it) at the end. Its clock estimate had the capture
  register 46 ps later at FF than sign-off has it. At sign-off the end has
  +121.0 ps of hold at FF, about +55 ps without the hold cell, so the cell
  was not needed. The three routed rounds did not touch either cell.

Swapping cells on the 1.2 layout in memory, with sign-off's parasitics and
nothing saved, gives the following slack at that end.

===================================  ==========  ==========
Change at the end                    Setup SS    Hold FF
===================================  ==========  ==========
As built                             +17.8 ps    +121.0 ps
``HB1xp67`` in place of ``HB4xp67``  +100.7 ps   +75.6 ps
Driver ``BUFx6f`` (RVT)              +81.5 ps    +103.9 ps
Both                                 +150.5 ps   +62.8 ps
===================================  ==========  ==========

A later base-layer release would keep the crossings' drivers at ``BUFx6f``
or stronger (out of the area and threshold recovery), leave the crossings'
hold to the routed rounds, which work on sign-off's wires, or bound their
hold cells to the need, and fit the clock nets' wire values to sign-off as
the signal nets' are. The next ends are at +29.3 ps (another ``HB4xp67``
crossing) and +32.9 ps (a ``BUFx10`` over 43.7 fF), so the top would sit near
+33 ps. A return to +60 ps also needs the bare crossings split, with rows in
the gaps between the southern lanes; that was not measured.

7 Landing Checks
================

With revision 2's three steps (the patched copy, sign-off's lock, design
and bench groups on ``mce_top_rev2``, and the top unit benches from the
copy), ``make test`` in a clean clone of commit 109495f passed 24 of 24 in
20 min 37 s, processor time 11,924 s. The machine was shared with this
run's whole sign-off at 10 jobs, so the time is longer than on an idle
machine; the revision's function sign-off took 237 s and its unit benches
ended at 19:59, before the top's function sign-off at 20:37, which still
sets the length. A clean clone of commit 3552536 then passed 24 of 24 in
19 min 54 s (the whole .ci/run 20 min 0 s), again beside the whole run's DRC.

8 Not Run
=========

* One ``make signoff`` from a clean checkout of all three levels.
* ``make views`` for the revision's top.
* A change held to six masks by fixing the neighbouring wires.
* The revision's coverage and mutants ran only inside the whole run above.
