..
   ----------------------------------------------------------------------------
   023-job-rates.rst   Rates within a job and over whole jobs
   ----------------------------------------------------------------------------

======================================================================
Run 023: Rates within a Job and over Whole Jobs
======================================================================

1 Result
========

The long-job bench measured the rate within long jobs and the rate of
whole jobs of the standard set on the RTL of release 1.4, in a fresh clone
of commit 7f17b5a with ``build/`` linked to an empty cache folder::

   LONG_CPUS=0-3 bash tests/long/run_shapes.sh

It ran 14 shapes in 75 s and passed. Every result of every shape matched
the model. The 50-step shape repeats the bench's own run with the figures
of the Magdalena-MCE Verification, section 2.5 (694.6 path steps per
1,000 cycles in the steady window, 691.8 over the whole job, loaded latency
91.1 mean and 109 max, 85 uncontended). The whole-job rates::

   paths  steps  jobs  whole      steady     job_cycles   quad     cycles of each job
   8192   50     2     691.8      694.6      1184109      96.2%    592027 592082
   8192   1      4     584.3      590.6      56084        100.0%   14021 14021 14021 14021
   8192   2      4     642.5      647.4      102004       100.0%   25501 25501 25501 25501
   8192   3      4     655.0      663.6      150084       100.0%   37536 37526 37497 37525
   8192   4      4     662.6      673.3      197801       100.0%   49410 49479 49448 49464
   8192   5      4     666.6      680.3      245802       99.9%    61479 61482 61546 61295
   8192   6      4     672.0      686.0      292576       99.7%    73052 73238 73195 73091
   8192   8      4     677.6      692.6      386853       99.4%    96648 96727 96816 96662
   1024   4      4     653.2      677.6      25084        100.0%   6271 6271 6271 6271
   4096   1      4     578.8      592.1      28308        100.0%   7077 7077 7077 7077
   4096   2      4     637.2      644.8      51424        100.0%   12856 12856 12856 12856
   4096   4      4     660.0      672.6      99297        100.0%   24820 24825 24831 24821
   4096   8      4     675.5      691.1      194050       99.4%    48444 48559 48502 48545

   steps  cycles per lane path   fixed cycles per job
   1      13.56                  133
   2      24.70                  211
   4      48.10                  198
   8      94.14                  312

A job is counted from the later of its beat 3 and the previous result's
last beat to its own last result beat. The same script in the working copy
before the clone gave the same table line for line.

2 Cause
=======

The documents gave the workload run's 671 path steps per 1,000 cycles as
the rate of 4-step jobs. That figure is the cost of the extra path steps of
a 512-path job over a 128-path job of 4 steps (16 and 64 paths a lane), so
it leaves out each job's start and drain. Whole jobs cost more than the
steps within them. A path of one step, which is both the first and the
last, costs 13.56 cycles a lane, and each further step about 11.5, so the
last step, which also computes the payoff, costs about two cycles more than
the others. Each job adds 133 to 312 cycles of start and drain in these
shapes. A stream of 4-step jobs of 8,192 paths therefore runs at 662.6, and
whole jobs reach 666 from 5 steps on (666.6). Within a job the rate is
694.6, which meets the requirement of two path steps every three cycles.

The bench could not measure this before. It refused jobs of fewer than 8
steps, and its standard job spans one year whatever the step count, so a
4-step job had steps of 0.25 years where the standard set has 0.02. Commit
7f17b5a lets it take 1 to 65,535 steps and a step length (``+dt``), and
adds the shapes script. With one-year jobs the 4-step shape of 8,192 paths
gives 669.0 (82.3% quadratic steps)::

   bash tests/long/run_long.sh +paths=8192 +steps=4 +jobs=4 +seed=1
   FIGURE steady_path_steps_per_kcycle 680.1
   FIGURE job_path_steps_per_kcycle 669.0

3 Documents
===========

The README's table gives the rate within a job (694.6) and the rate of
whole 4-step jobs (662.6) from this run. The Magdalena-MCE Specification,
section 6, states that its rates hold within a job and gives the whole-job
rates. The Verification, sections 2.2 and 2.5, the Integration Notes,
section 10, and the Design Review, R2 and V5, name the workload figure as
the extra paths of the third job over the second.

The same change corrects statements at the ports of the Magdalena-MCE
Interface and the Integration Notes. Each was compared with the RTL, as
listed in the following table.

==============================  ============================================================
Statement                       RTL
==============================  ============================================================
Core reset one cycle later      ``mce_top`` resets its units and lanes from the register
(Interface 4.1)                 behind the core reset synchronizer
Descriptor start (2.3)          ``mce_job_seq`` marks the buffer full one cycle after beat 3
                                is taken and reads the mask in the next, or in the cycle
                                after the result is sent. The buffer is released 20 cycles
                                later (check, 14 divide steps, launch, four broadcast beats)
``STATUS`` bit 1 (3.2)          the buffer-full flag, cleared by that release
``CYCLES`` of a rejected job    the check state, one cycle
Flags 0, 1 and 4 (3.3)          a zero lane count sets the path-limit flag as well
``job_ready`` drop (2.3)        low after any beat taken while index 3 is expected
``LANE_ENABLE`` [31:8] (3.2)    read as zero
``STEPS`` (3.2)                 added one cycle after the result is formed
``ERROR`` bit 4 (3.2)           result flag 5 or 6
Lane count 0 (5.1)              the lane starts only with a non-zero path and step count
==============================  ============================================================

A probe in a throwaway copy of the long-job bench (not kept) showed the
start timing on jobs of 64 paths. Beat 3 was taken at cycle 87, the mask
was read at 89, ``job_ready`` rose after 109 and the lanes were busy from
162. With the descriptor held, the previous result's last beat was at 1176
and the mask was read at 1178.

4 Not Run
=========

The 32-cycle register access limit at other clock ratios (Interface 3.1)
and the cycles in which ``lane_busy`` rises and falls (5.2) were not
measured in this run, and no bench checks them. The engine bench, the workload run and
sign-off were not run again, since no RTL, constraint or layout changed.
