..
   ----------------------------------------------------------------------------
   015-one-go-signoff.rst   Both levels from a clean checkout by make signoff
   ----------------------------------------------------------------------------

==============================================
Run 015: make signoff from a Clean Checkout
==============================================

1 Result
========

@@RESULT@@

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

@@ATTEMPTB@@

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
