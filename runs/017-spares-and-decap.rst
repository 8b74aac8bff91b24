..
   ----------------------------------------------------------------------------
   017-spares-and-decap.rst   make signoff with spare and decap cells
   ----------------------------------------------------------------------------

========================================================
Run 017: Spare and Decap Cells in Both Levels Signed Off
========================================================

1 Result
========

One ``make signoff SIGNOFF_RECORD=1`` in a fresh clone of commit 3b45d1d,
with ``build/`` linked to an empty cache folder, rebuilt both levels with
their spare groups and decap cells and ran 3 h 18 min. Both whole runs gave
SIGNOFF PASS and recorded their figures::

   SIGNOFF PASS mce_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mce_top: 30 passed; not applicable: antenna, rebuilt, faults, record

The cell audit, the floorplan check and the scan shift simulation passed.
Flat timing failed with -0.3 ps of setup in ``func`` at SS, on a path
inside lane 7, and the call ended with exit 2. The cause was the timer's
delay model in the flat session, not the layout (section 6). After the fix
(commits 99f05f3 to ca2581d, which change only the tool set's scripts and
the flat-timing rule), a second ``make signoff SIGNOFF_RECORD=1`` in the
same checkout, updated to ca2581d, placed both levels again with the same
DEF, redid the top's tree and global route once (a stopped call with the
first version of the fix had rewritten their keys), reused every routed
layout and both whole runs, and ran the own checks and pictures in 6.5
minutes. All passed, and the call ended with exit 0. ``signoff/pending`` holds no row.

Two more clean builds belong to this run. The first call, in a clone of
8da5b3f, passed ``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1``, which the sign-off
command refuses together (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``); its layouts served the
analysis of section 6. A third clone, of fc51991 with the first version of
the fix, gave the same DEF as this run for the lane's base and eco variants,
the top's placement and the top's routed base, and was stopped for time in
the top's first round. The release bars were not run on these layouts.

2 What Changed Since Run 016
============================

Each level carries groups of 17 spare cells (Magdalena-MCE Floorplan and
Clocking, section 8.1), created after global placement with their inputs
tied, the gates dont_touch and the flip-flops on the clock tree and off the
chains: 62 groups in the lane on a 6 x 12 grid and 27 at the top (3 at the
register block, 12 in the south strip, 12 in the central channel). Decap
cells fill the middle of each row gap before detailed routing, four sites
kept free at either end, and the routed repairs now remove and replace only
the fill (section 8.2). The floorplan check counts the lane's groups by
region, the top's placement report counts its groups by place, the cell
audit counts spare and decap cells apart, and the scan shift check leaves
spare flip-flops off the chains. Each new check was seen to fail on a bad
input (section 5).

The top's first placement report found the 918 supply pins of its spare
cells on no net and counted the spare delay cells among the cells that the
flow may not pick. Both were fixed before this run (commit 8da5b3f).

3 Stages
========

The stages, read from the time stamps of the build's files, are listed in
the following table. Two other builds shared the machine until 04:05.

=====================================  ==============  ===========================================
Stage                                  Time            Outcome
=====================================  ==============  ===========================================
Library, lane synthesis to GDS         01:16 to 01:19  routed clean
Lane judge                             01:19 to 01:52  setup +31.9 ps, hold +11.7 ps before repair
Lane repair, views, top placement      01:52 to 01:54  2 cells in the lane
Lane whole run, recorded               01:54 to 02:31  SIGNOFF PASS, 28 passed
Top to GDS                             01:54 to 02:04  routed clean
Top judges and rounds 1 to 3           02:04 to 02:55  73, 12, 1 and 0 pins over the slew limit
Top whole run, recorded                02:55 to 04:32  SIGNOFF PASS, 30 passed
Own checks                             04:32 to 04:34  flat timing failed (section 6)
Second call, own checks and pictures   04:40 to 04:47  all pass, both verdicts SIGNOFF PASS
Clock insertion and views              04:49 to 04:52  every view of both levels written
=====================================  ==============  ===========================================

``make clock-insertion`` and ``make views`` then ran on the same build, and
the integration notes take their figures. The cell audit of the views
counts the spare and decap cells as section 5 does.

4 Figures
=========

The figures of this run are listed against run 016 in the following table.
Cells and cell area leave out tap, fill and decap cells, as sign-off does.
Utilization is cells and SRAMs over the core for the lane, and cells over
the top's row area (103,186 um2) for the top.

===============================  ====================  ====================  ====================  ====================
Figure                           Lane, run 016         Lane, run 017         Top, run 016          Top, run 017
===============================  ====================  ====================  ====================  ====================
Standard cells                   55,737                57,041                26,121                27,721
Cell area                        8,065 um2             8,210 um2             3,759 um2             3,940 um2
Utilization                      56.0%                 56.8%                 3.6%                  3.8%
Spare cells                      none                  1,054, 127.5 um2      none                  459, 55.5 um2
Decap cells                      none                  10,441, 1,956 um2     none                  23,649, 6,674 um2
SLVT share                       3.2%                  5.6%                  10.5%                 11.4%
Setup slack, SS                  +30.5 ps              +31.9 ps              +63.5 ps              +17.8 ps
Hold slack, FF                   +12.4 ps              +11.7 ps              +7.3 ps               +10.8 ps
Slew pins before the rounds      none                  none                  91                    73
Hold buffers, final              not recorded          2,087                 not recorded          3,571
Hold buffers of round 1          no round              no round              46                    10
Static drop, worst rail          0.34%                 0.30%                 1.74% (VDD)           1.76% (VDD)
Power (TT, workload)             28.5 mW               28.9 mW               230.1 mW              233.4 mW
Wire length                      408,244 um            414,257 um            823,974 um            810,120 um
Mutants, all and control         93.3% and 95%         93.3% and 95%         90% and 85%           90% and 85%
DRC stock markers (not judged)   14,166                14,457                559,485               548,413
===============================  ====================  ====================  ====================  ====================

The hold-buffer counts of run 016 were not written in its record, and its
build is gone, so those cells stay empty. The top's setup slack fell from
+63.5 to +17.8 ps, and it was already +17.5 ps on the routed base (run
015: +67.1 ps). Its worst path runs from ``u_seed/base_q[13]`` in the
south strip to ``u_bcast/g_row[1].g_slice[4].slice_q[159]`` in the central
channel, and ends with a ``BUFx2`` driving 20.6 fF at a slew of 169 ps into
an ``HB4xp67`` hold buffer of 192 ps. The route from the strip to the
channel is the one that earlier rounds had to repair. Whether the spares
in the channel's free rows moved its buffers was not analysed. The flow's
own figure for the last round is +26.0 ps.

5 Own Checks
============

The own checks of the second call gave the following lines::

   cell_audit: PASS mce_lane-final: SLVT 5.6%, no removed cell
     spare cells 1054   127.5 um2, 1.55% of the cell area, 0 SLVT, 0 removed
     decap cells 10441  1956.0 um2
   cell_audit: PASS mce_top-final: SLVT 11.4%, no removed cell
     spare cells 459    55.5 um2, 1.41% of the cell area, 0 SLVT, 0 removed
     decap cells 23649  6674.4 um2
   floorplan_check: PASS
     ok   spares datapath     42 of 42 groups complete, within 8 um of the grid, ...
     ok   spares bank channel 20 of 20 groups complete, within 8 um of the grid, ...
   PASS  lane shift
   PASS  top shift

The top's placement report listed 3, 12 and 12 complete groups at the
register block, in the south strip and in the central channel, with no
fault. Each new check was seen to fail once on a bad input built from this
run's layouts: the placed lane without the groups of grid rows 10 and 11
(``make floorplan-spare-case``: ``FAIL spares bank channel 12 of 20``, the
datapath still passing); the placed top broken for every floorplan check,
now also without the register block's groups (``spares register_block:
0 of 3 groups complete and in place`` among its eleven faults); and the
placed lane with a spare flip-flop spliced into chain 1 (``FAULT 1 spare
flops on a chain``). The case of the top first stopped on removing a
dont_touch cell (ODB-0362) and was fixed in commit 3b45d1d.

Flat timing of both final netlists gave::

   Mode     Corner  Setup WNS    Setup TNS   Hold WNS     Hold TNS
   func     slow         25.2          0.0       37.8          0.0
   func     fast        328.5          0.0       11.1          0.0
   shift    slow       4918.3          0.0       37.8          0.0
   shift    fast       5318.4          0.0       11.1          0.0

The spare flip-flops join the top's registers in the mean arrival that the
port budgets count from (4,283 on ``core_clk`` and 95 on ``reg_clk``), as
in sign-off, and one of them is the reference register of ``reg_clk`` at FF.

6 Flat Setup
============

The first call's flat run read::

   func     slow         -0.3         -0.3       37.8          0.0  u_lane7/g_fma[1].u_fma/s2_magnitude[67]$_DFF_P_/D

The same end reads +75.0 ps in the lane's sign-off and +24.1 ps in the
lane alone in the flow's timer, with the flow's parasitics. The difference
was taken apart on the layouts of the first clean build, which are those of
this run:

* The top's clock path to the lane (285.7 ps late, 250.9 ps early at SS, a
  spread of 34.9 ps from the 5% derate) is credited back in full by
  clock reconvergence pessimism removal, which is on in both sessions. On
  every compared end inside a lane, the flat credit exceeds the lane-alone
  credit by 29.4 to 30.7 ps, which equals what the top's clock path adds.
  The net part of the top's clock path is 0.0 ps.
* The flow's extraction of the lane reads 4.6 ps (this end) to 6.6 ps (the
  lane's worst end) slower than sign-off's. The top's parasitics do not
  enter a path inside a lane. On the top's own paths the flow's extraction
  is 8.2 ps optimistic (+26.0 against +17.8 ps).
* The lane's timing view and port budgets do not enter the flat run, and
  no lane port is in this path's fan-in.
* The rest, about 70 ps on this end, is the timer's model of gate inputs
  that carry one signal switching together, which the flow's timer applies
  by default and sign-off's does not. It put 24 ps more into the carry
  chain of this path flat than in the lane alone, and it read this end at
  -0.3, 43.2, 52.2, 62.0, 62.0, 70.3, 70.3 and 70.3 ps in the eight
  identical lanes.

With the inputs timed one by one (``tools/pnr_timer_settings.tcl``), flat
and lane-alone slack agree within 0.1 ps on all 595 compared ends of each
lane, and the lane alone on sign-off's parasitics equals sign-off (31.8
against 31.9 ps at the lane's worst end). The flat run now reads +25.2 ps,
the flow's extraction of the lane accounting for the rest. The lane's
timing view therefore hides no margin that flat timing needs, and the lane
must keep none beyond its own sign-off for the top's sake; against the
flow's extraction it shows 5 to 7 ps less. The path of run 016 (lane 4,
``select_fma_slot_q[12]`` to ``fma_c[37]``, +11.0 ps) now reads +117 ps,
so its split could not be measured on that layout, whose build is gone.
Why the joint-input model differs between identical lanes was not found.

7 Not Run or Open
=================

* The release bars were not run on these layouts, since the recording run
  cannot take them; release 1.2 rests on this recording run.
* The kit gives no capacitance for its decap cells, so the capacitance
  that they add to each rail is not known.
* The top's setup margin fell to 17.8 ps, and its cause was not analysed
  beyond the worst path of section 4.
* The top's placement key reads every script in ``flow/``, so an edit of a
  script that only the own checks read starts the top again from its tree.
  The fix of section 6 was therefore moved into ``tools/``; the key was not
  changed.
* ``make test`` on a clean clone of commit e4a49af passed 21 of 21 on an
  otherwise idle machine in 24 min, over its 20-minute aim (15.2 min at
  d7105ad). The top's function sign-off (896 s) and the numerics sweeps
  (1,121 s, started after the lane's placement) lead it; the cause of the
  growth was not investigated.
