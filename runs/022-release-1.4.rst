..
   ----------------------------------------------------------------------------
   022-release-1.4.rst   Release 1.4: all three levels from a clean checkout
   ----------------------------------------------------------------------------

======================================================================
Run 022: Release 1.4, All Three Levels from a Clean Checkout
======================================================================

1 Result
========

One ``make signoff SIGNOFF_RELEASE=1`` in a fresh clone of commit d722cbe,
with ``build/`` linked to an empty cache folder, rebuilt both release 1.2
levels and revision 2 in four masks, and judged all three by the release
bars. The clone was not moved to another commit during the run. It ended
with exit 0 after 4 h 13 min (04:35 to 08:48)::

   SIGNOFF PASS mce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mce_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mce_top_rev2: 31 passed; not applicable: antenna, rebuilt, faults

Each whole run ran with ``--release``, and its record check compared every
figure with ``runs/signoff.csv``: the lane and release 1.2's top against
run 017's record, and the revision against run 021's (commit a33dfd1). The
own checks of both releases passed in the same call (section 4).
``signoff/pending`` holds no row.

The rebuilt final DEFs equal those of runs 018, 020 and 021, byte for
byte::

   sha256 of 6_final.def                                              level, variant
   20ea8e3653f6ac14753b21ea6dfd1078571f137a96a319b272559b5eb37562ee   mce_lane, base
   fc4f5f751ca5a78381a9a5f2a31586aa96d9c7876926a5fab9b9aac10c982eae   mce_lane, eco (final)
   5edcab1ffcc9c6a22a38e75cc80dd1ea3f3156e84cdc5a89cfeca2be4af865b7   mce_top, eco3 (final)
   a0fa729ac8b2e6be004ae456204920b72953bb0234c00755cc64192f97dfb46a   mce_top, rev2

So the release 1.2 databases are rebuilt unchanged, and the change of
release 1.4 is the same on the rebuilt top as in run 021.

Commit d722cbe makes the lane's views wait for the lane's final SPEF,
which the lane's figures step extracts, and adds that SPEF to the views'
key (run 021, section 6). In this run the views were written at 05:12,
after the SPEF (05:11), each from ``6_final.spef``, and they equal the
views of runs 020 and 021 byte for byte (LEF and the three Liberty files).
A dry run (``make -n rev2-top``) in a clean clone with an empty build now
lists the lane's figures step before the views; at commit e502ecc it
listed none.

2 Stages
========

The stages, read from the time stamps of the build's files, are listed in
the following table. Nothing else ran on the machine but the landing checks
of section 5, from 04:36 to 04:53.

=====================================  ==============  ===========================================
Stage                                  Time            Outcome
=====================================  ==============  ===========================================
Library, lane synthesis to GDS         04:35 to 04:38  routed clean
Lane judge                             04:38 to 05:10  as in runs 018 and 020
Lane repair, figures, views            05:10 to 05:12  lane final DEF as run 018's
Lane whole run, release                05:12 to 05:57  SIGNOFF PASS, 29 passed
Top to GDS                             05:12 to 05:24  routed clean
Top judges and rounds 1 to 3           05:24 to 06:30  373, 22 and 3 cells changed
Revision 2 change, patched synthesis   06:30 to 06:34  35 nets routed, every other wire held
Top whole run, release                 06:34 to 08:14  SIGNOFF PASS, 31 passed, record 19 of 19
Revision 2 whole run, release          06:34 to 08:33  SIGNOFF PASS, 31 passed, record 19 of 19
Own checks, pictures                   08:33 to 08:37  all pass; pictures unchanged
Revision 2 own checks                  08:37 to 08:48  all pass; 4 layers differ
=====================================  ==============  ===========================================

The lane's whole run took 45 min, its DRC 1,997 s at 6 jobs. DRC took
5,990 s of the top's whole run at 8 jobs and 7,119 s of the revision's at
6 jobs, side by side (run 020: 6,373 s and 8,457 s). The top's first round inserted 10 hold buffers, as in runs 017,
018 and 020.

3 Revision 2
============

3.1 The change
--------------

The change on the rebuilt top joined the 11 spare gates of run 021 with the
same distances, cut the changed nets' wires back as there, and routed the
35 nets with every other net held as special wiring: the router's first
pass left 15 violations, cleared in six passes by moving 77 kept shapes of
the changed nets themselves, on M2, M3, V1 and V2 (Magdalena-MCE
Integration Notes, section 12.1). Its DEF is run 021's file.

Sign-off's frozen check passed 19 of 19 items, each with 0 changes: the
base layers, ports, pins, pin order and outline, and the layers M4 to M9,
V3 to V9 and Pad. Its goals measured 0 cells added, removed, moved and
resized and 35 nets rerouted, at most 35 (7 of 7 goals). The XOR of each
GDS layer against the rebuilt release 1.2 top (``make rev2-layers``, in the
same call) found 4 of 45 layers changed, with run 021's shape counts: M2
333, V1 59, V2 557 and M3 277. M1 and every other layer do not change.

Every other figure of the revision equals run 021's record: setup +17.7 ps
(0.017715 ns), hold +10.8 ps, 233.35 mW, wire length 810,577 um, static
drop 1.76% (VDD, 12.3 mV at ``u_lane4``) and 1.20% (VSS), DRC 0 violations
on 388 of the die's 1,936 windows, LVS traced with 0 shorts and 0 of 30,126
nets open.

3.2 Changed registers
---------------------

``make rev2-paths``, run after ``make signoff`` in the same build (36 s),
times the changed registers one corner a session on the parasitics of the
two tops' whole runs. The worst of each group equals run 021's:

==========================  =============  =============
Slack                       Release 1.2    Release 1.4
==========================  =============  =============
``LANE_ENABLE`` setup, SS   +675.4 ps      +518.5 ps
``LANE_ENABLE`` hold, FF    +44.4 ps       +59.7 ps
``ID`` bits setup, SS       +4,149.0 ps    +4,043.7 ps
``ID`` bit 0 hold, FF       +50.5 ps       +34.7 ps
``ID`` bit 1 hold, FF       +50.3 ps       +107.5 ps
==========================  =============  =============

4 Own Checks
============

In the same call, on the rebuilt final layouts:

* Cell audit: lane 57,041 cells, SLVT 5.6%, 1,054 spare cells (1.55%), no
  removed cell; top and revision 2 SLVT 11.4%, 459 spare cells (1.41%), no
  removed cell; the revision's spare gates left by place: register block
  43 of 45, south strip 171 of 180, central channel 180 of 180.
* The lane's floorplan check: 42 of 42 and 20 of 20 spare groups.
* Scan shift through every chain: lane 7,746 scan cells (124 spare, off the
  chains), top and revision 2 4,378 (54 spare, off the chains); all chains
  shift without a wrong bit.
* Four-state reset check on the revision's patched RTL and its netlist:
  pass.
* Flat timing, release 1.2 and revision 2::

     Level        Mode   Corner  Setup WNS  Hold WNS
     mce_top      func   slow         25.2      37.8
     mce_top      func   fast        328.5      11.1
     mce_top      shift  slow       4918.3      37.8
     mce_top_rev2 func   slow         25.2      37.8
     mce_top_rev2 func   fast        328.5      11.1
     mce_top_rev2 shift  slow       4870.0      37.8

  The revision's worst ``shift`` setup end is ``u_csr/rdata_q[1]``, the
  ``ID`` bit 1 path; its ``reg_clk`` reference register at SS is
  ``u_csr/rdata_q[22]`` and release 1.2's ``u_csr/rdata_q[30]``, at the
  same mean arrival of 122.5 ps (Magdalena-MCE Integration Notes, section
  12).
* The pictures of both levels and the floorplan were drawn again and equal
  the committed ones.

5 Landing Checks
================

``make test`` in a clean clone of commit d722cbe (``.ci/run`` with an
empty ``HOME``) passed 24 of 24. It ran from 04:36 beside this run's
first stages (the lane's flow and judge): 17 min 19 s by the runner, 17
min 25 s for the whole ``.ci/run``, processor time 10,655 s; the top's
function sign-off set the length (1,040 s).

A second clean clone, of commit 9901d48 (this record's first commit, which
adds only documents and run rows to d722cbe), started at 08:50 on the
machine with nothing else running, passed 24 of 24 in 16 min 38 s by the
runner (16 min 44 s for the whole ``.ci/run``), processor time 11,369 s,
within the 20-minute aim.

6 Not Run or Open
=================

* The top's setup margin stays at 17.8 ps (17.7 ps in revision 2); only a
  base-layer release changes it (run 019, section 6).
* DRC is sign-off's fixed sample of windows (388 of 1,936 at each top, 44
  of 220 in the lane).
* Sign-off's frozen check of revision 2 does not hold M1, since it counts
  each new V1 via's landing as a change of M1; ``make rev2-layers`` judges
  the M1 mask by XOR (run 021, section 3.3).
* The kit gives no capacitance for its decap cells.
* ``make rev2-paths`` is not one of the revision's own-check targets that
  ``make signoff`` calls; it ran after it in the same build.
* ``make rev2-top`` alone from an empty build was not run again after the
  views' dependency was mended; the dry run of section 1 and this run's
  views show the order.
* The tags ``v1.0`` and ``v1.1`` are not in this repository (run 020,
  section 8). The repository held no tag when this run ended, so ``v1.2``
  (commit 0973786) and ``v1.3`` (commit 19fca81) were set again on the
  commits that runs 018 and 020 name, beside ``v1.4`` on commit d722cbe.
