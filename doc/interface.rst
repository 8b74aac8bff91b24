..
   ----------------------------------------------------------------------------
   interface.rst   Ports, formats, registers and resets
   ----------------------------------------------------------------------------

================================
Magdalena-MCE Interface
================================

Magdalena-MCE accepts one Monte Carlo job at a time on a 256-bit descriptor
stream, runs every path of the job with the quadratic-exponential scheme for
the Heston model, and returns the discounted payoff sum and sum of squares on
a 128-bit result stream. A register port on its own clock gives status,
error flags, counters and the lane enable mask. Everything that can be seen at
the ports and registers is specified here. The arithmetic is specified in the
Magdalena-MCE Numerics and the step program in the Magdalena-MCE
Specification.

1 Ports
=======

1.1 Engine ports
----------------

The ports of ``mce_top`` are listed in the following table. Port budgets are
measured from the mean clock arrival at the port registers.

=====================  =====  =====  =========  ==============================
Port                   Dir    Width  Clock      Budget
=====================  =====  =====  =========  ==============================
``core_clk``           in     1      (clock)    800 MHz
``core_rst_n``         in     1      async      synchronized inside
``reg_clk``            in     1      (clock)    100 MHz
``reg_rst_n``          in     1      async      synchronized inside
``job_valid``          in     1      core       560 ps input delay
``job_data``           in     256    core       560 ps input delay
``job_ready``          out    1      core       500 ps output delay
``result_valid``       out    1      core       500 ps output delay
``result_last``        out    1      core       500 ps output delay
``result_data``        out    128    core       500 ps output delay
``result_ready``       in     1      core       560 ps input delay
``csr_req``            in     1      reg        5 ns input delay
``csr_write``          in     1      reg        5 ns input delay
``csr_addr``           in     16     reg        5 ns input delay
``csr_wdata``          in     32     reg        5 ns input delay
``csr_ack``            out    1      reg        5 ns output delay
``csr_rdata``          out    32     reg        5 ns output delay
``scan_en``            in     1      both       4 ns in ``shift``
``scan_in``            in     17     both       4 ns in ``shift``
``scan_out``           out    17     both       4 ns in ``shift``
=====================  =====  =====  =========  ==============================

Data inputs and outputs of both streams are registered at the boundary.
``result_ready`` drives the load enable of the result output stage directly,
without a register, so a beat is never repeated. In the RTL ``scan_out`` is
tied low and ``scan_in`` is unread. Scan insertion connects them.

1.2 Lane ports
--------------

The lane ``mce_lane`` is placed eight times. Its ports are listed in the
following table. Every lane input and output is registered inside the lane.
The top ties ``lane_index`` of copy k to the constant k.

=====================  =====  =====  =================================================
Port                   Dir    Width  Function
=====================  =====  =====  =================================================
``core_clk``           in     1      clock
``core_rst_n``         in     1      synchronous reset from a top register, active low
``lane_index``         in     3      physical lane number, constant
``bcast_valid``        in     1      broadcast beat present
``bcast_select``       in     8      lanes that take the beat, bit k for lane k
``bcast_kind``         in     3      beat kind, see section 5
``bcast_data``         in     256    beat payload
``reduce_valid``       out    1      reduction beat present
``reduce_data``        out    128    reduction beat payload
``lane_busy``          out    1      lane holds a job
``lane_error``         out    1      lane's current job raised a flag
``scan_en``            in     1      scan shift enable
``scan_in``            in     4      scan chain inputs
``scan_out``           out    4      scan chain outputs
=====================  =====  =====  =================================================

2 Streams
=========

2.1 Handshake
-------------

Both streams use valid and ready. A beat transfers at a rising edge of
``core_clk`` at which valid and ready are both high. Once ``job_valid`` or
``result_valid`` is high it must stay high, with its data unchanged, until the
beat transfers. A core reset is the one exception: the engine drops
``result_valid`` at the first edge of the reset, and the host may drop
``job_valid`` while the engine is in reset.

2.2 Job descriptor
------------------

A job is four beats. Bits [255:254] of every beat carry the beat index, 0 to
3. Beat 0 is the header, shown in the following table. Reserved bits are
ignored and should be written as zero.

==========  ===============  =========================================================
Bits        Field            Meaning
==========  ===============  =========================================================
[15:0]      ``tag``          returned in the result header
[29:16]     ``paths``        path count, 1 to 8,192
[31:30]     reserved
[47:32]     ``steps``        step count, 1 to 65,535
[111:48]    ``seed``         job seed for the uniform generators
[115:112]   ``kind``         payoff kind: 0 call, 1 put, others rejected
[127:116]   reserved
[159:128]   ``strike``       discounted strike K exp(-rT), FP32
[191:160]   ``y0``           initial log-price ln S0, FP32
[223:192]   ``v0``           initial variance, FP32
[253:224]   reserved
[255:254]   index            0
==========  ===============  =========================================================

Beats 1 to 3 carry FP32 coefficients, seven to a beat, coefficient 7(b-1)+w
in bits [32w+31:32w] of beat b. The host derives them as the Magdalena-MCE
Specification, section 5, gives. The coefficients are listed in the
following table.

=====  ===========  ======================================================
Index  Name         Value
=====  ===========  ======================================================
0      ``ce``       exp(-kappa dt)
1      ``m0``       theta (1 - ce)
2      ``s1h``      xi^2 ce (1 - ce) / (2 kappa)
3      ``s0h``      theta xi^2 (1 - ce)^2 / (4 kappa)
4      ``k2``       K2
5      ``k3``       K3
6      ``k4``       K4
7      ``nhk3``     -K3 / 2
8      ``k1h``      K1 + K3 / 2
9      ``k0``       K0
10     ``na``       -A, with A = K2 + K4 / 2
11     ``a``        A
12     ``m2a``      -2 A
13     reserved
14     ``tq``       quadratic-branch threshold on t = 2/psi, 2/1.5
15     ``tmax``     degenerate threshold on t, 2^24
16-20  reserved
=====  ===========  ======================================================

2.3 Job acceptance and checks
-----------------------------

The job sequencer holds one descriptor of four beats while a job runs, so
``job_ready`` is high while that buffer has room and the engine is out of
reset. It is low in the cycle after any beat that is taken while beat 3 is
expected, and stays low while a complete descriptor is held. Beats are taken
in index order 0, 1, 2, 3. After a core reset, and whenever a beat arrives
with an index other than the one expected, the sequencer drops beats until a
beat with index 0 arrives, and sets the sticky framing error (register
``ERROR``, bit 0). A beat with index 0 always starts a new descriptor, so a
partial descriptor followed by an index-0 beat is dropped with a framing
error and the new descriptor is taken.

A complete descriptor starts two cycles after its beat 3 is taken, or two
cycles after the previous result's last beat transfers if that is later. The
lane enable mask (register ``LANE_ENABLE``) is read in that cycle,
``job_ready`` rises again within 21 cycles, and the lanes start about 70
cycles later (path split, four descriptor beats, seed beats and the start
beat). With n enabled lanes, the job is rejected when any of the following
holds, and its result then carries the matching flags with zero sums and
counts:

* ``paths`` is 0 or greater than 1,024 n (``n`` = 0 rejects every job),
* ``steps`` is 0,
* ``kind`` is neither 0 nor 1.

Path p (0 to ``paths`` - 1) runs on the j-th enabled lane, counting from the
lowest lane number, with j = p mod n. A lane that gets no path takes no part
in the job and sends no reduction.

2.4 Result
----------

A result is two 128-bit beats, with ``result_last`` high on the second.
Results are returned in job order, rejected jobs included. The header beat is
shown in the following table.

==========  ==================  ==================================================
Bits        Field               Meaning
==========  ==================  ==================================================
[15:0]      ``tag``             the job's tag
[29:16]     ``paths``           the job's requested path count
[31:30]     zero
[47:32]     ``flags``           see the flags table
[61:48]     ``invalid``         paths whose payoff was not finite
[63:62]     zero
[95:64]     ``quad_count``      path steps that took the quadratic branch
[127:96]    ``exp_count``       path steps that took the exponential branch
==========  ==================  ==================================================

The flags are listed in the following table.

=====  ===========================================================
Bit    Meaning
=====  ===========================================================
0      job rejected
1      path count 0 or above 1,024 n
2      step count 0
3      unknown payoff kind
4      no lane enabled
5      payoff sum saturated
6      sum of squares saturated
7      martingale correction undefined on some step
8      at least one invalid path
15:9   zero
=====  ===========================================================

The second beat holds the payoff sum in bits [63:0] and the sum of squares in
bits [127:64], both unsigned 64-bit fixed point with 32 fraction bits,
saturating at 2^64 - 1 with their flags. Invalid paths are left out of both
sums, so the host divides by ``paths`` - ``invalid``. The sums are of the
discounted payoff, since the strike is given discounted and the state holds
the discounted log-price. The host should scale spot and strike by the strike
(as the Magdalena-MCE Specification, section 5, says) so that a payoff stays
near 1. With 8,192 paths, the sum of squares saturates when the root mean
square payoff exceeds 724.

3 Register port
===============

3.1 Handshake
-------------

The register port takes one request at a time on ``reg_clk``. The host raises
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata``, and holds all
four until ``csr_ack`` is high. ``csr_ack`` is high for exactly one cycle, with
the read data on ``csr_rdata`` in that cycle. The host must then hold
``csr_req`` low for at least one cycle. The block takes a new request only
after it has seen ``csr_req`` low. Every access completes in at most 32
``reg_clk`` cycles while ``core_clk`` runs at least a quarter as fast as
``reg_clk``.

3.2 Register map
----------------

Registers are 32 bits at byte addresses, listed in the following table.
``csr_addr[1:0]`` is ignored. Unmapped addresses read as zero and ignore
writes. Every register except ``ID`` is held on the core side and reached
through a request and acknowledge handshake across the clock crossing.

========  ===============  ======  ============  ==================================================
Address   Name             Access  Reset         Content
========  ===============  ======  ============  ==================================================
0x0000    ``ID``           RO      see 3.3       identification, revision in [7:0]
0x0004    ``LANE_ENABLE``  RW      see 3.3       [7:0] lanes that take jobs, read at job start;
                                                 [31:8] read as zero
0x0008    ``STATUS``       RO      0x00000000    [0] job running or result pending, [1] descriptor
                                                 in the input buffer (until the broadcast has
                                                 sent it), [15:8] lane busy, [16] core in reset,
                                                 [31:24] lane error
0x000C    ``ERROR``        RW1C    0x00000000    [0] framing, [1] job rejected, [2] martingale
                                                 correction undefined, [3] invalid path,
                                                 [4] payoff sum or sum of squares saturated
0x0010    ``JOBS``         RO      0             results sent, rejected jobs included
0x0014    ``STEPS_LO``     RO      0             path steps of completed jobs, bits [31:0]
0x0018    ``STEPS_HI``     RO      0             bits [63:32]
0x001C    ``CYCLES_LO``    RO      0             core cycles with a job running, bits [31:0]
0x0020    ``CYCLES_HI``    RO      0             bits [63:32]
========  ===============  ======  ============  ==================================================

``STATUS`` bit 0 is high from a job's start until its last result beat
transfers, and bit 1 while a complete descriptor is in the input buffer,
until the broadcast has sent it. Both bits are therefore set for about 20
cycles after an accepted job starts. Bits 31 to 24 follow the lanes' ``lane_error``
outputs (section 5.2), so that a host can tell which lanes raised the flags
that ``ERROR`` gathers. They stay set after the job's result until the
lane's next start. ``JOBS`` counts when a result's last beat transfers.
``STEPS`` adds the quadratic and exponential counts of each job that ran,
when its result is formed. ``CYCLES`` counts from a job's start until its
result is formed, one cycle for a rejected job. ``ERROR`` bits 1 to 4 are
raised when the result of the job is formed, and bit 0 when a beat is
dropped. A rejected job's result carries zero sums and counts, and flags 5
to 8 are zero.

``STEPS_LO`` and ``STEPS_HI`` are read separately, so a host that needs a
consistent 64-bit value reads the high word, the low word and the high word
again. The same holds for the cycle counter. A write of 1 to an ``ERROR`` bit
clears it. An error that is raised in the same core cycle as a clearing write
stays set. ``LANE_ENABLE`` written while a job runs takes effect at the next
job start.

3.3 Revisions
-------------

Two revisions of the engine differ in two register facts, listed in the
following table. Every other port, register and behaviour is the same. The
last byte of ``ID`` is the revision as an ASCII digit, so software reads
``ID`` first to learn which reset value of ``LANE_ENABLE`` it faces.

========  ==========  ================  ======================  =================
Revision  ``ID``      ``ID`` [7:0]      ``LANE_ENABLE`` reset   Releases
========  ==========  ================  ======================  =================
1         0x4D434531  0x31 (ASCII '1')  0x000000FF              1.0, 1.1 and 1.2
2         0x4D434532  0x32 (ASCII '2')  0x00000000              1.3 and 1.4
========  ==========  ================  ======================  =================

In revision 2 no lane takes a job after a core reset until the host has
written ``LANE_ENABLE``. A job sent before that write finds no lane enabled
and is rejected as section 2.3 describes, with result flags 0, 1 and 4
(0x0013) and ``ERROR`` bit 1, and it is counted in ``JOBS``. A job whose
index-0 beat is sent after the write has been acknowledged runs on the lanes
written.

4 Resets
========

4.1 Minimum length
------------------

Each reset pin is asynchronous at the port and is synchronized by two stages
in its own domain. A domain is in reset from the first edge of its clock at
which the synchronized reset is low, and leaves reset at the first edge at
which it is high. The core domain registers the synchronized reset once more,
so it enters and leaves reset one ``core_clk`` cycle later. Every clock gate
is forced open while its domain is in reset. Both clocks must run during a
reset. The minimum lengths are listed in the following table.

===============  ========================================  ===================================
Reset            Minimum low time                          Reason
===============  ========================================  ===================================
``core_rst_n``   40 ``core_clk`` cycles and 4 ``reg_clk``  synchronizer, lane reset register,
                 cycles                                    clock gates, and the register side
                                                           seeing the core in reset
``reg_rst_n``    8 ``reg_clk`` cycles                      synchronizer, and the core side
                                                           ending a half-done access
===============  ========================================  ===================================

4.2 Core reset alone
--------------------

While the core domain is in reset, ``job_ready`` and ``result_valid`` are low,
the held descriptor, the running job and its result are discarded, and every
core-side register returns to its reset value. After the reset the job
sequencer expects an index-0 beat (section 2.3). The register side keeps
working: a read of ``ID`` returns its value, a read of ``STATUS`` returns
0x00010000, other reads return zero and writes are dropped. An access that was
in progress on the core side when the reset began completes in the same way.
The register side learns of the reset through a synchronizer, so it answers
as in reset from up to 3 ``core_clk`` and 3 ``reg_clk`` cycles after the
reset begins until as long after it ends. A host that writes soon after a
core reset reads ``STATUS`` until bit 16 is 0 first.

In revision 2 the host then writes ``LANE_ENABLE`` with the lanes that may
run, before it sends the next job. A job that was queued before the reset and
is sent before that write is rejected (section 3.3), so a lane that the host
keeps out is never started by it. In revision 1 every lane is enabled after
a core reset, and the host writes ``LANE_ENABLE`` only to keep lanes out.

4.3 Register reset alone
------------------------

While the register domain is in reset, ``csr_ack`` is low and requests are
ignored. A request that is still held when the reset ends is served. The core side is not affected: jobs run, results are sent, and core
registers keep their values. A core-side access that was in progress is
completed on the core side, but no acknowledge is given, and a write in that
access either takes effect or not, which the host cannot tell. The first
request after the reset is served normally.

4.4 Both resets
---------------

With both resets low, both sections 4.2 and 4.3 apply. The resets may end in
either order. ``LANE_ENABLE`` returns to its reset value, so in revision 2 the
host writes it before the next job, as after a core reset alone.

5 Broadcast and reduction
=========================

5.1 Broadcast beats
-------------------

The top broadcasts a job to the lanes with the beat kinds listed in the
following table, one beat a cycle, to the lanes set in ``bcast_select``. A
lane takes a beat when ``bcast_valid`` is high and its own ``bcast_select``
bit is set. A lane never stalls the broadcast.

====  ===========  ================================================================
Kind  Name         Payload
====  ===========  ================================================================
0     header       job beat 0, unchanged
1     coef1        job beat 1
2     coef2        job beat 2
3     coef3        job beat 3
4     seed         [191:0] six seed words, generator g component c at word 3g + c;
                   [202:192] the lane's path count, 0 to 1,024; a lane with count 0
                   ignores the start
5     start        none; the selected lanes start the job
====  ===========  ================================================================

A job is sent as header, coef1, coef2, coef3 and start to the lanes that take
part, with one seed beat to each of them, in lane order, ahead of start.

5.2 Reduction beats
-------------------

When a lane has finished every path of the job, it sends two reduction beats
in consecutive cycles, listed in the following table, and then drops
``lane_busy``.

====  ==============  ===============================================================
Beat  Bits            Content
====  ==============  ===============================================================
0     [63:0]          payoff sum, unsigned 32.32 fixed point, saturating
0     [127:64]        sum of squares, same format
1     [31:0]          quadratic-branch count
1     [63:32]         exponential-branch count
1     [74:64]         invalid path count
1     [80]            payoff sum saturated
1     [81]            sum of squares saturated
1     [82]            martingale correction undefined on some step
1     other           zero
====  ==============  ===============================================================

``lane_busy`` is high from the third cycle after the start beat through the
cycle of the second reduction beat. ``lane_error`` is high while flag 80, 81
or 82 or a non-zero invalid count is held for the current job, and is
cleared by the next start.
