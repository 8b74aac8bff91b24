..
   ----------------------------------------------------------------------------
   018-release-bars-and-ci-time.rst   Release bars on release 1.2 and CI time
   ----------------------------------------------------------------------------

==============================================================
Run 018: Release 1.2 by the Release Bars, and the Landing Time
==============================================================

1 Result
========

One ``make signoff SIGNOFF_RELEASE=1`` in a fresh clone of commit 0973786,
the commit tagged ``v1.2``, with ``build/`` linked to an empty cache folder,
ended with exit 0 after 3 h 20 min. Both whole runs gave SIGNOFF PASS by the
release bars and compared their figures with the record of run 017, and
every own check passed in the same call::

   SIGNOFF PASS mce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mce_top: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed 18 of 18 figures for the lane and 19 of 19 for the
top, and each figure equals run 017's to the last printed digit (setup
+31.9 and +17.8 ps, hold +11.7 and +10.8 ps, power 28.9 and 233.4 mW, cell
area 8,209.8 and 3,939.6 um2). The lane's final DEF is identical to the one
of run 017's build, base and eco variant. ``signoff/pending`` holds no row.

This closes the two items that run 017 left open: release 1.2 is now judged
by the release bars on its own layouts, and one call from a clean checkout
passes both whole runs and the own checks by itself.

2 Stages
========

The stages, read from the time stamps of the build's files, are listed in
the following table. Three CI runs (06:13 to 06:37, 06:40 to 07:02 and
07:53 to 08:09) and trials of the numerics checks and the engine bench
(05:51 to 06:20) shared the machine, so the times until 08:09 are longer
than on an idle machine.

=====================================  ==============  ===========================================
Stage                                  Time            Outcome
=====================================  ==============  ===========================================
Library, lane synthesis to GDS         05:50 to 05:54  routed clean
Lane judge                             05:54 to 06:28  setup +31.9 ps, hold +11.7 ps before repair
Lane repair, views, top placement      06:28 to 06:32  2 hold buffers in the lane
Lane whole run, release                06:32 to 07:29  SIGNOFF PASS, 29 passed, record 18 of 18
Top to GDS                             06:32 to 06:47  routed clean
Top judges and rounds 1 to 3           06:47 to 07:58  73, 12, 1 and 0 pins over the slew limit
Top whole run, release                 07:58 to 09:07  SIGNOFF PASS, 31 passed, record 19 of 19
Own checks and pictures                09:07 to 09:10  all pass
=====================================  ==============  ===========================================

DRC took 3,083 s of the lane's whole run and 4,092 s of the top's. The
top's first round inserted 10 hold buffers, as in run 017.

3 Own Checks
============

The own checks gave the lines of run 017, section 5: the cell audit
(lane 57,041 cells, SLVT 5.6%, 1,054 spare cells of 127.5 um2 or 1.55%,
10,441 decap cells of 1,956.0 um2; top 27,721 cells, SLVT 11.4%, 459 spare
cells of 55.5 um2 or 1.41%, 23,649 decap cells of 6,674.4 um2, no removed
cell at either level), the lane's floorplan check (42 of 42 and 20 of 20
spare groups), the scan shift simulation of both levels (7,746 and 4,378
scan cells, 124 and 54 of them spare and off the chains), and flat
timing::

   Mode     Corner  Setup WNS    Setup TNS   Hold WNS     Hold TNS
   func     slow         25.2          0.0       37.8          0.0
   func     fast        328.5          0.0       11.1          0.0
   shift    slow       4918.3          0.0       37.8          0.0
   shift    fast       5318.4          0.0       11.1          0.0

The lane's timing views were written one corner a session, from an SDC
without driving cells, as ``make lane-views`` does; the
fast view's clock-to-output (122 ps on its first arc, against 230 ps at SS)
shows that it carries the fast corner's delays.

4 Landing Time
==============

Run 017 measured ``make test`` at 24 min on an idle machine, over its
20-minute aim. The runner now records each step's processor time (wait4
over the step and the children it waited for), which showed the cause:

* The numerics checks took 1,121 s, of which the harness build at -O2 took
  300 s and each of the two mutant checks built the harness again, in turn.
  The harness is one initial block, so the model's code lands in one large
  file of cold code; at -O1 it builds in about 15 s and its longest sweep
  runs about a fifth slower. The checks now run in four worker processes,
  longest first. They took 147 s on a loaded machine, with the same 17
  verdicts.
* The top's function sign-off (about 15 minutes, a third of it reading the
  RTL, a third building the mutant bench and a third the mutant runs) set
  the run's length, but started only after the lane's placement, and the
  numerics sweeps waited behind it. Both function sign-offs now start
  first. They hold four and three threads of the budget, a little under
  their average use, and run with -j 10 and -j 6; every other step holds
  the cores that its processor time over wall time asks for.

The runs of ``make test`` on clean clones were as follows (seconds of the
whole runner, and of the top's function sign-off, which ended last each
time):

=========  ==========================================  =========  ===========
Commit     Machine                                     Run        Top's
                                                                  function
=========  ==========================================  =========  ===========
e4a49af    idle (run 017)                              1,435 s    896 s
ec34021    this run's build beside it, load up to 17   1,400 s    1,023 s
43cd54b    this run's build beside it, load up to 27   1,288 s    1,278 s
bbfa68e    the top's whole run beside it, load 12-22   940 s      940 s
bbfa68e    idle                                        1,151 s    948 s
012a4f9    idle                                        976 s      962 s
=========  ==========================================  =========  ===========

On the idle machine at bbfa68e, five steps held to core sets still ran
after the top's function sign-off had ended: the held steps used about 60%
of their cores, while the two sign-offs, which float over all cores, held
nine threads of the budget. At 012a4f9 they hold seven (four and three),
and the run ended 14 s after the top's function sign-off, 16 min 24 s with
the package step (``.ci/run`` from a clean clone, 21 passed, 0 failed).
The processor time of a whole run varied from 8,942 to 11,894 s between
these runs, so the landing machine may read a few minutes more. The
reservations and the -j of each step are in ``scripts/ci_run.py``.

5 Not Run or Open
=================

* The kit gives no capacitance for its decap cells, so the capacitance
  that they add to each rail is not known (as in run 017).
* The top's setup margin stays at 17.8 ps. Its worst path (run 017,
  section 4) ends in an ``HB4xp67`` hold buffer of 192 ps, driven by a
  ``BUFx2`` over 20.6 fF at 169 ps of slew; the hold repair that placed it
  was not analysed further, and no layout was changed in this run.
* The hold-buffer counts of run 016 remain unrecorded.
* The top's function sign-off now sets the landing time by itself; its
  length follows the engine bench's run time (50 to 86 s in all against
  sign-off's advice of 40 s), which this run did not change, since the
  bench and its runs are part of the signed-off record.
