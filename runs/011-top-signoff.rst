..
   ----------------------------------------------------------------------------
   011-top-signoff.rst   Whole sign-off run of the top
   ----------------------------------------------------------------------------

=================================
Run 011: Top Sign-off
=================================

1 Result
========

The whole sign-off run of the top was made on the routed and repaired
layout of run 006 (round 3), with the lane of run 010 as a hardened block,
as ``signoff run signoff/mce_top.toml -j 4 --record``. Timing in both modes
at every corner, clocks, electrical, placement, routing, power, IR drop,
LVS, gate simulation, coverage, bench and mutants passed. Its lines read::

   PASS  slack        36 of 36 items passed, 583 s
   PASS  ir           2 of 2 items passed, 1180 s
   FAIL  lvs          7 of 8 items passed, 992 s
           fail pending/*: nothing fails under the pending row mce_top:lvs
   PASS  gatesim      22 of 22 items passed, 1579 s
   PASS  mutants      2 of 2 items passed, 2933 s
   FAIL  structure    5 of 6 items passed, 35 s
   FAIL  equiv        5 of 6 items passed, 224 s
   FAIL  crossings    2 of 3 items passed, 533 s

LVS failed only on its own stale pending row, which was removed.

2 Causes and fixes
==================

``structure`` listed 26 unread inputs: the two low bits of ``csr_addr``,
which the register map ignores, and the bits of ``csr_wdata`` above 7, which
no register holds. They are allowed in the configuration with that reason,
and the structure check then passed 7 of 7.

``equiv`` and ``rtl`` compared the lanes' ``scan_in`` pins, which the RTL ties
low and the top's scan stitch drives. The configuration now holds them low
for the comparison, as it holds ``scan_en``, and both checks passed (6 of 6
each, in runs of their own).

``crossings`` listed the register port's handshake as unlisted. The
request, acknowledge and core-reset levels are now listed as synchronizers
and the held address, write data and read data as qualified. One fault is
left: the top's scan stitch puts the first stage of the request synchronizer
(``u_csr_cdc.u_request_sync.stage1_q``) ahead of lane 0's scan input, so that
stage feeds a second flip-flop. The stitch must put each first stage
directly ahead of its second stage, and the top rebuilt from placement. This
stands in the pending list.

3 Not run or unchecked
======================

The DRC of the top had not ended when this record was written. A top
rebuilt after the scan fix needs its repair rounds and a whole run again.

Run 012 rebuilt the top from placement with the stitch mended, and its
whole run, DRC included, passed.
