..
   ----------------------------------------------------------------------------
   verification.rst   Benches, checks, mutants and coverage
   ----------------------------------------------------------------------------

================================
Magdalena-MCE Verification
================================

1 Method
========

The engine is verified against a bit-exact job model. The model
(``model/mce_model_pkg.sv`` with ``mce_num_pkg`` and ``mce_table_pkg``)
follows the Magdalena-MCE Numerics and the step program of the
Magdalena-MCE Specification, section 3.4, operation by operation, and gives
the two result beats of any descriptor under any lane mask. The engine
testbench drives ``mce_top`` only through its ports and compares every
result beat with the model, so a single differing bit in a sum, a count or a
flag fails the run. The unit benches check each unit against the same
numerics package, and separate checks tie the model itself to closed-form
prices and to an exact reference of the arithmetic.

The quality of the benches is measured by the sign-off command's mutant and
coverage checks, both of which run the engine testbench on the RTL. The
tools that run each step are listed in ``tools/README.rst``.

2 Engine Testbench
==================

2.1 Structure
-------------

The testbench is ``tb/mce_top_tb.sv`` with its package ``tb/mce_tb_pkg.sv``.
The top module is ``mce_top_tb`` and the design stands once, as ``dut``. A
run is selected by ``+test=NAME`` and an optional ``+seed=N``. The stimulus
comes from the bench's own xorshift generator seeded from the test name and
seed, so a run repeats exactly on any simulator.

The host side builds descriptors from model parameters in double precision
with the host derivation of the Magdalena-MCE Specification, section 5. A job
driver sends descriptor beats with optional gaps, and a result consumer
applies one of five ready patterns (always, toggling, random with a stall
percentage, one beat, stopped). A single process drives the register port,
with one idle cycle between accesses.

The following checks are active in every run from the first reset on:

* every result is compared bit for bit with the model, and accepted jobs are
  also checked for structure (tag, path count, reserved bits, branch counts
  that add up to the path steps, invalid count, saturation flags against the
  saturated sums);
* no X on ``job_ready``, ``result_valid``, ``result_last``, ``csr_ack``, or on
  the data of a valid beat or an acknowledged read;
* ``job_ready`` and ``result_valid`` are low while the core is in reset, and a
  pending result beat holds its data until it transfers;
* ``csr_ack`` is high for one cycle, only for a request, never in register
  reset, and within 32 ``reg_clk`` cycles;
* at the end of each test the registers match the bench's own account of
  lane mask, errors, lane error bits, jobs and path steps, and the cycle
  counter is non-zero and no larger than the cycles since reset.

The bench keeps the lane error bits of ``STATUS`` as follows. A lane that
takes part in a job (enabled, with at least one path) takes that job's bit
when its result arrives, other lanes keep theirs, and a core reset clears
all of them. A lane's bit is set when its reduction carries flag 80, 81 or
82 or a non-zero invalid count. The model is run lane by lane for this only
when the job's result carries flag 5, 6, 7 or 8, because otherwise no lane
can have raised one.

A run passes when its last line is ``BENCH PASS``. The first failed check
prints ``BENCH FAIL`` and, in Verilator, ends the run. A watchdog ends a run
that is still going after 400 us.

2.2 Runs
--------

The eleven runs are listed in the following table with what each one
covers. Cycle counts are ``core_clk`` cycles of the whole run, as printed on
the run's ``FIGURE cycles`` line by ``bash tests/tb/run_bench.sh``.

=================================  ======  ==================================================================
Run                                Cycles  Covers
=================================  ======  ==================================================================
``+test=registers``                 6,920  register map, unmapped and byte-offset addresses, writes to read-only
                                           registers, back-to-back accesses, ``STATUS`` while a job runs and a
                                           descriptor is held, a mask written during a job, ``ERROR``
                                           write-one-to-clear, counters after masked jobs
``+test=rejects``                  16,679  every reject reason alone and together, 7,168 and 7,169 paths on
                                           seven lanes (the accepted job takes branch E, so each lane's
                                           exponential count passes 512), mask 0, stray, partial, skipped and
                                           repeated beats, reserved descriptor bits
``+test=branches``                 10,326  both QE branches, branch D by xi = 0, by theta = 0 and by a flushed
                                           m2, uncorrected drift on branch Q and, with slots refilled, on E,
                                           payoff sum and square saturation at the top and inside one lane,
                                           invalid paths, kappa = 0, the logarithm's series path, a deep
                                           inverse-normal draw, special operands of both units, fewer paths
                                           than lanes, sparse and single-lane masks, the lane error bits of
                                           ``STATUS`` (section 2.4)
``+test=index``                     7,370  an unnormalized index-level job whose sum of squares saturates in the
                                           reduction, and the same job normalized
``+test=backpressure +seed=3``      4,393  toggling, random (50 % and 90 %) and stopped result ready, gaps in the
                                           job stream, rejected jobs mixed in, a two-lane mask
``+test=core_reset +seed=4``        5,666  core reset between job beats, between result beats, mid-job with a
                                           descriptor held, registers during core reset, each counter in the
                                           first cycle after release, a job in the first cycle after release
``+test=reg_reset +seed=5``         4,911  register reset in traffic, a request held across register reset, each
                                           counter kept across register reset
``+test=both_resets +seed=6``       5,736  both resets in three release orders, a register reset inside a core
                                           reset
``+test=access_resets +seed=7``     5,529  core, register and both resets at every ``reg_clk`` cycle of a
                                           crossing read and write
``+test=random +seed=1``            3,539  random traffic, masks, stray beats, resets of either side, ``JOBS``
                                           never decreasing
``+test=workload``                  5,991  three back-to-back jobs on eight lanes, the throughput figure
=================================  ======  ==================================================================

The workload run prints ``FIGURE path_steps_per_kcycle``, the cost of the
extra path steps of its third job (512 paths of 4 steps) over its second
(128 paths), which leaves out the fixed cost of a job start and end. It
gives 671 path steps per 1,000 cycles against the 666 of the Magdalena-MCE
Specification, section 1. This is a rate within a job, and not the rate of
a stream of 4-step jobs, which section 2.5 gives.

2.3 Results
-----------

``bash tests/tb/run_bench.sh`` builds the bench in Verilator and runs every
run there and in the project simulator. The results are listed in the
following table.

====================================  ==========================================
Item                                  Result
====================================  ==========================================
Verilator runs                        11 of 11 pass
Simulator runs                        11 of 11 pass
Core cycles, all runs                 77,060 (75,483 before the lane error checks)
====================================  ==========================================

The sign-off command's bench check (``signoff run signoff/mce_top.toml
--only design,bench,coverage,mutants --out build/h-bench/top``) passes 15
of 15 items and measures 33.4 s of simulation for all runs, within its
budget of 40 s. The lane's run of the same checks measures 34.1 s.

``bash tests/tb/run_bench.sh --faults`` runs the bench against
``tests/tb/fault_shell.sv``, which breaks one port behaviour per run. The
faults are listed in the following table. Every run must fail, and all 13
fail in Verilator and in the simulator (26 passed, 0 failed).

=====  ==============================================  ========================
Fault  Behaviour broken                                Run
=====  ==============================================  ========================
1      a payoff sum bit                                ``registers``
2      a quadratic count bit                           ``registers``
3      the martingale flag                             ``branches``
4      a ``result_valid`` glitch under back-pressure   ``backpressure``
5      ``csr_ack`` held for two cycles                 ``registers``
6      ``job_ready`` high in core reset                ``core_reset``
7      ``JOBS`` off by one                             ``registers``
8      ``result_last`` never set                       ``registers``
9      the tag of a rejected job                       ``rejects``
10     ``STATUS`` in core reset read as zero           ``core_reset``
11     lane error bits of ``STATUS`` read as zero      ``branches``
12     lane error bits in reverse lane order           ``branches``
13     lane error bits not cleared at a lane's start   ``branches``
=====  ==============================================  ========================

2.4 Lane Error Bits
-------------------

Bits 31 to 24 of ``STATUS`` are checked at the end of every test against
the bench's account (section 2.1), so they must be zero after reset and
after clean jobs. The ``branches`` run leaves lane 5 set by its
single-lane job, with the other lanes cleared by later clean jobs, and then
runs the sequence listed in the following table.

====  ====================================================  ===================
Step  Job                                                   Bits after it
====  ====================================================  ===================
1     rejected job (kind 2), no lane starts                 0x20, unchanged
2     v0 < 0 on 8 paths under seed 4, NaN payoffs on        0xA7
      lanes 0, 1, 2, 5 and 7
3     clean job on lanes 0 to 3 (mask 0x0F)                 0xA0
4     core reset                                            0x00
====  ====================================================  ===================

During step 3, ``STATUS`` is read until the result arrives. No read may
show a bit that was not set before the job, or the bit of a lane whose busy
bit is set in the same read, and at least one read must fall while a lane
that had its bit set is busy. This shows that a bit is cleared at the
lane's start and not when its result is formed.

2.5 Long Jobs
-------------

The rate goal of the Magdalena-MCE Specification, section 1, is a rate
within a job. The ``workload`` run judges it by the extra paths of its third
job over its second (section 2.2). A bench outside the sign-off runs
(``tests/long/long_tb.sv``, started by ``bash tests/long/run_long.sh``)
measures the steady rate of long jobs and the rate of whole jobs. It
drives the top with the engine bench's stimulus package and model, and
probes each lane's sequencer for the cycle in which a step starts and the
cycle in which its write-back register is loaded. It runs one job of 8 paths
and 3 steps, one path a lane, for the uncontended latency, and then two
back-to-back jobs of 8,192 paths (1,024 a lane) and 50 steps with the
standard parameters on all eight lanes. ``+paths``, ``+steps`` and
``+jobs`` change the shape, and ``+dt`` sets the step length in years, which
is otherwise one year divided by the step count. The steady rate counts the
write-backs of each job between its first and last eighth, so that path
start-up, the payoff steps and the drain are left out. The whole-job rate
counts each job from the later of its beat 3 and the previous result's last
beat to its own last result beat. Latency is taken over steps that read
their state.

The run took 1,185,396 core cycles (RTL of commit c32bce2, and again in run
023 at commit 7f17b5a with the same figures). Both results matched the
model, every lane wrote back 102,400 steps, and 96.2% of the steps took the quadratic branch. The figures are
listed in the following table beside those of the sequencer's cycle model
(Magdalena-MCE Specification, sections 3.6 and 6).

==========================================  ==========  ==============
Figure                                      Long run    Cycle model
==========================================  ==========  ==============
Path steps per 1,000 cycles, steady         694.6       698
Path steps per 1,000 cycles, whole job      691.8       -
Loaded latency, steady, mean and max        91.1, 109   91 (median)
Loaded latency, whole job, mean and max     91.5, 122   -
Uncontended latency                         85          83
==========================================  ==========  ==============

A second seed gave the same steady rate, and one job of 4,096 paths and 32
steps gave 694.5. The script fails when the run does not finish in
``LONG_TIMEOUT`` seconds (1,200 by default), when the bench fails, or when a
figure is missing or the counts differ from the job's shape. It was seen to
fail with ``+drop_result=2``, which discards the second result, and with
``LONG_TIMEOUT=5``.

``bash tests/long/run_shapes.sh`` runs the bench on 14 shapes of the
standard set with its step of 0.02 years, four jobs back to back of each
after the short job, and fails when a run fails or a figure is missing (seen
with ``LONG_TIMEOUT=1``). The whole-job rates of run 023 are listed in the
following table. Up to 4 steps at most 0.2% of the steps take the
exponential branch.

=======  =====  ==================  ==================
Paths    Steps  Whole job           Steady window
=======  =====  ==================  ==================
8,192    1      584.3               590.6
8,192    2      642.5               647.4
8,192    3      655.0               663.6
8,192    4      662.6               673.3
8,192    5      666.6               680.3
8,192    6      672.0               686.0
8,192    8      677.6               692.6
8,192    50     691.8               694.6
1,024    4      653.2               677.6
4,096    4      660.0               672.6
=======  =====  ==================  ==================

The jobs of 4,096 and 8,192 paths with the same step count split a job's
cycles into a cost for each path of a lane and a fixed cost for the job.
A path of one step costs 13.56 cycles a lane, and each further step 11.5
(48.10 cycles at 4 steps, 94.14 at 8), so a path's last step, which also
computes the payoff, costs about two cycles more than the others. The fixed
cost of a job, its start and its drain, is 133, 211, 198 and 312 cycles at
1, 2, 4 and 8 steps. A stream of 4-step jobs of 8,192 paths therefore runs
at 662.6 path steps per 1,000 cycles, below the 666 that holds within a
job, and whole jobs reach 666 from 5 steps on. With the bench's default
step of one year over the job (0.25 years, 82% quadratic steps) the same
4-step shape gives 669.0.

3 Unit Benches
==============

Every unit has a bench that runs in Verilator and in the project simulator
and prints ``BENCH PASS``. Each runner takes ``--faults``, which applies the
matching patches of ``tests/unit/faults/`` to a copy of the bench and expects
``BENCH FAIL``. At commit 954dcef all 17 patches, among them the seven
that carry the top's survivors 12 and 95 (section 6.2), failed their benches
in both simulators (34 of 34 runs of the four runners with ``--faults``).
The runners are listed in the following table.

=================================  ====================================  ==========================================
Runner                             Benches                               Units
=================================  ====================================  ==========================================
``tests/unit/run_unit.sh``         ``fma_tb``, ``func_tb``               ``mce_fma``, ``mce_func`` and its table,
                                                                         200,000 random vectors each
``tests/unit/run_misc.sh``         ``rng_icdf_tb``, ``state_tb``,        ``mce_rng``, ``mce_icdf`` and its table,
                                   ``payoff_tb``                         ``mce_state``, ``mce_payoff``, and lint
                                                                         of the small lane units
``tests/unit/run_top_units.sh``    ``job_seq_tb``, ``reduce_tb``,        ``mce_job_seq`` with ``mce_seed`` and
                                   ``result_tb``, ``csr_tb``             ``mce_bcast``, ``mce_reduce``,
                                                                         ``mce_result``, ``mce_csr``,
                                                                         ``mce_csr_cdc``, ``mce_core_regs``
``tests/unit/run_lane.sh``         ``lane_tb``, program check            ``mce_lane`` whole, the step program
                                                                         tables against the Specification,
                                                                         lint, rate at each ``FMA_PIPES``
=================================  ====================================  ==========================================

4 Numerics and Model Checks
===========================

``python3 tests/num/run_num_checks.py`` checks the numerics package. The FMA
is compared with an exact rational reference on 200,000 vectors, the uniform
formation, taus88 steps and seed words with an independent reference, and
RCP, SQRT, LOG, EXP and the inverse-normal stage are swept for accuracy
against their bounds and for agreement with the model of the table
generator. The inverse-normal sweep takes all 2^23 draw values. Two
deliberately wrong variants (an FMA that rounds ties away and a raised RCP
coefficient) must fail. The checks run in four worker processes, longest
first, and print their verdicts in a fixed order; a worker that dies fails
every check that it had not returned.

``python3 tests/model/run_model_checks.py`` prices five cases with the job
model and compares them with the closed-form Heston price within the Monte
Carlo error and the scheme's bias, and runs the sequencer's cycle model for
latency and rate. A model whose last price row takes the variance draw must
fail the price comparison. The latency item (``seq_uncontended_latency``)
fails above 96 cycles without contention and passes at 83 (quadratic
branch), and the loaded latency at the standard mix (median 91 cycles) is
printed beside it.

5 Four-State and Scan Checks
============================

``bash tests/xcheck/run_xcheck.sh`` starts the lane and the top from unknown
state, in RTL and in the synthesized netlists, applies both resets at their
minimum length from the Magdalena-MCE Interface, section 4, and requires
every output to stay known through an idle run after reset. It lists the
registers that are still unknown. A patch that removes one reset must be
caught.

``bash tests/scan/run_scan_check.sh lane`` shifts patterns through the
stitched scan chains of the placed lane and compares what comes out, and
cases with a broken chain must fail. The spare flip-flops of both levels
hold D, SI and SE low and are on no chain. The check counts them apart and
fails when a scan cell that is not a spare is left off the chains, or when a
spare is on one. Three cases are made from the good netlist and must fail:
chain 1 with one SI left open, with one SE tied low, and with a spare
flip-flop spliced in ahead of one cell.

6 Mutants
=========

6.1 Results
-----------

The sign-off command draws 30 mutants over all modules and 20 in control
logic, and requires 85 % and 70 % of them to be caught. Both levels are
checked with the engine testbench alone, the lane with the mutant in every
lane. The lane bench ``tests/unit/lane_tb.sv`` counted for the lane's
mutants while the top left ``lane_error`` unread. It no longer does,
because a release judges the lane by the engine testbench alone and that
bench now reads ``lane_error`` through ``STATUS``. The results are listed
in the following table.

=====  =======  ========================  ========================  =======
Level  Draw     Commit 2735b24            Commit 3624c08            Bar
=====  =======  ========================  ========================  =======
Top    all      27 of 30 (90 %)           27 of 30 (90 %)           85 %
Top    control  17 of 20 (85 %)           17 of 20 (85 %)           70 %
Lane   all      28 of 30 (93.3 %)         28 of 30 (93.3 %)         85 %
Lane   control  19 of 20 (95 %)           19 of 20 (95 %)           70 %
=====  =======  ========================  ========================  =======

The commit 2735b24 figures come from ``build/signoff-vfy-top`` and
``build/signoff-vfy-lane``, where the lane bench was counted and caught the
lane's mutant 99. The engine testbench alone then caught 28 of 30 lane
mutants and 18 of 20 in control logic. The commit 3624c08 figures (RTL of
commit c32bce2, engine testbench with the lane error checks) come from the
following runs. The lane's run used a copy of ``signoff/mce_lane.toml``
without the lane bench, which is what that configuration now holds.

* ``signoff run signoff/mce_top.toml --only design,bench,coverage,mutants
  --out build/h-bench/top``
* ``signoff run signoff/mce_lane.toml --only design,bench,coverage,mutants
  --out build/h-bench/lane-release``

The draw of both levels is the same as at commit 2735b24. Lane mutant 99
(reset value of ``lane_error`` set to 1) is now caught by the engine
testbench, whose register check after run ``random +seed=1`` reads
``STATUS`` as 0xFF000000 against 0x00000000.

In the survivor tables, "No test" marks a mutant that no input sequence
tells apart from the design. A survivor marked "Caught by" a unit bench
needs a count that no run of the engine bench reaches within its time
budget; the unit bench kills the same change, applied as a patch of
``tests/unit/faults/``, so the survivor is not equivalent but has a test.
The sign-off command counts the engine bench alone, so these stay survivors
in its figures.

6.2 Survivors of the top
------------------------

The survivors of the top are listed in the following table with their
answers. Mutant 94 (square saturation flag of lane 5 never set), a survivor
before commit 2735b24, is caught by the single-lane job of ``branches``.

======  ===============================  =========================================  =============================================
Number  Place                            Change                                     Answer
======  ===============================  =========================================  =============================================
6       ``mce_clock_gate.sv:14``,        clock inverted at the gate of operand      No test. The word then loads on the falling
        lane 0, slot 7, word 2           word 2 of slot 7                           edge with the same data, half a cycle early.
                                                                                    Word 2 is read only through the operand
                                                                                    ports, which take the unit output instead
                                                                                    in a cycle when the word is written, so no
                                                                                    rising-edge register sees the difference.
12      ``mce_reduce.sv:121``,           bit 25 of one carry-save term of the       Caught by ``reduce_tb``, not by the engine
        quadratic count tree             quadratic counts inverted                  bench. At the engine the carry needs a
                                                                                    lane's quadratic count near 2^25 steps, tens
                                                                                    of millions of cycles. The unit bench draws
                                                                                    lane counts up to 2^29, and fails on each of
                                                                                    the patches ``reduce_tb-quad_carry_a`` to
                                                                                    ``_f``, which put the change into each
                                                                                    carry-save level of the tree in turn.
25      ``mce_seq.sv:89``, lane 3        exponent bit 2 stuck at 1 in the zero      No test. It sits in the sign of the branch
                                         test of t for the branch decision          compare, where it turns -0 negative. A t of
                                                                                    -0 compares below tmax and tq either way, and
                                                                                    no unit produces a subnormal. The flushed-m2
                                                                                    job added to ``branches`` checks the decision
                                                                                    next to it.
95      ``mce_payoff.sv:139``, lane 4    bit 18 of the exponential count stuck      Caught by ``payoff_tb``, not by the engine
                                         at 0                                       bench. At the engine it needs 2^18
                                                                                    exponential steps in one lane, about 3
                                                                                    million cycles. The unit bench counts each
                                                                                    kind of step past 2^18, and fails on the
                                                                                    patch ``payoff_tb-exp_count_bit18``.
99      ``mce_icdf.sv:74``, lane 1       valid term of the fill-pointer update      No test. The second-draw bit of stage 3 is
                                         stuck at 1                                 set only together with its valid bit, so
                                                                                    the term is redundant.
107     ``mce_icdf.sv:238``, lane 2      reset value of the stage-3 second-draw     No test. The bit is read only together with
                                         bit set to 1                               the stage-3 valid bit, which resets to 0 and
                                                                                    clears the bit on the next cycle.
======  ===============================  =========================================  =============================================

6.3 Survivors of the lane
-------------------------

The survivors of the lane are listed in the following table with their
answers. Mutants 2, 3, 28 and 96 are caught by ``branches`` and ``rejects``
as at commit 2735b24.

======  ===============================  =========================================  =============================================
Number  Place                            Change                                     Answer
======  ===============================  =========================================  =============================================
9       ``mce_lane.sv:357``              reset of ``lane_busy`` lost                No test at the top. ``lane_busy`` then
                                                                                    differs only in the first cycle of a core
                                                                                    reset, when the core side of the register
                                                                                    block is already in reset and takes no
                                                                                    access.
18      ``mce_seq.sv:240``               decision code compare for m2 ignores       No test. The correction decision then also
                                         bit 1                                      rewrites the slot's m2-zero flag, but the
                                                                                    flag is read only by the branch decision,
                                                                                    which comes earlier, and it is cleared at
                                                                                    the next step's start.
109     ``mce_seq.sv:297``               FMA pipe 1's write flag stuck at 1 in      No test. An idle pipe's operands are all
                                         the operand-word data                      zero, so the value it ORs into a word is +0.
======  ===============================  =========================================  =============================================

7 Coverage
==========

7.1 Figures
-----------

The sign-off command measures line and branch coverage of the RTL over all
eleven runs, with each module's instances counted once, and requires 90 %
of each. The figures are listed in the following table.

=====  ========  ===========================  ===========================  =====
Level  Measure   Commit 2735b24               Commit 3624c08               Bar
=====  ========  ===========================  ===========================  =====
Top    Lines     95.10 % (2,251 of 2,367)     95.14 % (2,252 of 2,367)     90 %
Top    Branches  91.38 % (1,219 of 1,334)     91.45 % (1,220 of 1,334)     90 %
Lane   Lines     94.3 %                       94.34 % (1,884 of 1,997)     90 %
Lane   Branches  90.4 %                       90.44 % (1,069 of 1,182)     90 %
=====  ========  ===========================  ===========================  =====

The commit 3624c08 figures come from the runs of section 6.1. The earlier
top figures come from ``build/signoff-cov-top``, and the earlier lane
figures are the engine testbench's share in ``build/signoff-cov-lane``.
The lane's figures are those of the engine testbench alone, which binds
at a release, and its branch figure is five branches above the bar. Ten points
of the top and eight of the lane, in constant functions, are not counted.

7.2 Points not reached
----------------------

The jobs added to ``branches`` reach every missed point that a short job
can reach: FMA overflow, the special operands of RCP, SQRT, LOG and EXP,
EXP's large-argument and underflow paths, EXP(0), the zero operand of the
branch compare and a deep inverse-normal entry. The points still missed are
listed in the following table. None of them is excluded yet, and the
exclusions proposed for the sign-off configuration are given with their
reasons.

===========================  ======  ==================================  ==================================================
Place                        Points  Missed                              Proposed exclusion and reason
===========================  ======  ==================================  ==================================================
``mce_icdf_table.sv``        112     entries of groups 8 to 18           ``text`` = the address prefixes ``9'h08`` to
                                                                         ``9'h12``. An entry of group g is read by a
                                                                         fraction 2^-(9+g) of the draws, so each takes a
                                                                         job of its own with a chosen seed. The table is
                                                                         written together with the model's table by
                                                                         ``scripts/gen_tables.py``, and the numerics
                                                                         check compares all 2^23 draws with the
                                                                         generator's model.
``mce_job_seq.sv:275``       1       ``default`` of the state machine    ``text = ["default: begin"]``. The state register
                                                                         holds only its seven encoded states.
``mce_seq.sv:101``           1       zero ``y`` in ``fp_ge``             ``text = ["y_magnitude = fp_is_zero(y)"]``. The
                                                                         second operand is always tmax, tq or uu, and none
                                                                         of them is zero.
``mce_func.sv:114``          1       LOG of +inf                         ``text = ["end else if (x_inf) begin"]`` in
                                                                         ``mce_func``, which also matches the reached line
                                                                         104. Not proved unreachable: the operands of LOG
                                                                         (d, ratio and u2) stay finite unless beta - A
                                                                         falls below about 10^-38, which no job was found
                                                                         to reach. ``func_tb`` issues +inf to every
                                                                         operation.
===========================  ======  ==================================  ==================================================

8 Runs of This Revision
=======================

This revision adds spare and decap cells to both levels, with checks that
count the spares (section 5), and leaves the RTL, the benches and the
constraints as they were. The following ran in run 017, from a clean
checkout of commit 3b45d1d by ``make signoff SIGNOFF_RECORD=1``, with the
own checks repeated at commit ca2581d on the same build after the fix of
flat timing's delay model:

* the whole sign-off runs of both levels, with the bench, gate-level
  simulation, coverage and mutants (section 6), which gave the figures of
  section 6.1 again, recorded and not judged by the release bars;
* the scan shift simulation through every chain of both final netlists
  (``make scan-final``), with the spare flip-flops off the chains;
* the cell audit of both final netlists (``make audit-final``), with the
  spare and decap cells counted apart;
* flat timing across both levels in both modes (``make flat-timing``),
  which met setup and hold at ca2581d and missed setup by 0.3 ps at 3b45d1d
  under the flow timer's default model of gate inputs.

The scan cases (cut, hold and spare) ran with ``--faults`` on the placed
lane of run 017, and so did the spare cases of the floorplan checks, all
caught.

Run 018 repeated all of the above in one ``make signoff SIGNOFF_RELEASE=1``
from a clean checkout of commit 0973786 (tag ``v1.2``): both whole runs
passed by the release bars with every figure equal to run 017's record, and
the scan shift simulation, the cell audit and flat timing passed in the
same call.

The long-job bench (section 2.5) ran outside them, at commit c32bce2's RTL,
which the later commits leave unchanged. The four unit-bench runners with
``--faults`` ran at commit 954dcef (section 3). The bench time was not
measured on a quiet machine (34 s on a shared one).

9 Revision 2
============

The benches of revision 2 are the released benches with the patch
``eco/rev2/tests.patch``, which the build applies to a copy of the source
with the RTL patch. The engine testbench boots every run as firmware does:
after the first reset of both domains it reads ``STATUS`` until bit 16 is 0,
checks that ``LANE_ENABLE`` reads 0 and writes 0xFF. The random generator's
state is kept across these accesses, so each seed sends the jobs that it
sent on release 1.2. The checks that the patch adds are listed in the
following table.

=======================  ==============================================================
Run                      Revision 2 check
=======================  ==============================================================
``registers``            ``ID`` reads 0x4D434532, also at byte offset 3
``core_reset``           ``LANE_ENABLE`` reads 0 after every core reset; a job sent in the
                         first core cycle after the reset, before the mask write, gives
                         flags 0x0013, ``ERROR`` 0x3 and ``JOBS`` 1; a job sent in the
                         first ``reg_clk`` cycle after the mask write's acknowledge runs
``reg_reset``            ``LANE_ENABLE`` keeps 0x77 through a register reset
``both_resets``          ``LANE_ENABLE`` reads 0 after each release order and after nested
                         resets; ``ID`` in the first cycle after both resets
``access_resets``        ``LANE_ENABLE`` reads 0 right after a core reset and 6 cycles later
``random``               the mask reads 0 after a core reset in traffic and is written back
``workload``             0xFF written at boot, before the timed window: the third job's
                         extra paths at 671 path steps per 1,000 cycles, with the jobs'
                         cycle counts of release 1.2
``csr_tb`` (unit)        reset values, the ``lane_enable`` output after core resets, and
                         ``LANE_ENABLE`` unchanged after each register reset
=======================  ==============================================================

Every run of the patched bench passes on the patched RTL in Verilator and
in the four-state simulator, and so does ``csr_tb``. Against the release 1.2
RTL every run of the patched bench fails, and ``csr_tb`` gives 113 errors.
The bench's 13 planted faults are still caught with the patched bench on
the revision 2 RTL. Three checks are weak: the job sent after the mask write
and the mask kept through a register reset pass on release 1.2 too, since
neither is a revision 2 fact, and the ``random`` run of the sign-off list
(seed 1) does not reach a core reset in traffic (seeds 3 and 6 do).
