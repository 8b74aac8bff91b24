..
   ----------------------------------------------------------------------------
   specification.rst   Engine specification and step program
   ----------------------------------------------------------------------------

================================
Magdalena-MCE Specification
================================

1 Design
========

Magdalena-MCE is a Monte Carlo path engine for the Heston stochastic
volatility model. It simulates every path of a job with Andersen's
quadratic-exponential (QE) scheme and returns the sum and the sum of squares
of the discounted path payoffs. Sixteen engines sit on the network-on-chip of
a pricing accelerator. The engine is built in ASAP7 with the product's
restricted cell list and runs at 800 MHz at the slow corner (0.63 V, 100 C).

The engine has two hardened levels. The lane ``mce_lane`` is placed eight
times (``u_lane0`` to ``u_lane7``) and owns up to 1,024 paths. The top
``mce_top`` holds the job sequencer, the broadcast of parameters and seeds,
the reduction of the lanes' sums and the register block. Ports, formats,
registers and reset behaviour are given in the Magdalena-MCE Interface. The
arithmetic of every unit is given bit for bit in the Magdalena-MCE Numerics.
Floorplan, clocking and power are given in the Magdalena-MCE Floorplan and
Clocking.

Each lane completes one path step every 12 cycles, so the engine sustains two
path steps every three cycles (666 path steps per 1,000 cycles).

2 Clocks, Resets and Modes
==========================

The clocks are listed in the following table. The two clocks are
asynchronous, and every crossing between them is synchronized.

=============  ============  ============  ===========  ==========
Clock          ``func``      ``shift``     Setup unc.   Hold unc.
=============  ============  ============  ===========  ==========
``core_clk``   1.25 ns       10 ns         35 ps        8 ps
``reg_clk``    10 ns         10 ns         300 ps       8 ps
=============  ============  ============  ===========  ==========

Each reset pin is synchronized by ``mce_sync`` (two stages) in its own
domain. Every flip-flop uses a synchronous reset. The top registers the
synchronized core reset and drives every lane's ``core_rst_n`` from that
register. Clock gates (``mce_clock_gate``, a wrapper of the kit's ICG cell)
are forced open while their domain is in reset and pass the clock through
their test enable in ``shift``. In ``shift`` both clocks run at 100 MHz and
``scan_en`` is 1. The lane has four scan chains and the top has 17. Top chains
2k and 2k+1 pass through lane k (its chains 0 and 1, then 2 and 3) and the
top's own core flip-flops, and chain 16 holds the ``reg_clk`` flip-flops.

3 Lane
======

3.1 Units
---------

The lane contains the units listed in the following table, with the plan's
estimate of each unit's cell count at ``FMA_PIPES`` = 2 and the count of the
synthesis at the slow corner with the restricted library (run 002 in the run
table). The lane comes to about 55,700 cells against the plan's 31,500,
mostly because the operand store holds eleven words a slot (2,816
flip-flops, each word behind its own clock gate, with its write and read
multiplexers) and because the coefficient ROMs of the function unit and the
inverse-normal stage synthesize to about 3,700 and 1,800 cells. The lane's
outline is derived from this count in the Magdalena-MCE Floorplan and
Clocking.

=================  ================================================================  ======  ==========
Unit               Function                                                          Plan    Synthesis
=================  ================================================================  ======  ==========
``mce_rng``        two taus88 generators, variance draw and price draw                1,300         582
``mce_icdf``       inverse-normal stage shared by both generators, draw queue         1,500       5,329
``mce_fma``        FP32 fused multiply-add, 4 stages, two copies                     11,000       7,280
``mce_func``       reciprocal, square root, logarithm, exponential, 6 stages          4,000       9,323
``mce_seq``        step sequencer: eight slots, operand store, picks, write-back      9,000      26,670
``mce_state``      four ``mce_sram_bank`` (256 x 64)                                  1,800         330
``mce_payoff``     payoff check, fixed-point conversion, sums and counts              1,400       1,929
``mce_lane_ctrl``  broadcast capture, coefficients, path and step order, status       1,500       1,838
``mce_lane``       port registers                                                         -         754
Total                                                                                31,500      55,700
=================  ================================================================  ======  ==========

3.2 Paths and state
-------------------

A lane with n paths (0 to 1,024) numbers them 0 to n-1 locally. The state of
local path i is one 64-bit word, the discounted log-price Y in bits [63:32]
and the variance V in bits [31:0], both FP32, held at word i div 4 of bank
i mod 4. The discounted log-price is Y = ln S - r t, so the step carries no
rate term and the payoff uses the discounted strike.

The lane starts the steps of a job in a fixed order: step 0 of paths 0 to
n-1, then step 1 of paths 0 to n-1, and so on up to step ``steps`` - 1. The
next step in this order starts when a slot is free, its path has no step in
flight, a draw is ready and its bank can be read. A bank takes one access a
cycle, and a write has priority over a read in the same cycle. Step 0 takes
Y = ``y0`` and V = ``v0`` from the header instead of reading the bank. Every
step except the last writes the new state back to the same word. The last
step writes nothing and passes the payoff and its square to the payoff unit.

3.3 Draws
---------

Each generator is a taus88 generator seeded from the seed beat (generator 0
draws for the variance, generator 1 for the price). The q-th step started by
the lane takes the q-th output k1 of generator 0 and k2 of generator 1. From
these it forms four operands: ``uu`` = U(k1), ``omu`` = 1 - U(k1),
``zv`` = icdf(k1) and ``zx`` = icdf(k2). The quadratic branch uses ``zv`` and
the exponential branch uses ``uu`` and ``omu``, so one draw serves either.

3.4 Step program
----------------

A step is a fixed program of FP32 operations, listed in the tables below. F
is a fused multiply-add a*b + c on an FMA pipe, with a negated product or
addend where a minus sign is shown, and U is an operation of the function
unit. Operands named in capitals are the step's state (V, Y), lower-case
names without a row are draws and coefficients, and digits are constants.
The sequencer may issue the operations in any order that respects their
operands, so the result does not depend on timing. Decisions are made when
the named operation writes back and use FP32 ordered comparisons, in which a
NaN compares false.

The operations that every step starts with are listed in the following table.

======  ====  ============  ==============================  ==========================================
Row     Unit  Result        Operation                       Decision at write-back
======  ====  ============  ==============================  ==========================================
c1      F     ``m``         ce * V + m0
c2      F     ``s2h``       s1h * V + s0h
c3      F     ``g1``        k3 * V + 0
c4      F     ``h1``        nhk3 * V + Y
c5      F     ``m2``        m * m + 0                       records whether m2 is zero
c6      U     ``rs2h``      RCP(s2h)
c7      F     ``t``         m2 * rs2h + 0                   branch: D if m2 is zero, t is NaN or
                                                            t >= tmax; else Q if t >= tq; else E
======  ====  ============  ==============================  ==========================================

Note that t = 2/psi, so t >= tq with tq = 2/1.5 takes the quadratic branch
exactly when psi is at most 1.5. Branch D (degenerate) covers psi below 2^-23,
a zero conditional mean (a variance that reached zero with theta = 0), and
xi = 0. Branches Q and D count as quadratic steps and branch E as an
exponential step.

The operations of the quadratic branch Q are listed in the following table.

======  ====  ============  ==============================  ==========================================
Row     Unit  Result        Operation                       Decision at write-back
======  ====  ============  ==============================  ==========================================
q1      F     ``tt``        t * t - t
q2      U     ``stt``       SQRT(tt)
q3      F     ``bp``        t * 1 + stt                     (bp = 1 + b^2)
q4      F     ``b2``        bp * 1 - 1
q5      U     ``rbp``       RCP(bp)
q6      U     ``b``         SQRT(b2)
q7      F     ``a``         m * rbp + 0
q8      F     ``bz``        zv * 1 + b
q9      F     ``bz2``       bz * bz + 0
q10     F     ``vn``        a * bz2 + 0                     new variance
q11     F     ``d``         m2a * a + 1                     correction: QC if d > 0, else QF
q12     F     ``ha``        k2 * vn + h1
q13     F     ``g2``        k4 * vn + g1
q14     U     ``sg``        SQRT(g2)
======  ====  ============  ==============================  ==========================================

The corrected drift QC (1 - 2Aa > 0) is listed in the following table.

======  ====  ============  ==============================  ==========================================
Row     Unit  Result        Operation                       Decision at write-back
======  ====  ============  ==============================  ==========================================
q15     U     ``rd``        RCP(d)
q16     U     ``ld``        LOG(d)
q17     F     ``q``         b2 * a + 0
q18     F     ``q2``        q * rd + 0
q19     F     ``hb``        0.5 * ld + ha
q20     F     ``hc``        na * q2 + hb
q21     F     ``yn``        sg * zx + hc                    new log-price
======  ====  ============  ==============================  ==========================================

The operations of the exponential branch E are listed in the following table.

======  ====  ============  ==============================  ==========================================
Row     Unit  Result        Operation                       Decision at write-back
======  ====  ============  ==============================  ==========================================
e1      F     ``pd``        0.5 * t + 1
e2      U     ``rpd``       RCP(pd)
e3      U     ``rm``        RCP(m)
e4      U     ``romu``      RCP(omu)
e5      F     ``omp``       t * rpd + 0                     (omp = 1 - p)
e6      F     ``p``         -(t * rpd) + 1                  zero variance if uu <= p
e7      F     ``beta``      omp * rm + 0
e8      F     ``ratio``     omp * romu + 0
e9      U     ``l``         LOG(ratio)
e10     U     ``rbeta``     RCP(beta)
e11     F     ``vn``        l * rbeta + 0                   new variance, +0 if uu <= p
e12     F     ``bma``       beta * 1 + na                   correction: EC if bma > 0, else EF
e13     F     ``ha``        k2 * vn + h1
e14     F     ``g2``        k4 * vn + g1
e15     U     ``sg``        SQRT(g2)
======  ====  ============  ==============================  ==========================================

The corrected drift EC (beta > A) is listed in the following table.

======  ====  ============  ==============================  ==========================================
Row     Unit  Result        Operation                       Decision at write-back
======  ====  ============  ==============================  ==========================================
e16     U     ``rbma``      RCP(bma)
e17     F     ``u1``        omp * rbma + 0
e18     F     ``u2``        a * u1 + 1                      (u2 = p + beta (1-p) / (beta - A))
e19     U     ``lu``        LOG(u2)
e20     F     ``hb``        -(lu * 1) + ha
e21     F     ``yn``        sg * zx + hb                    new log-price
======  ====  ============  ==============================  ==========================================

The degenerate branch D and the uncorrected drift (QF or EF) are listed in
the following table. The uncorrected drift sets the lane's martingale flag.

======  ====  ============  ==============================  ==========================================
Row     Unit  Result        Operation                       Decision at write-back
======  ====  ============  ==============================  ==========================================
d1      F     ``vn``        m * 1 + 0                       new variance
d2      F     ``ha``        k2 * vn + h1
d3      F     ``hb``        na * vn + ha
d4      F     ``g2``        k4 * vn + g1
d5      U     ``sg``        SQRT(g2)
d6      F     ``yn``        sg * zx + hb                    new log-price
f1      F     ``hu``        k1h * V + ha                    (QF and EF)
f2      F     ``hv``        k0 * 1 + hu
f3      F     ``yn``        sg * zx + hv                    new log-price
======  ====  ============  ==============================  ==========================================

The last step of a path adds the payoff, listed in the following table.

======  ====  ============  ==============================  ==========================================
Row     Unit  Result        Operation                       Decision at write-back
======  ====  ============  ==============================  ==========================================
p1      U     ``s``         EXP(yn)
p2      F     ``pay``       s * 1 - strike (call),          a negative result is written as +0
                            -(s * 1) + strike (put)
p3      F     ``pay2``      pay * pay + 0
======  ====  ============  ==============================  ==========================================

The operation counts of each path through the program are listed in the
following table. They stay within the budget of 22 FMA and 10 function-unit
operations for an ordinary step and 24 and 11 for the last step.

==============  =====  =====  ===========  ===========
Path            F      U      F, last      U, last
==============  =====  =====  ===========  ===========
Q with QC       21     7      23           8
Q with QF       19     5      21           6
E with EC       19     9      21           10
E with EF       18     7      20           8
D               11     2      13           3
==============  =====  =====  ===========  ===========

3.5 Payoff
----------

A path is invalid when ``pay`` is NaN or infinite. An invalid path adds one
to the invalid count and nothing to the sums. For a valid path, ``pay`` and
``pay2`` are converted to unsigned fixed point with 32 fraction bits by
truncation, floor(x * 2^32), and added to the payoff sum and the sum of
squares. A value of 2^32 or more (``pay2`` may be infinite) converts to
2^64 - 1 and sets the saturation flag of its sum, and an addition that
overflows leaves the sum at 2^64 - 1 with the same flag. Once saturated a sum
stays saturated, so the result does not depend on the order in which paths
finish.

3.6 Sequencer
-------------

The sequencer holds up to eight steps in flight, one in each slot, and never
two steps of one path. Every cycle it makes one pick for each FMA pipe and
one for the function unit: the oldest ready operation for that unit, where a
slot is older when its step started earlier. The issue decision (the ready
check across the eight slots, the pick and the operand select) takes one
cycle. A result wakes the operations that need it from the last execute
stage, so a dependent operation can be picked in the cycle in which the
result is written. In the RTL the decision is pipelined as a pick stage and
an operand-select stage. A dependent is picked one cycle before its operand
is written and takes it from the unit's output, so the distance from one
pick to a dependent pick is that of a one-cycle decision: 5 cycles behind an
FMA operation and 7 behind a function-unit operation. The function unit's
reciprocal and logarithm of ``d`` and ``bma`` may be issued before the drift
decision, and their results are dropped on the uncorrected drift. Decisions at write-back cost no FMA or function-unit
operation. An operation that depends on a decision is not ready until the
decision is made.

Without contention, a step must complete within 96 cycles from its state
read to its write-back, so that eight steps in flight give one step every 12
cycles. The program's longest chain is 81 cycles on the quadratic branch,
and the RTL takes 85 cycles uncontended from the accepted state read to the
write-back (the chain, one cycle for the branch decision, two to the first
pick and one for the write-back register), 11 cycles inside the limit. Under
load, waits for a pipe or a bank add to that. The loaded latency averages 91
cycles at the standard mix, and the rate of section 6 is what shows that
contention fits.
``FMA_PIPES`` may be 1, 2 or 3. The rates that the cycle model gives for each
setting are listed in section 6.

4 Top
=====

The top contains the units listed in the following table, with the plan's
estimate and the count of the first synthesis, lanes left out.

=================  ==============================================================  ======  ==========
Unit               Function                                                        Plan    Synthesis
=================  ==============================================================  ======  ==========
``mce_job_seq``    descriptor capture, framing and field checks, path split,        2,800       2,604
                   job start and completion
``mce_bcast``      broadcast of descriptor beats and seeds, one register stage      2,000       1,932
                   per row
``mce_seed``       per-lane seed words from the job seed                            1,200         977
``mce_reduce``     reduction registers, saturating adder tree, counts and flags     3,200       6,170
``mce_result``     result beats and output stage                                      800         606
``mce_csr``        register block on ``reg_clk``                                    1,700         155
``mce_csr_cdc``    request and acknowledge crossing                                 1,000         266
``mce_core_regs``  core-side registers and counters                                     -       1,192
Total                                                                              12,700      13,942
=================  ==============================================================  ======  ==========

The seed word of generator g, component c, for physical lane L is
``seed_word(seed, L, g, c)`` as the Magdalena-MCE Numerics defines it. A lane
takes part in a job when it is enabled and gets at least one path. The result
of a job is formed when every lane that takes part has sent both reduction
beats. Its counts are the sums of the lanes' counts, its sums the saturating
sums of the lanes' sums, and its flags the OR of the lanes' flags. A sum
whose addition at the top saturates sets its own flag too.

5 Host Derivation
=================

The host derives the coefficients from the model parameters kappa, theta, xi,
rho, the rate r, the step dt and the maturity T = ``steps`` dt, in double
precision, and rounds each to FP32 with round to nearest even. With
gamma1 = gamma2 = 1/2, Andersen's constants are

* K0 = -rho kappa theta dt / xi,
* K1 = gamma1 dt (kappa rho / xi - 1/2) - rho / xi,
* K2 = gamma2 dt (kappa rho / xi - 1/2) + rho / xi,
* K3 = gamma1 dt (1 - rho^2), K4 = gamma2 dt (1 - rho^2),
* A = K2 + K4 / 2.

For kappa = 0 the host uses the limit (1 - ce) / kappa = dt. For xi = 0 the
variance path is deterministic and rho / xi is undefined, so the host sets
rho to zero in K0 to K4, and the step takes the degenerate branch. ``tq`` is 2/1.5 and
``tmax`` is 2^24.

To keep payoffs near 1, the host divides spot and strike by the strike. The
header then holds ``y0`` = ln(S0 / K) and ``strike`` = exp(-r T), and the host
multiplies the returned sum by K and the sum of squares by K^2. The sums are
of discounted payoffs.

6 Throughput
============

The cycle model of the sequencer gives the rates listed in the following
table, with mixed branches and bank conflicts.

==============  ==============================  =========================
``FMA_PIPES``   Cycles per step, one lane       Path steps per 1,000 cycles
==============  ==============================  =========================
1               20.97                           381
2               11.46                           698
3               11.16                           717
==============  ==============================  =========================

The rates are for the standard parameter set (kappa 2, theta 0.04, xi 0.5,
rho -0.7, v0 0.04, one year in 50 steps, 96 % quadratic steps) on a lane with
1,024 paths, and the last column counts all eight lanes. They were produced
by ``python3 scripts/seq_cycle_model.py``, which also runs forced mixes and
8 and 16 paths. At ``FMA_PIPES`` = 2 the slowest case is a set with psi
mostly above 1.5 (91 % exponential steps) on 8 paths, at 12.00 cycles per
step. One FMA pipe is busy on every cycle, while from two pipes on the eight
slots bind, because a step spends about 90 cycles in flight.

These rates hold within a job. Each path's last step also computes its
payoff and takes about two cycles more a lane, and each job adds 130 to 310
cycles of start and drain, so whole jobs of 8,192 paths of the standard set
reach 666 path steps per 1,000 cycles from 5 steps on (662.6 at 4 steps).
The Magdalena-MCE Verification, section 2.5, gives the measured rates.

7 RTL Freeze
============

The RTL of both levels is frozen at commit 44cd316. The pin order of the job
and result streams on the south edge (Magdalena-MCE Floorplan and Clocking,
section 5) is frozen with it, and the die outline of each level is derived
from the 52% starting utilization in the same document. A later change of
the RTL needs a reason from a sign-off report, a review finding or a failing
test, and the coverage of the sign-off command (90% of lines and branches)
runs on every landing from this point on.

8 Revision 2
============

Revision 2 changes two register facts for the chip's boot and recovery
firmware. ``LANE_ENABLE`` resets to 0x00000000, so that after a core reset no
lane takes a job until the firmware has written the mask, and ``ID`` reads
0x4D434532. The revision is read from ``ID`` [7:0], the revision number as an
ASCII digit: 0x31 in revision 1 (releases 1.0 to 1.2) and 0x32 in revision 2
(releases 1.3 and 1.4). Magdalena-MCE Interface, section 3.3, gives both
revisions' values and the host's steps after a reset.

The lane, the ports, pins, pin order, outline, clocks, constraints and limits
are those of release 1.2. Revision 2 is made in metal only on the routed top
of release 1.2. The spare gates nearest the changed registers are
reconnected, and no cell is added, removed, moved or resized. The released
RTL and benches stay as they are. The revision's RTL and test changes are
patches under ``eco/rev2``, which the build applies to a copy of the source,
and the revision has its own sign-off configuration, ``mce_top_rev2``, with
the top's limits.
