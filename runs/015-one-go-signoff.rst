..
   ----------------------------------------------------------------------------
   015-one-go-signoff.rst   Both levels from a clean checkout by make signoff
   ----------------------------------------------------------------------------

==============================================
Run 015: make signoff from a Clean Checkout
==============================================

1 Result
========

One ``make signoff SIGNOFF_RELEASE=1`` in a fresh clone of commit 372768a,
with ``build/`` linked to an empty cache folder, gave SIGNOFF PASS at both
levels by the release bars, and the project's audit, floorplan check and
scan shift simulation passed. Flat timing, which did not judge its own
figures then, read a hold miss of 15.7 ps at the scan input ports (section
5), so the design is not signed off in full until that is closed. The run
took 1 h 47 min. A first attempt, which recorded the figures, stopped in the
top's DRC when the build disk filled up (section 2).

2 Attempt A
===========

Attempt A ran ``make signoff SIGNOFF_RECORD=1`` in a fresh clone of commit
3aeb58d, with ``build/`` linked to an empty cache folder, on 15 cores shared
with other work. Its stages, read from the time stamps of its log, are
listed in the following table.

=====================================  ==============  ===========================================
Stage                                  Time            Outcome
=====================================  ==============  ===========================================
Lane synthesis to GDS                  13:30 to 13:31  routed clean, 55,737 cells
Lane judge (timing, layout, logic)     13:31 to 13:46  19 passed; setup +29.8 ps, hold +11.4 ps
Lane repair (eco variant)              13:46           4 cells; hold +12.4 ps
Lane whole run, recorded               13:46 to 14:08  SIGNOFF PASS, 28 passed
Lane views, top synthesis to GDS       13:46 to 13:49  beside the lane's whole run
Top judge of the routed base           13:49 to 13:58  setup +67.1 ps, hold -6.4 ps (9 ends), 91
                                                       pins over the slew limit
Round 1 and its judge                  13:58 to 14:09  46 hold buffers, 75 buffers sized, 35 wide
                                                       nets; 7 pins over
Round 2 and its judge                  14:09 to 14:19  2 hold buffers, 5 sized, 3 wide; 3 pins over
Round 3                                14:19 to 14:20  3 sized
Lane whole run again                   14:20 to 14:43  SIGNOFF PASS (a defect of the make rules)
Top whole run, recorded                14:43 to 15:00  every check passed but DRC, which stopped
=====================================  ==============  ===========================================

The top's whole run passed 29 checks, among them slack (setup +63.5 ps at
SS, hold +7.3 ps at FF), electrical (no pin over the slew limit after
round 3), crossings 6 of 6, frozen 4 of 4, LVS, levels and goals. Its DRC
failed to run, and its report could not be written::

   ERROR drc          2 of 3 items passed, 931 s
           error run: signoff itself failed (RuntimeError("Write error on file:
           .../signoff/mce_top/drc//window368.gds (errno=28) ...

The build disk had filled up with the scratch folders of earlier work (about
90 GB of old sign-off runs and layout trials beside the run's own 25 GB).
They were removed, and the run was repeated from a clean checkout as
attempt B. Attempt A also showed two defects of the make rules, both fixed
before attempt B. The whole runs' log folder did not exist when the lane's
run started (commit 3aeb58d), and a recording whole run kept
``runs/signoff.csv`` among the inputs of its key, so that the lane's whole
run, once it had recorded, was run a second time before the top's (commit
825748b).

The lane of attempt A was also judged by a release run (``signoff run
signoff/mce_lane.toml --release`` at commit 891c90a, whose configuration
counts the engine bench alone): SIGNOFF PASS, 29 passed, record 18 of 18.

3 Attempt B
===========

Attempt B ran ``make signoff SIGNOFF_RELEASE=1`` in a fresh clone of commit
372768a, whose ``runs/signoff.csv`` holds the figures that attempt A
recorded, so that the whole runs compared with them. Every layout stage
gave the same figures as in attempt A. The stages are listed in the
following table, with the machine shared with a CI run from 15:35 to 16:40.

=====================================  ==============  ===========================================
Stage                                  Time            Outcome
=====================================  ==============  ===========================================
Lane synthesis to GDS                  15:31 to 15:32  as in attempt A
Lane judge                             15:32 to 15:54  19 passed; setup +29.8 ps, hold +11.4 ps
Lane repair, views, top to GDS         15:54 to 15:59  4 cells in the lane
Lane whole run, release                15:54 to 16:21  SIGNOFF PASS, 29 passed, record 18 of 18
Top judges and rounds 1 to 3           15:59 to 16:34  91, 7, 3 and 0 pins over the slew limit
Top whole run, release                 16:34 to 17:17  SIGNOFF PASS, 31 passed, record 19 of 19
Own checks and pictures                17:17 to 17:19  see below
=====================================  ==============  ===========================================

The verdict lines were::

   SIGNOFF PASS mce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mce_top: 31 passed; not applicable: antenna, rebuilt, faults

The top's run gave setup +63.5 ps at SS, hold +7.3 ps at FF, clock skew
58.8 ps, drop 1.74% (VDD) and 1.19% (VSS), power 230.1 mW, coverage 95.1%
of lines and 91.5% of branches, mutants 90% and 85% in control, DRC clean
on 388 of 1,936 windows (559,485 markers in 15 rules that stock blocks also
break are not judged) and LVS traced to the lanes' pins. The lane's gave
setup +30.5 ps, hold +12.4 ps, drop 0.34%, coverage 94.3% and 90.4% and
mutants 93.3% and 95% by the engine bench alone, and DRC clean on 44 of 220
windows.

5 Own Checks
============

The own checks of the run gave the following lines::

   cell_audit: PASS mce_lane-final: SLVT 3.2%, no removed cell
   cell_audit: PASS mce_top-final: SLVT 10.5%, no removed cell
   floorplan_check: PASS
   SCAN chain 0 to 16: 4,075 or 4,076 cells (89 on chain 16), 0 wrong
   Mode     Corner  Setup WNS    Setup TNS   Hold WNS     Hold TNS
   func     slow         11.0          0.0      -15.7        -17.2
   func     fast        283.3          0.0       -5.9         -5.9
   shift    slow       4919.1          0.0      -15.7        -17.2
   shift    fast       5324.4          0.0       -5.9         -5.9

The flat hold misses are input port paths from ``scan_in[3]`` and
``scan_in[10]`` to ``u_job_seq/tag_q``. In the flat run the input delay is
placed at a clock arrival of 416.2 ps, while the capture register of
``u_job_seq`` is clocked at 513.8 ps. The worst register-to-register hold
among the listed flat paths is +15.9 ps at FF. The top's sign-off with the
lane views meets hold on the same ports. The flat-timing target printed
the figures without judging them, so the run ended with exit 0; it now
fails on a negative slack, and the miss stands in the pending list
(``flat_timing_hold``) until the port reference of the flat run and sign-off
are reconciled or the ports get hold margin. After the run, ``make views``
and ``make clock-insertion`` in the same build wrote every view of both
levels and the insertion figures of the integration notes.

4 Parasitics and Repair Rounds
==============================

With the fitted wire values and hold repair on missed ends only (runs 013
and 014), the routed base of the top met setup at sign-off with +67.1 ps
(run 012: +37.7 ps), and the first round added 46 hold buffers (run 012:
932). Slew was not met before the rounds: sign-off read 91 pins over the
limit on the routed base (run 012: 56), because its extraction lumps the
long straight wires across the southern lane row (run 013, section 3). The
rounds closed them (91, 7, 3, 0). The lane met setup at sign-off before its
repair, with +29.8 ps against +56.3 ps in run 010, because its fitted wire
values are less pessimistic than the platform's.
