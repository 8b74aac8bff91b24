..
   ----------------------------------------------------------------------------
   021-revision-2-four-masks.rst   Revision 2 in four masks, every other wire held
   ----------------------------------------------------------------------------

======================================================================
Run 021: Revision 2 in Four Masks, Every Other Wire Held
======================================================================

1 Result
========

Revision 2 was made again on the release 1.2 top, with the spares of
release 1.3 and every wire that the change does not own held in place. The
change now takes four masks, V1, M2, V2 and M3, where release 1.3 took
twelve (M2 to M7 and V1 to V6). No cell is added, removed, moved or resized,
and 35 nets are rerouted, all of them nets whose pins the change alters
(release 1.3: 84, of which 49 neighbours that the router moved).

The work ran on run 020's build, whose release 1.2 top is byte for byte
run 018's (sha256 of ``eco3/6_final.def`` 5edcab1f...). The changed scripts
are in commits b13bd9a and ad22b88, the sign-off configuration in 2fc2051.
The revision's final DEF has sha256 a0fa729ac8b2e6be004ae456204920b72953bb0234c00755cc64192f97dfb46a,
and a second run of the three sessions at the same thread count (8) wrote
the same file.

The revision's whole sign-off run with ``--record`` (``signoff run
signoff/mce_top_rev2.toml --record -j 12``, 87 min) ended with::

   SIGNOFF PASS mce_top_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

and wrote its 17 figures to ``runs/signoff.csv`` (commit a33dfd1). The own
checks of the revision passed on the same layout (section 4.3). Release
1.4's one-go run, ``make signoff SIGNOFF_RELEASE=1`` from a clean checkout
of one commit, was not run (section 6).

2 Attempts
==========

The router of this flow moves neighbouring wires to clear its violations,
and neither a FIXED wire type nor dont_touch stops it. Three ways to hold
them were tried on the same edited top, each routing the changed nets in a
scratch session read from the DEF, in which every other net was made
special, its wire turned into special wiring of the same shapes (30,089
nets, 871,100 shapes). All three routed with no violation in under 10 s.

============================  ==================  ==================  ==================
Figure                        1: whole nets,      2: kept wires,      3: kept wires,
                              M2-M3               layers M2-M3        layers M2-M4
============================  ==================  ==================  ==================
Changed nets' old wires       destroyed           kept, cut back      kept, cut back
Routing layers                M2-M3               M2-M3               M2-M4, new wires
                                                                      asked on M2-M3
First pass, violations        25                  39                  15
Passes to none                6                   4                   6
Neighbouring wires moved      0                   0                   0
Kept shapes moved             (none kept)         266                 77
Frozen, M4 and V3             5 nets changed      not judged          unchanged
Frozen, M5 to M9, V4 to V9    unchanged           not judged          unchanged
GDS layers changed            6 (V1, M2, V2,      not judged          4 (V1, M2, V2,
                              M3, V3, M4)                             M3)
============================  ==================  ==================  ==================

* Attempt 1 destroyed each changed net's wire and routed the 35 nets again
  on M2 and M3. No neighbour moved, and sign-off's frozen check (``--only
  frozen``) found M5 to M9 unchanged, but five changed nets (``u_csr/_049_``,
  ``_052_``, ``_055_`` and the tie-low nets of two spare groups) had used M4
  in release 1.2, so removing their old wires changed M4 and V3: 21 V3 and
  9 M4 shapes in the GDS XOR, six masks.
* Attempt 2 kept each existing net's wire, cut back from the pins that left
  it (section 3), so that the router had only to join the new pins. With
  routing layers M2 and M3 the router routed anew every net with a kept wire
  above M3: 266 kept shapes moved, and the five nets' M4 wires were routed
  again on M2 and M3, which would again change M4 and V3. It was not carried
  to GDS.
* Attempt 3 kept the cut-back wires, let the routing layers reach M4, the
  highest layer of a kept wire, and asked the changed nets' new wires to stay
  on M2 and M3. The router moved 77 shapes of the changed nets' own kept
  wires on M2, M3, V1 and V2, none on M4 or V3, and added none on M4. This
  is the change kept.

3 The Change
============

3.1 Sessions
------------

``make rev2-top`` runs three sessions of the flow:

* ``flow/mce_top/rev2.tcl`` loads the release 1.2 top, joins the spares by
  query and distance as in release 1.3, and cuts each changed net's wire back
  to the part that still joins the pins it keeps. A wire is read element by
  element (segment, via or patch); an element that meets a pin that stays is
  kept, and every other element that meets one other element or none is cut,
  and so is one on a pin that left whose neighbours meet without it, until
  none is. The kept part must be one piece and meet no pin that left. It
  writes the edited database and its DEF.
* ``flow/mce_top/rev2_route.tcl`` reads the edited DEF with the LEFs, makes
  every other net special with its shapes as special wiring, and routes the
  35 nets (global and detailed route), then writes their wires step by step.
* ``flow/mce_top/rev2_splice.tcl`` loads the edited database, gives each
  changed net the routed wire, and writes the final database, the SDC and
  the flow's parasitics.

Each session stops with an error where a net is not what it expects (a
changed net without a wire, a wire step that it does not copy, a kept wire
that falls apart or still meets a pin that left, a violation left).

3.2 Nets and their wires
------------------------

Of the 35 nets, 11 are the spares' new outputs and have no wire before the
route. Two (``u_csr/_057_`` and ``_060_``, the outputs of the gates whose
loads moved to the spares) keep one pin and no wire. The others kept part
of their wire, as listed in the following table for those that lost or
gained pins.

================================  ===========  ===========  =======================
Net                               Elements     Pins kept    Change
                                  kept
================================  ===========  ===========  =======================
``spare_register_block_2_lo``     71 of 81     18           3 pins left
``spare_register_block_2_hi``     45 of 51     12           3 pins left
``spare_south_strip_0_lo``        68 of 74     17           4 pins left
``spare_south_strip_0_hi``        47 of 58     7            8 pins left
``spare_south_strip_1_lo``        63 of 66     20           1 pin left
``spare_south_strip_1_hi``        45 of 56     10           5 pins left
``u_csr/_049_``                   91 of 91     16           1 pin joins
``u_csr/_052_``                   64 of 64     14           1 pin joins
``u_csr/_055_``                   70 of 70     13           1 pin joins
``u_core_regs/_0208_``            3 of 3       2            8 pins join
``u_core_regs/_0217_`` to         1 of 5 or 6  1            D pin left, spare
``_0231_`` (8 nets)                                         joins
================================  ===========  ===========  =======================

The route kept 30,089 nets as special wiring. The global router routed 19
nets (the others were already whole or needed only their pins joined), and
the detailed router's passes read:

====  ==========  ====================================================
Pass  Violations  By layer
====  ==========  ====================================================
0     15          M2: 5 spacing, 6 shorts; M3: 3 spacing; V3: 1 cut
1     8           M2: 3 spacing; M3: 3 spacing, 1 short; V3: 1 cut
2     4           M2: 1; M3: 2; V3: 1
3     3           M2: 1; M3: 1; V3: 1
4     3           as pass 3
5     0
====  ==========  ====================================================

A repeat of the route with a violation report after every pass (same
wires, byte for byte) shows the eight of pass 1: four spacings to held
wiring (``rev2_lane_enable_d5``, ``d7`` and twice ``u_core_regs/_0208_``),
a short and a spacing between ``u_core_regs/_0208_`` and
``spare_south_strip_0_hi``, a spacing between ``u_core_regs/_0219_`` and
``_0208_``, and a cut spacing within ``u_core_regs/_0227_`` on V3. Held
wiring cannot move, so each class was cleared by rerouting the changed
nets themselves: the spacings to held wiring by new paths of the new wires,
the shorts and spacings between changed nets by moving their kept M2 and
M3 shapes, and the V3 cut spacing by moving the new via away from the kept
one. The report after pass 0 is not written by the router.

The new wires run on M2 and M3 only, so the long ones step between the two
layers: ``rev2_lane_enable_d5`` to ``d7`` and ``rev2_id_bit1`` take 42 to
44 V2 vias each over 27 to 37 um.

3.3 Masks
---------

The XOR of each GDS layer against the release 1.2 top (``make
rev2-layers``) gives:

=========  =========  =================  ======================
Layer      Shapes     Area (um2)         Release 1.3 shapes
=========  =========  =================  ======================
V1         59         0.02               129
M2         333        6.37               399
V2         557        0.18               671
M3         277        2.56               441
V3         0          0                  264
M4         0          0                  143
V4 to M7   0          0                  74
=========  =========  =================  ======================

M1 and the base layers do not change. Sign-off's frozen check, with
``layers`` M4 to M9, V3 to V9 and the pad layer, passed 19 of 19 items with
35 nets rerouted. With M1 listed as well it fails on 33 changes, each a new
or removed V1 via (for example ``rev2_id_bit0``, a via new at 133.947,
15.201), since it counts a via's landing on M1 as a change of M1; each
landing lies inside the cell pin that it meets, and the M1 mask's XOR is 0.
M1 is therefore left out of ``layers``, and ``make rev2-layers``, which now
fails when a layer outside V1, M2, V2 and M3 differs, judges it. That check
was seen to fail on a bad input: run with release 1.3's revision GDS (run
020's change) as the layout after, it exited 1 naming V3, M4, V4, M5, V5,
M6, V6 and M7 (15 min).

4 Sign-off
==========

4.1 Whole run
-------------

The whole run read the layout of section 1 with the configuration of
commit 2fc2051, on 12 jobs beside the own checks and views of this run.
Every check passed; the ones that bear on the change read:

==============  ==========================================================================
Check           Result
==============  ==========================================================================
``frozen``      19 of 19: base layers, ports, pins, pin order, outline; M4 to M9, V3 to V9
                and Pad, 0 changes each
``goals``       7 of 7: cells added, removed, moved and resized 0; nets rerouted 35 (at
                most 35); 671 path steps per 1,000 cycles; die 190,114 um2
``equiv``       6 of 6: the final netlist equals the patched RTL's synthesis
``rtl``         6 of 6: the final netlist equals the patched RTL
``slack``       36 of 36: setup +17.7 ps (SS, func), hold +10.8 ps (FF)
``ir``          VDD 1.76% (12.3 mV, lane 4), VSS 1.20% (8.42 mV, lane 3), at most 2%
``power``       233.35 mW at TT on the workload
``drc``         388 of 1,936 windows, 0 violations, 5,217 s at 12 jobs
``lvs``         traced: 0 shorts, 0 of 30,126 nets open, 513 port labels on their pins
==============  ==========================================================================

Against release 1.3's record, two figures moved: ``setup_slack_ns`` 0.017806
to 0.017715 and ``wire_length_um`` 810,516 to 810,577. The other 15 are the
same. The worst setup and hold ends of ``func`` are release 1.2's
(``u_seed/base_q[13]`` to ``u_bcast/g_row[1].g_slice[4].slice_q[159]``
at SS, the scan step into ``u_reduce/g_lane[4].first_data_q[23]`` at FF).
In ``shift`` the worst setup end moves from ``u_csr_cdc/aborted_q``
(4,929 ps) to ``u_csr/rdata_q[1]`` (4,911 ps).

4.2 Changed registers
---------------------

``make rev2-paths`` on the whole runs' parasitics (release 1.2's from run
020's build) gives the worst of each group:

==========================  =============  =============  =============
Slack                       Release 1.2    Release 1.3    Release 1.4
==========================  =============  =============  =============
``LANE_ENABLE`` setup, SS   +675.4 ps      +524.8 ps      +518.5 ps
``LANE_ENABLE`` hold, FF    +44.4 ps       +59.6 ps       +59.7 ps
``ID`` bits setup, SS       +4,149.0 ps    +4,054.9 ps    +4,043.7 ps
``ID`` bit 0 hold, FF       +50.5 ps       +34.8 ps       +34.7 ps
``ID`` bit 1 hold, FF       +50.3 ps       +102.1 ps      +107.5 ps
==========================  =============  =============  =============

The changed registers keep their setup and hold with the change on M2 and
M3 alone; the long new wires' steps between the two layers cost the
``LANE_ENABLE`` bits 6.3 ps of setup against release 1.3. The revision's
views (``make views``) show the register port's arcs growing by up to
48.2 ps at SS (Magdalena-MCE Integration Notes, section 12).

4.3 Own checks
--------------

On the same layout, ``make audit-rev2 scan-rev2 xcheck-rev2
flat-timing-rev2`` (4 min) and ``make rev2-layers`` passed: cell audit with
SLVT 11.4% and no removed cell, the scan shift through every chain, the
four-state reset check on the patched RTL and netlist, flat timing with
setup +25.2 ps (SS) and hold +37.8 ps (SS) and +11.1 ps (FF), and the XOR
of section 3.3.

5 Checks of this Run
====================

* Every ``.rst`` file of the repository was parsed with docutils 0.19
  (``docutils.core.publish_doctree`` on each file, warnings and errors
  collected): runs 013 and 014 held malformed tables, which were widened
  (commit c5b0172); after that all 28 files parse with no message.
* The three sessions were run twice at 8 threads and wrote the same DEF,
  and once more through ``make rev2-top`` after the commit that puts the
  net-layer setting into ``tools/`` (the same DEF again).
* Landing checks: ``.ci/run`` with an empty HOME in a clean clone of commit
  593f718 passed ``make test`` 24 of 24 in 18 min 14 s (18 min 22 s in
  all), within the 20-minute aim; ``make rev2-top`` ran beside it for its
  first two minutes.

6 Not Run
=========

* Release 1.4's ``make signoff SIGNOFF_RELEASE=1`` from a clean checkout
  of one commit was not run: it takes about five hours. Release 1.4 is not
  tagged, and release 1.3 stays the signed-off release.
* The three sessions ran on run 020's build, not on a clean checkout. The
  release run will rebuild them from the release 1.2 top that it rebuilds.
* The first pass's violations are known by class and layer only: the router
  writes its report from the second pass on.
* ``make rev2-paths`` is not one of the own checks of ``make signoff``; it
  was run by hand on the whole runs' parasitics (26 s).
* A ``make rev2-top`` alone in a clean clone of commit 7f0a32f with an
  empty build (2 h 13 min) rebuilt the lane's final DEFs equal to run 018's,
  but a different top, and the change then stopped, as it should, at its
  check of the ``ID`` logic (FLW-0977). The lane's views were written before
  the lane's final SPEF existed, so they took extracted wires instead of
  that SPEF, and the top placed on them differs. ``make signoff`` makes
  ``eco-lane``, which writes that SPEF, before the views, as in runs 018 and
  020, so it is not affected; the missing dependency of the lane's views on
  the SPEF was not mended in this run.
