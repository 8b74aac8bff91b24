..
   ----------------------------------------------------------------------------
   020-release-1.3.rst   Release 1.3: all three levels from a clean checkout
   ----------------------------------------------------------------------------

======================================================================
Run 020: Release 1.3, All Three Levels from a Clean Checkout
======================================================================

1 Result
========

One ``make signoff SIGNOFF_RELEASE=1`` in a fresh clone of commit f71258c,
with ``build/`` linked to an empty cache folder, rebuilt both release 1.2
levels and revision 2 and judged all three by the release bars. It ended
with exit 0 after 4 h 54 min (17:18 to 22:12)::

   SIGNOFF PASS mce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mce_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mce_top_rev2: 31 passed; not applicable: antenna, rebuilt, faults

Each whole run ran with ``--release`` and its record check compared every
figure with ``runs/signoff.csv``: 18 of 18 for the lane and 19 of 19 for
each top, the two release 1.2 levels against run 017's record and the
revision against the record of section 2. The own checks of both
releases passed in the same call (section 5). ``signoff/pending`` holds
no row.

At 18:00, while the lane's whole run and the top's first repair round
ran, the clone was fast-forwarded to commit 7148452, which adds the record
rows of ``mce_top_rev2`` (section 2), the rule for the revision's views and
documents. None of these files is an input of a stage or of a whole run's
key other than the revision's record rows, which its whole run reads and
which the clone did not yet have: the sub-make that ran the two top whole
runs started at 19:26 from that commit. Every later commit up to the tag
changes only documents and run records.

The rebuilt final DEFs equal those of run 018's build (and, for the
revision, run 019's), byte for byte::

   sha256 of 6_final.def                                              level, variant
   20ea8e3653f6ac14753b21ea6dfd1078571f137a96a319b272559b5eb37562ee   mce_lane, base
   fc4f5f751ca5a78381a9a5f2a31586aa96d9c7876926a5fab9b9aac10c982eae   mce_lane, eco (final)
   5edcab1ffcc9c6a22a38e75cc80dd1ea3f3156e84cdc5a89cfeca2be4af865b7   mce_top, eco3 (final)
   e11cb768715cc2a69da2016d6661b06358b4ecb0a47c976cb0d1ef84530bf7c7   mce_top, rev2

So the release 1.2 databases are rebuilt unchanged by the frozen scripts,
and the revision's change is the same on the rebuilt top.

2 Record of Revision 2
======================

Sign-off's release bars compare the figures with ``runs/signoff.csv``,
and the record must be written in a run of its own. Before this run,
``signoff run signoff/mce_top_rev2.toml --record`` with every check but
DRC (``--only``, 6 jobs, 33 min) on run 019's build, whose revision layout
has the checksum above, wrote 17 figures of ``mce_top_rev2`` (commit
7148452). All 27 checks that it ran passed. The figures equal release
1.2's but for the following:

==============================  ==============  ==============
Figure                          Release 1.2     Revision 2
==============================  ==============  ==============
``setup_slack_ns``              0.017786        0.017806
``hold_slack_ns``               0.010779        0.010779
``power_mw``                    233.361         233.355
``wire_length_um``              810,119         810,516
``synth_cells``                 14,100          14,078
``bench_cycles``                5,991           6,159
``bench_window_start_ns``       1,311           1,521
``bench_window_end_ns``         6,508           6,718
==============================  ==============  ==============

The bench runs 168 cycles longer and its workload window starts 210 ns
later because the host first polls ``STATUS`` bit 16 and writes
``LANE_ENABLE``; the window is as long, and the throughput is the same 671
path steps per 1,000 cycles.

3 Stages
========

The stages, read from the time stamps of the build's files, are listed in
the following table. The recording run of section 2 shared the machine
until 17:52, and the landing checks of section 7 from 21:55.

=====================================  ==============  ===========================================
Stage                                  Time            Outcome
=====================================  ==============  ===========================================
Library, lane synthesis to GDS         17:18 to 17:22  routed clean
Lane judge                             17:22 to 17:57  as in run 018
Lane repair, views, top placement      17:57 to 17:59  lane final DEF as run 018's
Lane whole run, release                17:59 to 18:52  SIGNOFF PASS, 29 passed, record 18 of 18
Top to GDS                             17:59 to 18:14  routed clean
Top judges and rounds 1 to 3           18:14 to 19:24  73, 12, 1 and 0 pins over the slew limit
Revision 2 change and synthesis        19:24 to 19:26  11 spare gates, 35 nets routed again
Top whole run, release                 19:26 to 21:13  SIGNOFF PASS, 31 passed, record 19 of 19
Revision 2 whole run, release          19:26 to 21:48  SIGNOFF PASS, 31 passed, record 19 of 19
Own checks, pictures                   21:48 to 21:55  all pass; pictures unchanged
Revision 2 own checks                  21:55 to 22:12  all pass; 12 layers differ
=====================================  ==============  ===========================================

DRC took 6,373 s of the top's whole run at 8 jobs and 8,457 s of the
revision's at 6 jobs, side by side (run 018: 4,092 s for the top alone at
12 jobs). The top's first round inserted 10 hold buffers, as in runs 017
and 018.

4 Revision 2
============

4.1 Spares, nets and masks
--------------------------

The change on the rebuilt top picked the spare gates of run 019, section 2,
with the same distances, and the DEF is the same file. The spares, each
with its place and its distance to the register that it feeds:

===============================  ======  ==============  ========  ===================================
Spare gate                       Cell    Place           Distance  Joins
===============================  ======  ==============  ========  ===================================
``spare_register_block_2_nor2``  NOR2x1  register block  1.9 um    ``u_csr/rdata_q[0]`` (``ID`` bit 0)
``spare_register_block_2_ao22``  AO22x1  register block  5.5 um    ``u_csr/rdata_q[1]`` (``ID`` bit 1)
``spare_south_strip_0_nor2``     NOR2x1  south strip     37.2 um   ``u_csr/rdata_q[1]`` (``ID`` bit 1)
``spare_south_strip_0_oa21``     OA21x2  south strip     3.0 um    ``lane_enable_q[0]``
``spare_south_strip_0_oa22``     OA22x2  south strip     4.4 um    ``lane_enable_q[1]``
``spare_south_strip_0_and2``     AND2x2  south strip     2.9 um    ``lane_enable_q[2]``
``spare_south_strip_0_ao21``     AO21x1  south strip     6.0 um    ``lane_enable_q[3]``
``spare_south_strip_0_ao22``     AO22x1  south strip     7.5 um    ``lane_enable_q[4]``
``spare_south_strip_1_oa21``     OA21x2  south strip     28.3 um   ``lane_enable_q[5]``
``spare_south_strip_1_and2``     AND2x2  south strip     27.7 um   ``lane_enable_q[6]``
``spare_south_strip_1_oa22``     OA22x2  south strip     27.2 um   ``lane_enable_q[7]``
===============================  ======  ==============  ========  ===================================

Sign-off's frozen check found the base layers, ports, pins, pin order and
outline unchanged (5 of 5), and its goals measured 0 cells added, removed,
moved and resized and 84 nets rerouted (7 of 7 goals met): the 35 nets
whose pins changed and 49 neighbours that the detailed router moved. No
clock net is among them. The spare gates left: register block 43 of 45,
south strip 171 of 180, central channel 180 of 180.

The XOR of each GDS layer against the rebuilt release 1.2 top (``make
rev2-layers``, in the same call) gives the 12 layers of run 019, section
3, with the same shape counts: M2 to M7 and V1 to V6. The base layers, M1,
V7, M8, V8 and M9 do not change, so the change is 12 masks.

4.2 Timing, power, drop, DRC and LVS
------------------------------------

=========================  =====================  =====================
Figure                     Release 1.2 (top)      Revision 2
=========================  =====================  =====================
Setup, worst (SS)          +17.8 ps               +17.8 ps (+17.806)
Hold, worst (FF)           +10.8 ps               +10.8 ps
Power                      233.36 mW              233.35 mW
Static drop                1.76% (12.3 mV)        1.76% (12.3 mV)
Wire length                810,119 um             810,516 um
Router violations          0                      0
DRC                        pass, 388 windows      pass, 388 windows
LVS (traced to pins)       pass, 7 of 7           pass, 7 of 7
Coverage, lines/branches   95.1% / 91.5%          95.1% / 91.5%
Mutants, all/control       90% / 85%              90% / 85%
=========================  =====================  =====================

The worst setup path is the release 1.2 path from ``u_seed`` to the
central channel (run 019, section 6) and the worst hold end is in
``u_reduce``; neither is near the change. DRC ran sign-off's sample of 388
of the die's 1,936 windows; 548,411 markers in 15 rules that the kit's
stock blocks break too were not judged (548,413 at the release 1.2 top, in this run as in
run 017).

The slack of the changed registers, timed one corner a session on the
parasitics of this run's two whole runs (``make rev2-paths``, run after
``make signoff`` in the same build in 37 s, since it is not one of the
revision's own-check targets), is listed in the following table, worst of
each group. It equals run 019's.

==========================  ===========  ===========  ==========  ==========
Endpoints                   Setup SS     Setup SS     Hold FF     Hold FF
                            release      revision 2   release     revision 2
==========================  ===========  ===========  ==========  ==========
``LANE_ENABLE`` bits 0-7    +675.4 ps    +524.8 ps    +44.4 ps    +59.6 ps
``ID`` bit 0 register       +4,174.5 ps  +4,064.7 ps  +50.5 ps    +34.8 ps
``ID`` bit 1 register       +4,149.0 ps  +4,054.9 ps  +50.3 ps    +102.1 ps
==========================  ===========  ===========  ==========  ==========

The ``LANE_ENABLE`` bits run on ``core_clk`` at 1.25 ns and keep over
520 ps of setup; the ``ID`` bits on ``reg_clk`` at 10 ns.

5 Own Checks
============

In the same call, on the rebuilt final layouts:

* Cell audit: lane 57,041 cells, SLVT 5.6%, 1,054 spare cells (1.55%), no
  removed cell; top SLVT 11.4%, 459 spare cells (1.41%), no removed cell;
  revision 2 SLVT 11.4%, no removed cell, spare gates used and left by
  place as in section 4.1.
* The lane's floorplan check: 42 of 42 and 20 of 20 spare groups, chains
  of 1,905 and 1,906 cells.
* Scan shift through every chain: lane 7,746 scan cells (124 spare, off the
  chains), top and revision 2 4,378 (54 spare, off the chains); all chains
  shift without a wrong bit.
* Four-state reset check on the revision's patched RTL and its netlist:
  pass.
* Flat timing, release 1.2 and revision 2::

     Level        Mode   Corner  Setup WNS  Hold WNS
     mce_top      func   slow         25.2      37.8
     mce_top      func   fast        328.5      11.1
     mce_top_rev2 func   slow         25.2      37.8
     mce_top_rev2 func   fast        328.5      11.1
     mce_top_rev2 shift  slow       4890.1      37.8

  In shift mode the revision's worst setup end is ``u_csr/rdata_q[1]``
  (4,890.1 ps, release 1.2 4,918.3 ps at ``u_csr_cdc/aborted_q``), the
  ``ID`` bit 1 path through the south strip's NOR2. The ``reg_clk``
  reference register at SS is ``u_csr/rdata_q[8]`` in the revision and
  ``u_csr/rdata_q[30]`` in release 1.2, at the same mean arrival of
  122.5 ps (Magdalena-MCE Integration Notes, section 12).

6 Views
=======

``make views`` (commit 4703c4e) was run on run 019's build, whose layouts
have the checksums of section 1: it wrote the revision's top views into
``build/views/mce_top_rev2`` in 79 s. Its LEF equals release 1.2's, its GDS
places the lanes 8 times drawn as in the lane's GDS, its netlist holds
4,378 scan flops. The register port's arcs differ by up to 28.2 ps at SS
(Magdalena-MCE Integration Notes, section 12). The rule for release 1.2's
top, now shared by both tops, wrote its views on the same build with its
checks passing (the lanes placed 8 times as drawn, 4,378 scan flops). The
views were not written again from this run's build, whose layouts are the
same files.

7 Landing Checks
================

``make test`` in a clean clone of commit 7148452 (``.ci/run`` with an
empty ``HOME``) passed 24 of 24. The run started at 21:55, while this run's
last own checks (the revision's flat timing and the GDS XOR on four
threads) still ran: the runner read 20 min 34 s (the whole ``.ci/run``
20 min 42 s), processor time 13,716 s. The top's function sign-off set the
length (1,117 s); the revision's top unit benches, which wait for its
threads, ended 2 min after it.

A second clean clone of the same commit, started at 22:17 on the machine
with nothing else running, passed 24 of 24 in 16 min 56 s by the runner
(the whole ``.ci/run`` 17 min 3 s), processor time 11,494 s: within the
20-minute aim with revision 2's three steps. The top's function sign-off
took 920 s, the revision's 225 s, and its top unit benches ended at
16:56.


8 Not Run or Open
=================

* A change held to fewer masks: the detailed router moves neighbouring
  wires on M5 to M7, and holding them as special nets was not tried
  (run 019, section 3).
* The top's setup margin stays at 17.8 ps in both revisions (run 019,
  section 6); only a base-layer release changes it.
* DRC is sign-off's fixed sample of windows (388 of 1,936 at each top, 44
  of 220 in the lane).
* The recording run of revision 2 left out DRC; the release run here ran it.
* The kit gives no capacitance for its decap cells.
* One clean run of a single commit without the fast-forward of section 1;
  it would take about five hours more and was not repeated.
* ``make rev2-paths`` is not one of the revision's own-check targets that
  ``make signoff`` calls; it ran after it in the same build.
* The tags ``v1.0`` and ``v1.1`` are not in this repository, and the
  commits that they mark are not recorded, so they were not made again;
  ``v1.2`` was set on commit 0973786, which run 018 records as its tag.
