..
   ----------------------------------------------------------------------------
   012-top-rebuild-and-signoff.rst   Top rebuilt from placement, and signed off
   ----------------------------------------------------------------------------

==============================================
Run 012: Top Rebuilt from Placement, Sign-off
==============================================

1 Result
========

The top was rebuilt from placement on the lane of run 010 with three
changes: the scan stitch that puts each synchronizer's first stage directly
ahead of its second, a supply grid whose stacks keep to the M6 and V7 rules,
and repair rounds that size buffers, repair setup and route until clean. The
layout of commit 81c2c46 (the scripts are unchanged at d7368cd) then passed
the whole sign-off run. The run's lines and figures are in section 5.

2 Scan Stitch
=============

Run 011 failed crossings because the stitch had put
``u_csr_cdc.u_request_sync.stage1_q`` ahead of lane 0's ``scan_in[0]``.
The stitch now takes the five first stages out of their chains and puts each
directly ahead of its own second stage; the chains hold 264 to 265 core flops
(89 on ``reg_clk``). Crossings passed 6 of 6, and the shift simulation
through the 17 chains of the final netlists passed (4,075 to 4,076 cells a
core chain with the lanes' chains, 89 on chain 16, no wrong bit).

3 Supply Grid
=============

A DRC of the old top (388 sampled windows of 1,936, 54 minutes) found two
rules broken by the stacks from the lanes' and the top's M5 straps to the
1.6 um M8 straps: ``M6.W.2`` (3,847 markers; the stacks' M6 pieces stood
1.5 um tall, against 0.64 um allowed across M6's direction) and
``V7.M7.EN.1`` (355 markers; the grid builder put 21 rows of V7 over 20 rows
of V6, so the end cuts of V7 lay outside the M7 piece). The sign-off drop of
that grid was 1.94% on VDD (limit 2%).

==================================  ===========  ===========  ================
Grid                                Drop VDD     Drop VSS     Stack rules
==================================  ===========  ===========  ================
One 1.6 um M8 strap, 20-row stacks  1.94%        1.90%        both broken
One 1.6 um M8 strap, 5-row stacks   2.58%        2.52%        met (own probe)
Four 0.48 um M8 straps, 6 rows      1.76%        1.20%        met; DRC passes
==================================  ===========  ===========  ================

Each rail's strap is now four straps of 0.48 um at 0.6 um: below 0.5 um of
width the M8 spacing rule asks 0.04 um, from 0.5 um it asks 0.5 um, and the
grid builder left out straps 0.06 and 0.2 um apart. Each crossing of a rail
has 24 rows of cuts. The 280 stacks (of 63,410) at the ends of M5 straps
that had more V7 than V6 rows are removed with their M6 patches and
single-cut V5 vias; with the single-cut vias left in, the router reported 32
M6 area faults, none after. A DRC of the rebuilt base layout (before the
single-cut vias were removed) passed every judged rule in 75 minutes; its
one failure was the stale pending row of the top's DRC.

The stack rules were checked by a probe of the placed database (M6 piece
height, V7 cuts with 11 nm of M7 on two opposite sides), which read 1.536 um
and 38,708 bad cuts on the old grid and 0.444 um and none on the new; the
probe is not part of the project's checks, and the DRC of sign-off is the
judge.

4 Repair Rounds
===============

Each round reads the parasitics of a sign-off run of timing and layout on
the layout before it. Rounds now size every buffer still driving a net over
the slew limit to ``BUFx16f`` before widening the nets left over, leave the
wire of a net widened earlier, repair setup on sign-off's wires when it is
under 10 ps, and call the detailed route again while violations remain. On
the five-row grid, the third round's first call left 146 violations on M7
over ``u_lane2`` and the second call none. The figures of this build are in
the following table (setup at SS and hold at FF, func; rounds 2 and 3 as the
round itself read them on the run before it).

==============  =========  =========  ==========  ====================  ==============
Layout          Setup      Hold       Slew over   Next round's changes  Sign-off run
==============  =========  =========  ==========  ====================  ==============
Routed base     +37.7 ps   +9.2 ps    56 pins     50 sized, 10 wide     3
Round 1         +13.1 ps   +15.3 ps   5 pins      1 sized, 1 wide       5
Round 2         +13.3 ps   +15.3 ps   2 pins      2 sized, 1 wide       6
Round 3         see 5      see 5      none        -                     whole run
==============  =========  =========  ==========  ====================  ==============

5 Whole Run
===========

The whole run, ``signoff run signoff/mce_top.toml -j 12 --record``, read the
layout of round 3 with the lane as a hardened block. (A first start of it
was stopped: a stage started beside it rewrote the top's GDS during the run,
and its LVS read a GDS that did not match the database.)

It took 56 minutes, most of it in the DRC. Its lines read::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 172 s
   PASS  electrical   13 of 13 items passed, 166 s
   PASS  slack        36 of 36 items passed, 168 s
   PASS  crossings    6 of 6 items passed, 182 s
   PASS  clocks       16 of 16 items passed, 414 s
   PASS  gatesim      22 of 22 items passed, 645 s
   PASS  mutants      2 of 2 items passed, 1015 s
   PASS  ir           2 of 2 items passed, 1067 s
   PASS  lvs          7 of 7 items passed, 1273 s
   PASS  drc          3 of 3 items passed, 3335 s
           note: the deck ran on 388 of the die's 1936 windows
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=14074 die_area_um2=1.9011e+05 core_area_um2=1.0319e+05
            cell_area_um2=3868.8 wire_length_um=8.1112e+05 power_mw=233.46
            period_ns=1.25 setup_slack_ns=0.013421 hold_slack_ns=0.015342
   SIGNOFF PASS mce_top: 30 passed; not applicable: antenna, rebuilt,
            faults, record

The main figures are listed in the following table.

==============================  ===============================================
Item                            Value
==============================  ===============================================
Setup slack, SS                 +13.4 ps (``u_reduce`` lane 4 second beat to
                                ``quad_q``)
Hold slack, FF                  +15.3 ps (``u_bcast`` beat counter, scan path)
Slew, worst pin at SS           317 ps (limit 320 ps)
Clock arrival, port skew        420 ps mean at SS (``core_clk``), 24.7 ps
Static drop                     1.76% VDD (12.3 mV at lane 4), 1.20% VSS
Power (workload, TT)            233.5 mW, eight lanes at 29.0 mW each
DRC, LVS                        pass (388 sampled windows), pass (32,403 nets)
==============================  ===============================================

The pending rows of the top (DRC not run, no record, the synchronizer in
the scan chain) were removed before the run, since nothing fails under them.

6 Flat Timing and Own Checks
============================

Flat timing (``make flat-timing``: both final netlists, the top's and the
lane's SPEF from the flow, each mode and corner in a session of its own)
reads as in the following table.

==============  =============  ============  ====================================
Mode, corner    Setup WNS      Hold WNS      Worst ends (setup, hold)
==============  =============  ============  ====================================
func, SS        +42.0 ps       +38.1 ps      lane 3 ``u_icdf``, lane 3 ``u_ctrl``
func, FF        +307.2 ps      +10.1 ps      ``scan_out[15]``, ``result_data[1]``
shift, SS       +4902.9 ps     +38.1 ps      ``u_csr_cdc``, lane 3 ``u_ctrl``
shift, FF       +5320.2 ps     +10.1 ps      ``u_csr_cdc``, ``result_data[1]``
==============  =============  ============  ====================================

The cell audit of the final netlists found no removed cell, with SLVT at
6.6% in the lane and 10.1% in the top (limit 32%). The scan shift through
every chain of both final netlists passed.
