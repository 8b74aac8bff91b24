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
  lane mask, errors, jobs and path steps, and the cycle counter is non-zero
  and no larger than the cycles since reset.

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
``+test=branches``                  8,749  both QE branches, branch D by xi = 0, by theta = 0 and by a flushed
                                           m2, uncorrected drift on branch Q and, with slots refilled, on E,
                                           payoff sum and square saturation at the top and inside one lane,
                                           invalid paths, kappa = 0, the logarithm's series path, a deep
                                           inverse-normal draw, special operands of both units, fewer paths
                                           than lanes, sparse and single-lane masks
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
extra path steps of its third job over its second, which leaves out the
fixed cost of a job start and end. It gives 671 path steps per 1,000 cycles
against the 666 of the Magdalena-MCE Specification, section 1.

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
Core cycles, all runs                 75,483 (71,124 before this revision)
====================================  ==========================================

The sign-off command's bench check (``signoff run signoff/mce_top.toml
--only lock,design,bench,mutants --out build/signoff-vfy-top``) passes 15 of
15 items and measures 41.6 s for all runs, against 30.0 s for the bench of
commit cec0f5c. Its budget is 40 s. The machine was shared during that run,
and the runs left unchanged by this revision took 1.3 to 1.6 times their
earlier time. Scaled by the cycle count, the bench of this revision needs
about 31 s on the machine of the earlier measurement, so the budget holds,
but it must be measured again on a quiet machine.

``bash tests/tb/run_bench.sh --faults`` runs the bench against
``tests/tb/fault_shell.sv``, which breaks one port behaviour per run (a sum
bit, a count bit, the martingale flag, a ``result_valid`` glitch, a long
acknowledge, ``job_ready`` in reset, ``JOBS`` off by one, a missing
``result_last``, the tag of a rejected job, ``STATUS`` in reset). Each of the
ten runs must fail, and with this revision's bench all ten fail in
Verilator and in the simulator (20 passed, 0 failed).

3 Unit Benches
==============

Every unit has a bench that runs in Verilator and in the project simulator
and prints ``BENCH PASS``. Each runner takes ``--faults``, which applies the
matching patches of ``tests/unit/faults/`` to a copy of the bench and expects
``BENCH FAIL``. The runners are listed in the following table.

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
coefficient) must fail.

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
cases with a broken chain must fail.

6 Mutants
=========

6.1 Results
-----------

The sign-off command draws 30 mutants over all modules and 20 in control
logic, and requires 85 % and 70 % of them to be caught. The top is checked
with the engine testbench. The lane is checked through the engine testbench,
with the mutant in every lane, and from commit 2735b24 also with the lane
bench ``tests/unit/lane_tb.sv`` as an extra bench. The results before and
after the tests of this revision are listed in the following table.

=====  =======  ====================  ====================  =======
Level  Draw     Before                After                 Bar
=====  =======  ====================  ====================  =======
Top    all      27 of 30 (90 %)       27 of 30 (90 %)       85 %
Top    control  16 of 20 (80 %)       17 of 20 (85 %)       70 %
Lane   all      25 of 30 (83.3 %)     28 of 30 (93.3 %)     85 %
Lane   control  17 of 20 (85 %)       19 of 20 (95 %)       70 %
=====  =======  ====================  ====================  =======

The "before" figures come from ``signoff run signoff/mce_top.toml --only
mutants --out build/signoff-mutants-top`` and ``signoff run
signoff/mce_lane.toml --only lock,design,bench,mutants --out
build/signoff-func-lane`` on commit cec0f5c. The "after" figures come from
``signoff run signoff/mce_top.toml --only lock,design,bench,mutants --out
build/signoff-vfy-top`` and ``signoff run signoff/mce_lane.toml --only
lock,design,bench,mutants --out build/signoff-vfy-lane`` on commit 2735b24
with the bench of this revision. The engine testbench alone catches 28 of
30 lane mutants and 18 of 20 in control logic, and the lane bench adds
mutant 99. Each caught survivor was also run on the mutated design built
with the final bench before the sign-off runs.

6.2 Survivors of the top
------------------------

The survivors of the top are listed in the following table with their
answers.

======  ===============================  =========================================  =============================================
Number  Place                            Change                                     Answer
======  ===============================  =========================================  =============================================
6       ``mce_clock_gate.sv:14``,        clock inverted at the gate of operand      No test. The word then loads on the falling
        lane 0, slot 7, word 2           word 2 of slot 7                           edge with the same data, half a cycle early.
                                                                                    Word 2 is read only through the operand
                                                                                    ports, which take the unit output instead
                                                                                    in a cycle when the word is written, so no
                                                                                    rising-edge register sees the difference.
12      ``mce_reduce.sv:121``,           bit 25 of one carry-save term of the       No short test. The carry needs a lane's
        quadratic count tree             quadratic counts inverted                  quadratic count near 2^25 steps, tens of
                                                                                    millions of cycles.
25      ``mce_seq.sv:89``, lane 3        exponent bit 2 stuck at 1 in the zero      No test. It sits in the sign of the branch
                                         test of t for the branch decision          compare, where it turns -0 negative. A t of
                                                                                    -0 compares below tmax and tq either way, and
                                                                                    no unit produces a subnormal. The flushed-m2
                                                                                    job added to ``branches`` checks the decision
                                                                                    next to it.
94      ``mce_payoff.sv:111``, lane 5    square saturation flag never set           Caught by ``branches``: two payoffs near
                                                                                    60,000 on lane 5 alone overflow the lane's
                                                                                    sum of squares by addition.
95      ``mce_payoff.sv:139``, lane 4    bit 18 of the exponential count stuck      No short test. It needs 2^18 exponential
                                         at 0                                       steps in one lane, about 3 million cycles.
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
answers.

======  ===============================  =========================================  =============================================
Number  Place                            Change                                     Answer
======  ===============================  =========================================  =============================================
2       ``mce_icdf_table.sv:15``         address bit 8 stuck at 0 for ``c0``        Caught by ``branches``: under seed 0x2131
                                                                                    lane 0's first price draw reads the deep
                                                                                    group.
3       ``mce_seq_pkg.sv:317``           slot 4's drift flag read as corrected      Caught by ``branches``: a twenty-year job
                                         by the ready logic of branch E             takes the uncorrected exponential drift on
                                                                                    128 paths, and the extra pick it makes
                                                                                    corrupts the next step in slot 4.
9       ``mce_lane.sv:357``              reset of ``lane_busy`` lost                No test at the top. ``lane_busy`` then
                                                                                    differs only in the first cycle of a core
                                                                                    reset, when the register block is already
                                                                                    in reset and answers no access.
18      ``mce_seq.sv:240``               decision code compare for m2 ignores       No test. The correction decision then also
                                         bit 1                                      rewrites the slot's m2-zero flag, but the
                                                                                    flag is read only by the branch decision,
                                                                                    which comes earlier, and it is cleared at
                                                                                    the next step's start.
28      ``mce_func.sv:250``              bit 3 of the square of the distance        Caught by ``branches``: rho = -0.02 puts
                                         from 1 inverted (logarithm near 1)         LOG(d) on the series path, and seed 5279
                                                                                    gives one input whose rounding depends on
                                                                                    that bit.
96      ``mce_payoff.sv:143``            bit 8 of the exponential count stuck       Caught by ``rejects``: the 7,168-path job
                                         at 0 in the increment                      takes about 1,024 exponential steps a lane.
99      ``mce_lane.sv:357``              reset value of ``lane_error`` set to 1     No test at the top, which leaves
                                                                                    ``lane_error`` unconnected. Caught by the
                                                                                    lane bench, run ``+test=no_paths``.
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

========  ===========================  ===========================  =====
Measure   Commit cec0f5c               With this revision's bench   Bar
========  ===========================  ===========================  =====
Lines     94.17 % (2,229 of 2,367)     95.10 % (2,251 of 2,367)     90 %
Branches  90.25 % (1,204 of 1,334)     91.38 % (1,219 of 1,334)     90 %
========  ===========================  ===========================  =====

Both columns come from ``signoff run signoff/mce_top.toml --only coverage
--out build/signoff-cov-top``, the first on commit cec0f5c and the second on
commit 2735b24 (the same RTL and engine testbench) with the bench of this
revision. Ten points in constant functions are not counted.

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

This revision changes the layout of the top only (scan stitch, supply grid,
repair rounds); the RTL, the model and the benches are as at the RTL freeze.
The following ran on its final netlists (run 012):

* The scan shift simulation through every chain of both final netlists
  (``make scan-final``): 4 lane chains and 17 top chains, no wrong bit.
* The cell audit of both final netlists (``make audit-final``).
* Flat timing across both levels in both modes (``make flat-timing``).
* The whole sign-off run of the top, with gate-level simulation, coverage,
  mutants and the bench.

Beyond what CI runs on landing (``make test``), the following were not run
for this revision: the unit benches with ``--faults`` and the bench time
under 40 s on a quiet machine (section 2.3).
