..
   ----------------------------------------------------------------------------
   design_review.rst   Review findings and the checks that cover them
   ----------------------------------------------------------------------------

=================================
Magdalena-MCE Design Review
=================================

1 Findings
==========

The architecture plan was reviewed against the requirements before design
work, by working concrete cases through it. Each finding in the following
table gives the failing case, its severity, the fix now in the Magdalena-MCE
Specification or Interface, and the test or run that covers it. Bench runs
are named by their ``+test`` argument.

=====  ========  ===================================================  ============================================  ==============================================
Item   Severity  Failing case                                         Fix                                           Covered by
=====  ========  ===================================================  ============================================  ==============================================
R1     high      One issue pick a cycle gives 31 or more cycles a     One pick per unit per cycle (two FMA pipes,   cycle model; bench ``workload`` figure
                 step and about 258 path steps per 1,000 cycles       function unit) in the one-cycle decision
R2     high      96-cycle latency bound equal to the uncontended      At most 22 FMA and 10 function operations a   cycle model with mixed branches and bank
                 latency, units booked 24 of 24; one cycle of wait    step, wake-up from the last execute stage;    conflicts (uncontended 83 cycles, loaded
                 gives 660 path steps per 1,000 cycles                96 cycles uncontended is the requirement,     median 91); RTL 85 cycles; bench
                                                                      the rate shows that contention fits           ``workload`` (extra paths of its third job
                                                                                                                    over its second, 671 a 1,000 cycles)
R3     high      Three FMA pipes cannot reach 8 cycles a step         ``FMA_PIPES`` stays 2; rates of 1, 2 and 3    cycle model, Specification section 6
                 with one function unit and eight slots               pipes stated
R4     high      Lane cell count under-estimated, start near 59%      Units re-estimated, outline re-derived        first synthesis count, placed utilization
R5     medium    Top register count under-estimated                   Broadcast registered once per row             first top synthesis count
R6     high      Core reset between job beats shifts every later      Beat index in every beat, drop to an index-0  bench ``core_reset``
                 job; reset between result beats drops valid early    beat with a sticky framing error,
                                                                      ``result_last``, stated reset exception
R7     high      Mask 0x7F with 8,192 paths drops or hangs lane 7     Mask read at job start, path p to enabled     bench ``rejects``
                                                                      lane p mod n, 1,024 n limit, n = 0 rejected
R8     high      U rounds to 1.0, ln(0); xi = 0 gives 0 x inf;        U from 23 bits (exact), clamped inverse-      unit benches of the uniform and the inverse-
                 20-year step gives 1 - 2Aa < 0; saturation hidden    normal tails, degenerate branch, uncorrected  normal stage; bench ``branches``
                                                                      drift with a flag, flags in the reduction
R9     medium    Clock gate closed in reset, counters keep old        Gates forced open in reset                    four-state check after reset; bench
                 values                                                                                             ``core_reset`` and ``reg_reset`` counter reads
R10    medium    Registered ``result_ready`` repeats a beat           ``result_ready`` drives the load enable       bench ``backpressure`` and ``random``; port
                                                                                                                    timing in sign-off
R11    medium    Branch counts had no source                          Second reduction beat with counts and flags   bench ``branches`` and ``workload``
R12    medium    Last step needs 26 FMA operations                    Last step at most 24 FMA and 11 function      cycle model; bench ``branches`` (16 steps)
                                                                      operations
R13    medium    Register request seen twice                          ``csr_req`` low between requests, block       bench ``registers``
                                                                      waits for it low
=====  ========  ===================================================  ============================================  ==============================================

2 Second Review
===============

A second reading of the plan gave the cases in the following table. Each
held for the plan as it stood and is settled in the documents named.

=====  ========  ===================================================  ============================================  ==============================================
Item   Severity  Failing case                                         Fix                                           Covered by
=====  ========  ===================================================  ============================================  ==============================================
S1     high      k[31:8] all ones gives U = 1 - 2^-25, which rounds   U = (k[31:9] + 0.5) 2^-23 and 1 - U formed    unit bench of the uniform at k = 0 and
                 to 1.0 in FP32, so 1 - U = 0 and the variance is     exactly from the same bits                    all ones
                 infinite about 32 times in a full job
S2     high      theta = 0: a variance of 0 gives m = s2 = 0 and      m^2 tested before psi: a zero m^2 takes the   bench ``branches`` (theta = 0 job)
                 psi = NaN, so low-variance paths are dropped         degenerate branch with the corrected drift
S3     medium    Sum of squares saturates for index-level prices      Host scales spot and strike by the strike     bench ``index`` (index-level job, raw and   
                 (RMS payoff above 724 with 8,192 paths)              (Specification section 5)                     scaled)
S4     medium    Host cannot tell how many paths were left out of     Invalid count in the second reduction beat    bench ``branches`` (y0 = 100 job)
                 the sums                                             and in the result header
=====  ========  ===================================================  ============================================  ==============================================

3 Revision 2
============

Revision 2 (Magdalena-MCE Specification, section 8) was read against the
requirements in the same way. The following table gives each hazard of the
change and the test or run that covers it.

=====  ========  ===================================================  ============================================  ==============================================
Item   Severity  Failing case                                         Fix                                           Covered by
=====  ========  ===================================================  ============================================  ==============================================
V1     high      A job queued before a core reset starts on a lane    ``LANE_ENABLE`` resets to 0, so the job is    bench ``core_reset`` (job ahead of the mask
                 that the firmware keeps out                          rejected with flags 0, 1 and 4 until the      write: flags 0x0013, ``ERROR`` 0x3, ``JOBS``
                                                                      mask is written                               1); ``csr_tb`` reset values
V2     high      Software cannot tell which reset value it faces      ``ID`` [7:0] gives the revision, 0x32         bench ``registers`` and ``both_resets``;
                                                                                                                    ``csr_tb``
V3     medium    The mask is lost or kept wrongly on one reset        ``LANE_ENABLE`` is a core register: 0 after   bench ``access_resets``, ``both_resets``,
                 alone                                                a core reset, kept through a register reset   ``reg_reset``, ``random``; ``csr_tb``
V4     medium    The first job after the mask write runs on the old   The mask is read at job start, after the      bench ``core_reset`` (job in the first cycle
                 mask                                                 write is acknowledged                         after the acknowledge)
V5     medium    The workload figure drops once firmware must write   The bench writes 0xFF before its timed        bench ``workload`` (extra paths of its third
                 the mask                                             window                                        job over its second, 671 a 1,000 cycles)
V6     high      A spare reconnection differs from the patched RTL    Reconnection derived from the 1.2 netlist     sign-off ``equiv`` and ``rtl`` on the
                 in some state                                        and proved                                    revision's netlist (run 019)
V7     high      The change moves a cell or touches a base layer      Spares only, no cell added, moved or          sign-off ``frozen`` (base layers) and its
                                                                      resized                                       goals; GDS layer XOR (run 019)
V8     medium    A gate on the core reset's fan-out costs setup or    Reset taken from a two-pin net in the bits'   sign-off ``slack`` and flat timing of the
                 hold in the ``LANE_ENABLE`` bits                     own fan-in, spares within 28 um               revision (run 019)
V9     medium    The router moves neighbouring wires, so a change of  Every other net held as special wiring while  sign-off ``frozen`` with ``layers`` M4 to M9
                 two registers reaches the upper masks                the changed nets route; their kept wires cut  and V3 to V9, ``nets_rerouted`` at most 35;
                                                                      back, new wires on M2 and M3                  ``make rev2-layers`` XOR, four masks (run 021)
=====  ========  ===================================================  ============================================  ==============================================
