..
   ----------------------------------------------------------------------------
   016-one-go-signoff-flat-timing.rst   make signoff with the flat port reference
   ----------------------------------------------------------------------------

=================================================
Run 016: make signoff with Flat Timing Reconciled
=================================================

1 Result
========

One ``make signoff SIGNOFF_RELEASE=1`` in a fresh clone of commit 954dcef,
with ``build/`` linked to an empty cache folder, ended with exit 0 after
1 h 58 min: SIGNOFF PASS for the lane (29 passed) and for the top with the
lane as a hardened block (31 passed), both by the release bars, and every
own check passed, flat timing included. The design is signed off in full,
and ``signoff/pending`` holds no row.

The verdict lines were::

   SIGNOFF PASS mce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mce_top: 31 passed; not applicable: antenna, rebuilt, faults

2 What Changed Since Run 015
============================

Run 015 read a flat hold miss of 15.7 ps (SS) and 5.9 ps (FF) on the input
port paths ``scan_in[3]`` and ``scan_in[10]`` to ``u_job_seq/tag_q``. The
cause was the reference of the port budgets, not the layout. The budgets
count from the register nearest the mean clock arrival of the layout's
registers. Sign-off reads the lanes as blocks and leaves their registers out
of that mean, so the top's ports count from the top's own 4,235 registers
on ``core_clk`` (mean 478.0 ps at SS in sign-off's extraction). The flat run
reads the lanes' netlists, whose 61,000 registers are then leaf cells of
the top, and the same SDC took the mean over all 65,243 (443.4 ps at SS),
with a reference register whose early arrival was 416.2 ps. With the top's
own registers the flat run's reference register has an early arrival of
448.1 ps at SS and 274.1 ps at FF (262.3 ps before), so every input port
path had been timed 31.9 ps (SS) and 11.8 ps (FF) earlier than the top's
sign-off times it. Only the shortest input path, straight into the first
cell of a scan chain, could not afford that.

Commit 3b099c3 makes the SDC take its reference through ``port_reference``,
which calls sign-off's ``at_mean_arrival`` unless the flat run has defined
``flat_port_reference``. That procedure measures the top's own registers
(those outside ``u_lane*``) as sign-off does, midway between early and late
arrival of the rising edge, and writes the reference it chose; the target
fails unless both clocks took it in every mode and corner. The layouts do
not depend on the change: every stage from synthesis to the last repair
round gave the same DEF as run 015 (section 4), and the GDS differ only in
their header's time stamp.

Commit 954dcef adds unit-bench patches that carry the top's mutant
survivors 12 and 95 (Magdalena-MCE Verification Report, section 6.2). No
stage of ``make signoff`` reads them; they enter the whole runs' key only.

3 Stages
========

The stages, read from the time stamps of the build's files, are listed in
the following table. The machine ran the unit benches with ``--faults``
from 18:51 to 18:56 beside it and was otherwise idle.

=====================================  ==============  ===========================================
Stage                                  Time            Outcome
=====================================  ==============  ===========================================
Library, lane synthesis to GDS         18:50 to 18:52  as in run 015
Lane judge                             18:52 to 19:14  setup +29.8 ps, hold +11.4 ps before repair
Lane repair, views, top placement      19:14 to 19:15  4 cells in the lane
Lane whole run, release                19:14 to 19:40  SIGNOFF PASS, 29 passed, record 18 of 18
Top to GDS                             19:15 to 19:19  routed clean
Top judges and rounds 1 to 3           19:19 to 19:53  91, 7, 3 and 0 pins over the slew limit
Top whole run, release                 19:53 to 20:46  SIGNOFF PASS, 31 passed, record 19 of 19
Own checks and pictures                20:46 to 20:48  all pass
=====================================  ==============  ===========================================

The top's whole run took 10 minutes longer than in run 015, all in DRC
(3,167 s against 931 s on the same GDS content); the cause was not
investigated.

4 Figures
=========

The whole runs gave the same figures as run 015, and the ``record`` check
compared them with ``runs/signoff.csv`` (18 of 18 lane items, 19 of 19 top
items). The DEF of the lane's base and eco variants, the top's placed
database, base and round 3 are byte for byte those of run 015 (SHA-256
f395b4708de2, a16a51df6e05, 1ee1335ff98f, bec0baccaa02 and b634fb63cbe9,
first twelve digits).

=========================  ======================  ======================
Figure                     Lane                    Top
=========================  ======================  ======================
Setup slack, SS            +30.5 ps                +63.5 ps
Hold slack, FF             +12.4 ps                +7.3 ps
Clock skew                 27.5 ps                 58.8 ps
Static IR drop             0.34%                   1.74% (VDD)
Power (TT)                 28.5 mW                 230.1 mW with lanes
Mutants, all and control   93.3% and 95%           90% and 85%
DRC stock markers          14,166 (not judged)     559,485 (not judged)
=========================  ======================  ======================

The area column of the run table now holds standard-cell area as sign-off's
``cell_area_um2`` counts it, without the SRAMs, the lane blocks and the tap,
fill and decap cells. The lane's rows before run 015 held that area with the
four banks' 2,809 um2 added, and they now take the standard-cell area of
their records. In like terms the lane went from 8,124 um2 after the ECO of
run 009 to 8,065 um2. The top's rows always held this measure, and its fall
from 3,869 to 3,759 um2 since run 012 comes from fewer hold buffers after the
changes of run 014 (2,495 against 4,452 at global route), not from a change
of count.

5 Own Checks
============

The own checks gave the following lines::

   cell_audit: PASS mce_lane-final: SLVT 3.2%, no removed cell
   cell_audit: PASS mce_top-final: SLVT 10.5%, no removed cell
   floorplan_check: PASS
   SCAN chain 0 to 15 of the top: 4,075 or 4,076 cells, 0 wrong; chain 16: 89 cells, 0 wrong
   SCAN chain 0 to 3 of the lane: 1,905 or 1,906 cells, 0 wrong

Flat timing of both final netlists (the flow's SPEF of each level, one
session a mode and corner) gave::

   Mode     Corner  Setup WNS    Setup TNS   Hold WNS     Hold TNS
   func     slow         11.0          0.0       16.2          0.0
   func     fast        283.3          0.0        5.9          0.0
   shift    slow       4919.1          0.0       16.2          0.0
   shift    fast       5324.4          0.0        5.9          0.0

   func     slow   core_clk    4235 registers, mean   483.6 ps
   func     slow   reg_clk       89 registers, mean   117.2 ps
   func     fast   core_clk    4235 registers, mean   294.2 ps
   func     fast   reg_clk       89 registers, mean    74.6 ps

The worst hold ends are still ``scan_in[3]`` to ``u_job_seq/tag_q[2]``,
whose path has no hold buffer: +16.2 ps at SS and +5.9 ps at FF. With
sign-off's own FF parasitics in place of the flow's (a trial on the final
netlists of run 015, which are the same), that end reads +7.9 ps, against
+7.3 ps for the top's worst hold at sign-off. The worst setup end is a path
inside lane 4 (``u_seq/select_fma_slot_q[12]`` to ``u_seq/fma_c[37]``) at
+11.0 ps, 19.5 ps below the lane's own sign-off; the gap was not analysed
further. The flat means come from the flow's extraction and stand 5.6 ps
(SS) and 2.2 ps (FF) above sign-off's (478.0 and 292.0 ps, ``make
clock-insertion`` on run 015).

The target's judgement was seen to fail on the flat figures of run 015
(exit 1 on the negative hold), and its check of the reference on a
reference file that names one clock only.

6 Views
=======

``make views`` in the same build afterwards (50 s) wrote every hand-off
view of both levels. Each file equals that of run 015 (SHA-256 compared),
except the two GDS files, whose headers carry the time of writing.
