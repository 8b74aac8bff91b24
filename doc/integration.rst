..
   ----------------------------------------------------------------------------
   integration.rst   The engine as a hardened macro in the chip
   ----------------------------------------------------------------------------

==================================
Magdalena-MCE Integration Notes
==================================

1 Design
========

The engine is delivered to the chip as one hardened macro, ``mce_top``, of
437.346 x 434.700 um in ASAP7. It holds eight hardened lanes ``mce_lane`` of
100.116 x 197.100 um, each with four SRAMs, and the top's own logic in the
channels between them. Every signal pin is on the south or west edge, and the
supplies come in through a flip-chip bump array on M9. The engine runs on two
asynchronous clocks, ``core_clk`` at 800 MHz and ``reg_clk`` at 100 MHz, each
with its own active-low reset (``core_rst_n``, ``reg_rst_n``). It has two
modes, ``func`` and ``shift``. Ports, formats and registers are specified in
the Magdalena-MCE Interface, and the floorplan in the Magdalena-MCE Floorplan
and Clocking.

Every measured figure names the run that produced it. The final layouts of
both levels are those of run 017, built by ``make signoff`` from a clean
checkout with the spare and decap cells of section 8; run 018 rebuilt them
from a clean checkout of the release tag and judged them by the release
bars, with the same figures. The measured figures
are kept in the tables of sections 2, 3.2, 6, 7 and 8 and in the list of
section 10, and section 11 names the report or target that renews each of
them after a rebuild.

2 Outline and Pins
==================

2.1 Outline and layers
----------------------

The outline, the pins and their order are frozen with the RTL. Sign-off
compares them with the placed top on every run (the ``[frozen]`` table of the
top's sign-off configuration), so the figures of this section hold for every
rebuild from the same placement. The outline and layers are listed in the
following table.

==============================  ==================================================
Item                            Value
==============================  ==================================================
Die                             437.346 x 434.700 um, origin at the lower left
Core                            (0.54, 0.54) to (436.806, 434.16) um
Signal routing                  M2 to M7, clock nets from M4
Supply grid                     M1 and M2 rails, M4 (lanes), M5, M8 and M9
                                straps
Supply pins                     bump pins on M9 (section 7)
Signal pins                     south edge on M3, west edge on M4
Edges without pins              north, east
==============================  ==================================================

The engine uses M1 to M9 over its whole outline, so the chip can place no
cell and route no wire inside it on those layers. Pad, the only layer above
M9, is left to the chip's bump connections to the engine's M9 pins.

2.2 South edge
--------------

The 391 south pins are the job and result streams of the network-on-chip
adapter, with ``core_clk`` and ``core_rst_n`` in the two middle slots. They
are on M3, each 0.018 x 0.038 um, on the 0.036 um M3 track grid, at a step of
1.080 or 1.116 um. The stream order is frozen by the interface. The groups
are listed from west to east in the following table, with the pin centres
read from the final DEF of run 017 (the pins are frozen since run 012).

====================================  =====  ========================
Ports, west to east                   Pins   x of the first and last
====================================  =====  ========================
``job_valid``                         1      1.989 um
``job_ready``                         1      3.105 um
``job_data[0..191]``                  192    4.221 to 216.441 um
``core_clk``                          1      217.557 um
``core_rst_n``                        1      218.673 um
``job_data[192..255]``                64     219.789 to 289.773 um
``result_valid``                      1      290.889 um
``result_ready``                      1      292.005 um
``result_last``                       1      293.121 um
``result_data[0..127]``               128    294.237 to 435.357 um
====================================  =====  ========================

2.3 West edge
-------------

The 120 west pins are the register port, scan and ``reg_clk`` with its
reset. They sit between y = 1.0 and 26.5 um, beside the top's south strip
and below the first lane, on M4, each 0.084 x 0.024 um, on the 0.048 um M4
track grid, at a step of 0.192 or 0.240 um. They are listed from south to
north in the following table.

====================================  =====  ========================
Ports, south to north                 Pins   y of the first and last
====================================  =====  ========================
``scan_en``                           1      1.020 um
``scan_in[0..16]``                    17     1.212 to 4.620 um
``scan_out[0..16]``                   17     4.860 to 8.268 um
``csr_req``                           1      8.508 um
``csr_write``                         1      8.700 um
``csr_addr[0..15]``                   16     8.940 to 12.156 um
``csr_wdata[0..31]``                  32     12.348 to 19.020 um
``reg_clk``                           1      19.212 um
``reg_rst_n``                         1      19.452 um
``csr_ack``                           1      19.644 um
``csr_rdata[0..31]``                  32     19.836 to 26.508 um
====================================  =====  ========================

3 Clocks
========

3.1 Clocks and modes
--------------------

The two clocks are asynchronous, and every crossing between them inside the
engine passes a synchronizer or a request and acknowledge handshake. The chip
needs no timing relation between them. Their periods are listed in the
following table.

=============  ============  ============  ======================================
Clock          ``func``      ``shift``     Timed ports
=============  ============  ============  ======================================
``core_clk``   1.25 ns       10 ns         job and result streams, scan chains
                                           0 to 15
``reg_clk``    10 ns         10 ns         register port, scan chain 16
=============  ============  ============  ======================================

Both clocks must run while either reset is low (section 4).

3.2 Insertion delay
-------------------

The insertion of a register is the arrival of the rising clock edge at its
clock pin, measured from the clock port, taken midway between the early and
the late arrival. The port registers are those that the data inputs of the
streams and the register port reach, and those that start a path to their
outputs. The scan ports' registers are counted apart. ``scan_en`` reaches
every scan flop and the resets end at their synchronizers, so neither marks
a port register.

The figures are measured by ``make clock-insertion`` on the final layouts
of run 017, with the lanes flat, the parasitics of each level's
sign-off run, the clock ports driven by ``BUFx4`` as in the constraints, the
5% early and late derates, and propagated clocks in ``func``. They are listed
in the following table, in ps. Min, mean, max and spread are of the midway
figures, early and late are means.

=============  ======  ==============  ======  =====  =====  =====  ======  =====  =====
Clock          Corner  Registers       Count   Min    Mean   Max    Spread  Early  Late
=============  ======  ==============  ======  =====  =====  =====  ======  =====  =====
``core_clk``   SS      port            389     466.5  475.6  486.2  19.7    442.0  509.2
``core_clk``   SS      scan ports      32      448.6  468.1  487.7  39.1    434.8  501.5
``core_clk``   SS      top             4,283   465.4  499.4  589.4  124.0   463.8  535.1
``core_clk``   SS      all             66,283  445.2  462.3  589.4  144.2   428.1  496.5
``core_clk``   FF      port            389     278.0  285.1  293.9  15.9    266.3  304.0
``core_clk``   FF      scan ports      32      279.4  290.1  303.3  23.9    270.5  309.7
``core_clk``   FF      top             4,283   277.5  305.9  388.4  111.0   285.3  326.5
``core_clk``   FF      all             66,283  270.9  291.6  388.4  117.5   271.3  311.9
``reg_clk``    SS      port            51      122.3  123.0  123.4  1.1     113.8  132.2
``reg_clk``    SS      scan ports      2       123.1  124.3  125.5  2.4     115.2  133.3
``reg_clk``    SS      all             95      122.3  123.7  125.6  3.3     114.5  132.9
``reg_clk``    FF      port            51      77.6   78.4   78.8   1.2     72.9   83.9
``reg_clk``    FF      scan ports      2       78.6   81.6   84.6   6.0     76.0   87.2
``reg_clk``    FF      all             95      77.6   79.2   84.8   7.1     73.7   84.8
=============  ======  ==============  ======  =====  =====  =====  ======  =====  =====

The ``top`` rows count the top's own registers, the 54 spare flip-flops
among them, and the ``all`` rows add the lanes' registers. Every ``reg_clk``
register is in the top. The latest top registers arrive 90 ps after the
mean, 75 ps later than in release 1.1 (514.3 ps at SS), and which registers
they are was not analysed. The chip's tree
should take each clock pin as a sink whose own insertion is the port mean of
its corner, so that the chip's registers on the streams and the register
port are balanced against the engine's port registers.

The port budgets of section 5 are placed at the mean arrival of the top's
own registers, which sign-off takes as its reference. In the sign-off run of
run 017 that reference is 499.4 ps at SS and 305.9 ps at FF for
``core_clk``, and 123.7 ps at SS and 79.2 ps at FF for ``reg_clk``, the
means of the ``top`` rows above. The port registers' mean lies below it, as the
table shows. The flat timing of both final netlists takes the same
reference, the register nearest the mean of the top's own registers, and
not the mean of the ``all`` rows, which the lanes' registers pull 37 ps
earlier at SS (run 017).

4 Resets
========

Both resets are asynchronous at their pins and are synchronized by two
stages in their own domain. A domain is in reset from the first edge of its
clock at which the synchronized reset is low. The core domain registers the
synchronized reset once more, so it enters and leaves reset one
``core_clk`` cycle later. The chip drives each reset without a timing
relation to either clock, but both clocks must run during it. The minimum
lengths, as the Magdalena-MCE Interface, section 4, specifies them, are
listed in the following table.

===============  ==========================================  ================================
Reset            Minimum low time                            First access after it
===============  ==========================================  ================================
``core_rst_n``   40 ``core_clk`` cycles and 4 ``reg_clk``    a job beat with index 0, and a
                 cycles                                      register write only once
                                                             ``STATUS`` bit 16 reads 0
``reg_rst_n``    8 ``reg_clk`` cycles                        any request, served normally
===============  ==========================================  ================================

A core reset alone drops ``job_ready`` and ``result_valid``, discards the held
descriptor, the running job and its result, and returns every core-side
register to its reset value. The register port keeps working during it.
``ID`` reads its value, ``STATUS`` reads 0x00010000, other reads return zero
and writes are dropped, from up to 3 ``core_clk`` and 3 ``reg_clk`` cycles
after the reset begins until as long after it ends. The job sequencer then
drops beats until one with index 0 arrives.

A register reset alone holds ``csr_ack`` low and ignores requests, and a
request still held when it ends is served. The core side is not affected.
An access that was under way on the core side completes without an
acknowledge, so the host cannot tell whether its write took effect and
should read the register back. With both resets low, both of these apply,
and the resets may end in either order.

5 Port Timing
=============

5.1 Budgets
-----------

The budgets are the specification's and are set in the top's constraints
and in its sign-off limits. An input delay is the part of the period that the
chip takes before a port, counted from the reference of section 3.2, and an
output delay the part it takes after one. A minimum of 0 means that an
input may change right at the reference edge and that the chip's capture of
an output needs no hold time beyond it. The budgets are listed in the
following table.

========================================  ======  =================  =================
Ports                                     Mode    Input delay        Output delay
========================================  ======  =================  =================
``job_*``, ``result_*``                   func    0 to 560 ps        0 to 500 ps
``csr_*``                                 func    0 to 5 ns          0 to 5 ns
``scan_en``, ``scan_in``, ``scan_out``    func    0 to 560 ps        0 to 500 ps
every port                                shift   0 to 4 ns          0 to 4 ns
========================================  ======  =================  =================

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads
10 fF. ``scan_in[0..15]`` and ``scan_out[0..15]`` are timed on ``core_clk``,
``scan_in[16]`` and ``scan_out[16]`` on ``reg_clk``, and ``scan_en`` on both.
Both resets are bounded to one core period from the pin to the first
synchronizer stage, with no hold check. The setup uncertainty is 35 ps on
``core_clk`` and 300 ps on ``reg_clk``, and the hold uncertainty 8 ps on both.

``result_ready`` drives the load enable of the result output stage without
a register, so its path ends at the output registers in the same cycle. All
other stream inputs and every stream output are registered at the boundary.

5.2 Timing views
----------------

The timing views model the engine as a block with its clock tree inside.
Each view is written at one corner in a session of its own, from the final
database, its parasitics and the top's constraints with the driving cells
left out. A driving cell on the clock port would otherwise be counted into
every arc, where the chip's own driver belongs. An input is modelled by setup
and hold arcs to its clock pin, and an output by a clock-to-output arc from
it, each including the insertion of section 3.2. The lane's views carry the
insertion of its clock pin as minimum and maximum clock-tree-path arcs,
which a chip tree builder can balance against. All corners share one
extraction, since the kit's extraction rules hold a single RC corner.

5.3 Register port
-----------------

The register port takes one request at a time on ``reg_clk``, as the
Magdalena-MCE Interface, section 3, specifies. The host raises ``csr_req``
with ``csr_write``, ``csr_addr`` and ``csr_wdata`` and holds all four until
``csr_ack`` is high. ``csr_ack`` is high for exactly one cycle, with the read
data on ``csr_rdata`` in that cycle. The host then holds ``csr_req`` low for
at least one cycle before the next request. Every access completes within 32
``reg_clk`` cycles. Every register but ``ID`` is held on the core side, and
the request crosses to it through the engine's own synchronizers, so the chip
adds no synchronizer of its own.

6 Scan
======

The engine has 17 scan chains, stitched in the layout. In ``shift``
``scan_en`` is held at 1 and both clocks run at 100 MHz. ``scan_en`` enables
the scan input of every scan flop and the test enable of every clock gate, so
every chain shifts through the gated clocks. Chain 2k + j (k = 0 to 7, j = 0
or 1) runs from ``scan_in[2k + j]`` through its share of the top's
``core_clk`` flops and then lane k's chains 2j and 2j + 1 to
``scan_out[2k + j]``. Chain 16 holds the 89 ``reg_clk`` flops. The scan flop
(``SDFH``) has only an inverting output, so every stage inverts the shifted
data. The spare flip-flops of section 8 are on no chain. The chains are
listed in the following table, as the shift simulation of the final
netlists of run 017 counted them.

===================================  ==============  ======  ===========
Chains                               Clock           Cells   Output
===================================  ==============  ======  ===========
0, 5, 6, 9, 10                       ``core_clk``    4,075   inverted
1 to 4, 7, 8, 11 to 15               ``core_clk``    4,076   true
16                                   ``reg_clk``     89      inverted
Lane chains 0 and 2, in every lane   ``core_clk``    1,905   inverted
Lane chains 1 and 3, in every lane   ``core_clk``    1,906   true
===================================  ==============  ======  ===========

Each synchronizer's first stage stands directly ahead of its own second
stage, so no chain ends on a first stage.

7 Power
=======

The supplies are VDD and VSS, with no other domain. The bump array is 15 x 15
on a square grid of 28.3 um, centred on the die, and VDD and VSS alternate,
so each rail repeats every 40 um along the diagonals. The bump in column 0,
row 0 is VDD, at (20.573, 19.250) um. Each bump is a pin of 1.6 x 16 um on
the nearest M9 strap of its rail, so its x follows that strap. The M9 straps
are vertical, 1.6 um wide, and alternate VDD and VSS every 2.7 um. Below them
each rail's horizontal M8 strap is four straps of 0.48 um at a pitch of
0.6 um, alternating with the other rail's every 2.7 um. Via stacks join M8
to the M5 straps of the lanes and of the top's rows.

The 3% static drop of each rail is shared, 2% in the top grid and 1% inside
each lane, with ideal supplies at the bump pins. The chip must hold every
bump within its own share of the supply budget. The current is derived from
the workload's power at TT, at 0.7 V. The power and drop figures are listed
in the following table.

==========================================  ==============================  =========
Item                                        Value                           Run
==========================================  ==============================  =========
Bump pins on M9                             113 VDD, 112 VSS                017
Power of the engine, workload, TT           233.4 mW                        017
Power of one lane, workload, TT             28.9 mW                         017
Current for each rail                       333.4 mA                        017
Current for each bump                       2.95 mA VDD, 2.98 mA VSS        017
Static drop, top, VDD                       1.76%, 12.3 mV                  017
Static drop, top, VSS                       1.20%, 8.4 mV                   017
Static drop, lane, VDD and VSS              0.30%, 2.09 and 2.13 mV         017
SRAM power in the drop analysis             1.8 mW each, 32 SRAMs           assumed
==========================================  ==============================  =========

The engine's power is almost all the lanes'. The top counts each lane with
the power of the lane's own sign-off run.

8 Spare and Decap Cells
=======================

8.1 Spare groups
----------------

Both levels carry groups of spare cells for a change made in metal only.
Every group holds the same 17 cells: a tie-low and a tie-high cell, two
``INVx2``, a ``BUFx2``, an ``HB1xp67`` delay cell, ``NAND2x1``, ``NOR2x1``,
``AND2x2``, ``OR2x2``, ``XOR2x1``, ``AO21x1``, ``AO22x1``, ``OA21x2``,
``OA22x2`` (all LVT) and two RVT ``SDFHx1`` scan flip-flops. The gates'
inputs are tied and their outputs open, and each flip-flop takes D, SI and
SE from the tie-low cell and its clock from the clock tree. No spare
flip-flop is on a scan chain. Every spare cell is named
``spare_<place>_<index>_<role>``, and the tie nets
``spare_<place>_<index>_lo`` and ``_hi``. The groups are listed by place in
the following table, for a change made at chip level.

============  ====================  ======  ===============  ==============================
Level         Place                 Groups  Flip-flop clock  Position
============  ====================  ======  ===============  ==============================
``mce_lane``  south of the banks    42      ``core_clk``     7 grid rows of 6, pitch 16.5 x
                                                             16.3 um, from (8.8, 8.7) um
``mce_lane``  between the banks     20      ``core_clk``     5 grid rows of 4 columns
``mce_top``   register block        3       ``reg_clk``      beside the ``reg_clk`` flops,
                                                             west end of the south strip
``mce_top``   south strip           12      ``core_clk``     spread from the register block
                                                             to the strip's east end, below
                                                             its row registers
``mce_top``   central channel       12      ``core_clk``     spread over the channel, in the
                                                             free rows below and above its
                                                             row registers
============  ====================  ======  ===============  ==============================

Each of the eight lanes holds its own 62 groups, so the engine holds 523
groups, 8,891 cells.

8.2 Decap cells
---------------

Decap cells stand in the rows of both levels, placed before detailed
routing in the middle of each gap, with four sites left free at either end
of the gap. They are listed in the following table. The kit gives no
capacitance for its decap cells (no Liberty view, and only size and supply
pins in the LEF), so the capacitance that they add to VDD and VSS is not
known here.

============  =======  ==========  ========================  =====
Level         Cells    Area (um2)  Share of free row area    Run
============  =======  ==========  ========================  =====
``mce_lane``  10,441   1,956.0     24%                       017
``mce_top``   23,649   6,674.4     56%                       017
Engine        107,177  22,322      the top and eight lanes   017
============  =======  ==========  ========================  =====

The top's share is larger because the south strip and the central channel
have more free rows than the lanes.

9 Hand-off Views
================

The views are written from the final layouts that ``make signoff`` leaves,
by ``make views`` (or ``make views-mce_lane``, ``make views-mce_top`` and
``make views-mce_top_rev2``), into one folder for each level
(``build/views/mce_lane``, ``build/views/mce_top`` and
``build/views/mce_top_rev2``). A view is written again only when the content
of its inputs changes. They are listed in the following table, with LEVEL
standing for ``mce_lane``, ``mce_top`` or ``mce_top_rev2``. The revision 2
views hold the cell ``mce_top`` (module, macro and top cell) under the
level's file names.

=======================  ===================================  ==========================================
View                     File                                 Content and source
=======================  ===================================  ==========================================
Layout                   LEVEL.gds                            the final GDS, the top's with the lanes'
                                                              own GDS in it
Abstract                 LEVEL.lef                            outline, signal pins, supply pins (the
                                                              top's on M9 under the bumps) and
                                                              blockages by layer
Timing                   LEVEL_SS.lib, LEVEL_TT.lib,          the block model of section 5.2, one corner
                         LEVEL_FF.lib                         a session; the lane's are the views the
                                                              top was built and signed off with
Netlist with scan        LEVEL.v                              the final netlist
Parasitics               LEVEL_SS.spef, LEVEL_TT.spef,        one extraction of the final layout with
                         LEVEL_FF.spef                        the via resistances of sign-off (ASAP7 has
                                                              one RC set)
Constraints              LEVEL_func.sdc, LEVEL_shift.sdc      written at SS from the final database with
                                                              the port budgets against the built tree;
                                                              no file is sourced
Cell audit               LEVEL_cells.txt                      removed cells by group, SLVT share, spare
                                                              and decap cells
Restricted library       library_manifest.txt,                the library script's cell list and the
                         library_removed.txt                  cells it removed
=======================  ===================================  ==========================================

The rule stops unless each top's GDS places ``mce_lane`` 8 times, drawn
exactly as in the lane's final GDS, and unless the lane's timing views were
written from the final lane database. None of these files is committed.

10 Not Run or Estimated
=======================

The following checks were not run in full, and the following figures rest on
estimates.

* The DRC of sign-off ran on a sample of windows, 388 of the top's 1,936 and
  44 of the lane's 220. Markers in rules that the kit's stock blocks break
  too are not judged (548,413 at the top, 14,457 in the lane, run 017). The SRAM is a
  black box in the lane's DRC, taken as its LEF pins.
* The SRAM has a typical timing view only, derated by 10% at every corner.
  Every timing figure through its pins, at SS and FF, is an estimate.
* The SRAM's power in the drop analysis is the assumed 1.8 mW of section 7,
  so the power and drop figures are estimates.
* The workload's activity comes from a simulation without cell delays, so
  glitch power is left out. The drop is static, with no dynamic analysis.
* The flat view of section 3.2 reads the lane's sign-off parasitics, in which
  some nets have several entries that the timer adds together.
* Flat timing of both final netlists (``make flat-timing``, run 017) meets
  setup with 25.2 ps and hold with 37.8 ps at SS and 11.1 ps at FF, against
  the top's own port reference as sign-off takes it (section 3.2). It times
  the inputs of a gate one by one, as sign-off's timer does; the flow's
  timer by default takes inputs that carry one signal as switching
  together, which read one lane path 0.3 ps short. The thinnest hold is the
  scan shift into ``u_reduce/total_q`` at FF. Its flat run reads the flow's
  SPEF, which reads the lane's paths 5 to 7 ps slower than sign-off's.
* The step latency is 85 cycles uncontended in the RTL against the 96-cycle
  requirement. Within a job the rate is 671 path steps per 1,000 cycles for
  the extra paths of the workload run's third job over its second, and 694.6
  in long jobs (run 023), against the goal of 666. Whole jobs run slower,
  since each path's last step and each job's start and drain cost more
  cycles. A stream of 4-step jobs of 8,192 paths of the standard set runs
  at 662.6, and whole jobs reach 666 from 5 steps on (run 023,
  Magdalena-MCE Verification, section 2.5). These rates come from the RTL.

11 Sources of the Figures
=========================

The measured figures come from the scripts and reports listed in the
following table. After a rebuild, each is renewed by its target, and the
run in the tables changes with it.

========================  ===========================================  ===============================
Figures                   Source                                       Renewed by
========================  ===========================================  ===============================
Pins (2.2, 2.3)           final DEF of the top                         frozen, checked by sign-off
Insertion (3.2)           ``build/integration/clock_insertion.txt``     ``make clock-insertion``
Reference (3.2)           ``build/signoff/mce_top/report.json``         whole sign-off run of the top
Scan chains (6)           ``build/scan-final-top.log``                  ``make scan-final``
Power and drop (7)        ``build/signoff/mce_top/report.json``,        whole sign-off runs
                          ``build/signoff/mce_lane/report.json``,
                          ``runs/signoff.csv``
DRC sample (10)            notes of the same reports                    whole sign-off runs
========================  ===========================================  ===============================

``make clock-insertion`` reads the final top from ``TOP_FINAL_RESULTS`` and
the final lane from ``LANE_FINAL_RESULTS``, with the parasitics of the
sign-off runs in ``build/signoff``. It stops when a file is missing, when a
sign-off run did not judge the same final DEF, or when a group of registers
is empty.

12 Revision 2
=============

Revision 2 is the release 1.2 top changed in metal only. Its registers
differ as Magdalena-MCE Interface, section 3.3, lists: ``ID`` reads
0x4D434532 and ``LANE_ENABLE`` resets to 0. The lane, the outline, the pins
and their order, the clocks, the constraints and the timing budgets of
sections 2 to 5 are those of release 1.2, and so are the scan chains of
section 6, since no flip-flop changes. Release 1.3 made it in twelve masks;
release 1.4 makes the same change again in four, V1, M2, V2 and M3, with
every wire that the change does not own held in place, and supersedes
release 1.3's metal. ``make views`` writes the revision's top views into
``build/views/mce_top_rev2`` (section 9); the lane's views are the same
files for both revisions.

Written by ``make views`` on run 021's build (release 1.4's change), the
revision's views compare with release 1.2's as follows. The LEF abstract is
the same file. The GDS places the lanes 8 times, drawn as in the lane's GDS,
and differs in the four layers of section 12.2. The netlist holds the same
4,378 scan flops. In the Liberty files, beside the library name, the
register port's arcs change with the new gates and their wires, which run
on M2 and M3 alone: at SS the setup of ``csr_addr`` to ``reg_clk`` grows by
48.2 ps (to at most 763 ps) and of ``csr_req`` by 41.0 ps, the
clock-to-output of ``csr_rdata[1]`` by 26.7 ps, and the minimum period of
``reg_clk`` by 41.2 ps; at FF the same arcs grow by up to 23.8 ps (release
1.3: 28.2, 20.9, 26.5, 21.1 and 13.8 ps). These stay far inside the register
port's budgets of 5 ns against its 10 ns period (section 5.1). Every
``core_clk`` arc moves by at most 0.75 ps at SS and 0.44 ps at FF. The SDC of
each mode carries the same budgets, but counts the ``reg_clk`` ports from
``u_csr/rdata_q[22]`` where release 1.2 counts from ``u_csr/rdata_q[30]``:
the reference is the register nearest the mean arrival of the top's own
registers (section 3.2), and the changed nets' wires move that mean enough
to choose another register. No clock net is among the 35 nets that differ.

12.1 The change
---------------

``make rev2-top`` makes the change on the last repair round's routed top in
three sessions. The first (``flow/mce_top/rev2.tcl``) finds the registers
that change by name (``u_csr/rdata_q[0]`` and ``[1]``, which load the ``ID``
bits, and the eight ``u_core_regs/lane_enable_q`` bits), follows their D
logic by query, and connects the nearest free spare gates, listed in the
following table with their distance to the register that they feed. Each
``LANE_ENABLE`` bit takes an AND of the core reset and its old next state,
made from whichever of the group's AND2, AO21, AO22, OA21 or OA22 is
nearest. The core reset is taken from ``u_core_regs/_0208_``, a two-pin net
in the bits' own fan-in. The spares are those of release 1.3.

===============================  ======  ========  ======================================
Spare gate                       Cell    Distance  Function
===============================  ======  ========  ======================================
``spare_register_block_2_nor2``  NOR2x1  1.9 um    ``ID`` bit 0: old terms NOR local load
``spare_register_block_2_ao22``  AO22x1  5.5 um    ``ID`` bit 1: hold and read-data terms
``spare_south_strip_0_nor2``     NOR2x1  37.2 um   ``ID`` bit 1: terms NOR the zero term
``spare_south_strip_0_oa21``     OA21x2  3.0 um    ``LANE_ENABLE`` bit 0
``spare_south_strip_0_oa22``     OA22x2  4.4 um    ``LANE_ENABLE`` bit 1
``spare_south_strip_0_and2``     AND2x2  2.9 um    ``LANE_ENABLE`` bit 2
``spare_south_strip_0_ao21``     AO21x1  6.0 um    ``LANE_ENABLE`` bit 3
``spare_south_strip_0_ao22``     AO22x1  7.5 um    ``LANE_ENABLE`` bit 4
``spare_south_strip_1_oa21``     OA21x2  28.3 um   ``LANE_ENABLE`` bit 5
``spare_south_strip_1_and2``     AND2x2  27.7 um   ``LANE_ENABLE`` bit 6
``spare_south_strip_1_oa22``     OA22x2  27.2 um   ``LANE_ENABLE`` bit 7
===============================  ======  ========  ======================================

The change alters the pins of 35 nets: the 11 spares' new outputs, the nets
whose pins the spares join or leave, and the spares' tie nets. Each net
that existed before keeps the part of its wire that still joins the pins it
keeps: a branch to a pin that left is cut back to where it leaves the rest,
and a net left with one pin loses its wire. The second session
(``flow/mce_top/rev2_route.tcl``) reads the edited DEF, turns every other
net into special wiring of the same shapes, which the router keeps, and
routes the 35 nets alone. Their new wires are asked on M2 and M3, and the
routing layers reach M4, the highest layer of a kept wire, since the router
routes anew a net with wire above its top layer. The third session
(``flow/mce_top/rev2_splice.tcl``) puts the routed wires into the edited
database, in which every other wire is the release's. The router's first
pass left 15 violations among the changed nets (M2 spacing and shorts, M3
spacing, one V3 cut spacing), which it cleared in five passes by moving 77
shapes of the changed nets' own kept wires on M2 and M3; no kept wire on M4
moved. Run 021 records the attempts that led to this method.

12.2 Masks and spare groups left
--------------------------------

An XOR of each GDS layer against the release 1.2 top (``make rev2-layers``)
finds the four layers of the following table changed; it fails if any
other layer differs. The base layers, M1, V3 and M4 to M9 are unchanged, so
revision 2 is four masks (release 1.3: twelve, M2 to M7 and V1 to V6).
Sign-off's frozen check holds M4 to M9, V3 to V9 and the pad layer. It does
not hold M1, since it counts each new or removed V1 via as a change of M1
by the via's landing, which lies inside the cell's pin; the XOR judges the
M1 mask instead.

=========  =========  =================
Layer      Shapes     Area (um2)
=========  =========  =================
V1         59         0.02
M2         333        6.37
V2         557        0.18
M3         277        2.56
=========  =========  =================

The spare gates left for a later change (``make audit-rev2``) are listed by
place in the following table. Tie cells are not counted, and the lanes'
groups are all free.

=================  ======  ======  ====  ====
Place              Groups  Gates   Used  Left
=================  ======  ======  ====  ====
register block     3       45      2     43
south strip        12      180     9     171
central channel    12      180     0     180
=================  ======  ======  ====  ====

Two of the three register-block groups and ten of the twelve south-strip
groups are untouched. A later change to the ``reg_clk`` registers has the
NOR2 of group 2 used, and the next NOR2 of the register block is about
60 um away in group 1.

12.3 Figures
------------

Release 1.4's revision 2 was signed off by a whole sign-off run that
recorded its figures (run 021, SIGNOFF PASS, 30 checks passed, DRC on 388
windows and LVS traced to the pins), and judged by the release bars in the
release's one-go run from a clean checkout (run 022, SIGNOFF PASS, 31
passed, the same figures). Its figures differ from release 1.2's
top as listed in the following table, with release 1.3's for comparison;
every other figure of sections 3 to 7 is the same. The changed registers'
slack comes from ``make rev2-paths`` on the whole runs' parasitics.

==============================  ===============  ===============  ===============
Figure                          Release 1.2      Release 1.3      Release 1.4
==============================  ===============  ===============  ===============
Setup, worst (SS)               +17.8 ps         +17.8 ps         +17.7 ps
Hold, worst (FF)                +10.8 ps         +10.8 ps         +10.8 ps
``LANE_ENABLE`` setup (SS)      +675.4 ps        +524.8 ps        +518.5 ps
``LANE_ENABLE`` hold (FF)       +44.4 ps         +59.6 ps         +59.7 ps
``ID`` bits setup (SS)          +4,149.0 ps      +4,054.9 ps      +4,043.7 ps
``ID`` bits hold (FF)           +50.3 ps         +34.8 ps         +34.7 ps
Power                           233.36 mW        233.35 mW        233.35 mW
Static drop                     1.76%            1.76%            1.76%
Wire length                     810,119 um       810,516 um       810,577 um
Nets rerouted                   (base)           84               35
Masks changed                   (base)           12               4
==============================  ===============  ===============  ===============

The worst setup and hold ends of the core are those of release 1.2 and lie
away from the change. In the shift mode the worst setup end of the
register port moves from ``u_csr_cdc/aborted_q`` (4,929 ps) to
``u_csr/rdata_q[1]`` (4,911 ps), through the new gates of ``ID`` bit 1. The
new wires run on M2 and M3 alone, and the longest step between them with
up to 44 V2 vias, which costs the ``LANE_ENABLE`` bits 6 ps of setup against
release 1.3; the register port's timing views differ as this section's
opening lists.

13 Building and Releases
========================

13.1 Building
-------------

``make signoff`` rebuilds every level from a clean checkout and signs it
off. ``build/`` is linked to an empty folder on a large disk first (about
30 GB). The lane is built to GDS, judged by a sign-off run of timing, layout
and logic, and repaired on that run's parasitics as a variant of its own.
Its whole run then goes on beside the top, which is built on the lane's
views and repaired in three rounds, each on the parasitics of a sign-off run
of the round before. Revision 2 is then made on the last round (``make
rev2-top``, section 12.1) and its patched RTL synthesized. The top's and the
revision's whole runs follow side by side, then the own checks on the final
netlists (``make audit-final``, ``floorplan-check``, ``scan-final``,
``flat-timing``), the pictures, and the revision's own checks (``make
signoff-rev2-own``: ``audit-rev2``, ``scan-rev2``, ``xcheck-rev2``,
``flat-timing-rev2`` and ``rev2-layers``, which fails if a mask outside the
change's differs). ``make rev2-paths`` then times the changed registers
before and after on the whole runs' parasitics; it is not one of the own
checks of ``make signoff``.

Every sign-off run reads its variant's layout where the flow wrote it, and
every stage starts again only when its inputs' content changed. The whole
runs compare their figures with ``runs/signoff.csv``; ``SIGNOFF_RECORD=1``
records them instead, and ``SIGNOFF_RELEASE=1`` judges them by the release
bars. Sign-off refuses both together, so a release's figures are recorded
by a run of their own first. The whole call took 4 h 13 min on 15 cores in
run 022 (4 h 54 min in run 020), most of it in the sign-off runs; the DRC
of the two tops, side by side, took 1 h 40 min and 1 h 59 min of it. The
lane's views wait for the lane's final SPEF, which its figures step
extracts, so that a target of the top alone reads the same wires.

``make views`` then writes the hand-off views of section 9. Other targets:
``make clock-insertion``, ``make rc-correlation``, ``make
picture-floorplan``, ``make place-lane``, ``make lane-views``, ``make
place-top``, ``make eco3-top``, ``bash tests/long/run_long.sh`` (the
long-job rate) and ``bash tests/long/run_shapes.sh`` (whole-job rates).

13.2 Landing checks
-------------------

``make test`` runs the landing checks as a dependency graph on 14 threads:
the unit benches, the numerics and model checks, the sign-off command's
lock, design, bench, coverage and mutant checks on both levels, the lane's
flow through placement with its equivalence proof, the early sign-off of
both levels, the floorplan and scan targets, the four-state reset check and
the scan shift simulation. For revision 2 it applies the patches under
``eco/rev2`` to a copy of the source, and runs the sign-off command's lock,
design and bench checks on ``mce_top_rev2`` and the top unit benches from
that copy. It ends with ``N passed, M failed`` and a table of each step's
time, threads and processor time. The two function sign-offs start first,
and the top's sets the length: 17.0 minutes from a clean clone on an idle
machine (run 020; 16.4 minutes without revision 2's steps in run 018), and
20.6 minutes on a machine shared with a whole sign-off run (runs 019 and
020).

13.3 Releases
-------------

Release 1.4 makes revision 2 again on the release 1.2 top with every wire
that the change does not own held (section 12.1). It takes four masks, V1,
M2, V2 and M3, where release 1.3 took twelve, and supersedes release 1.3's
metal; the function, the registers, the patches under ``eco/rev2``, the
lane and every release 1.2 database are unchanged. Run 021 records the
change and the revision's sign-off figures (commit a33dfd1). Run 022 is the
release (tag ``v1.4``, commit d722cbe): one ``make signoff
SIGNOFF_RELEASE=1`` from a clean checkout of that commit, not moved during
the run, rebuilt the release 1.2 levels and the change byte for byte and
gave SIGNOFF PASS by the release bars at ``mce_lane`` (29 passed),
``mce_top`` (31) and ``mce_top_rev2`` (31), with every own check passing.
Changed from release 1.3: the change's three sessions, the revision's
frozen layers and its bound of 35 rerouted nets, the GDS XOR that fails
on a layer outside the change's, and the lane's views' wait for the lane's
final SPEF.

Release 1.3 (tag ``v1.3``, commit 19fca81) is revision 2 of the top in
twelve masks, M2 to M7 and V1 to V6, because the detailed router moved 49
neighbouring wires to clear its first pass. Run 019 records the change, and
run 020 the release: one ``make signoff SIGNOFF_RELEASE=1`` from a clean
checkout (commit f71258c, fast-forwarded to 7148452 before the top's whole
runs) rebuilt the release 1.2 levels byte for byte and revision 2 on them,
and gave SIGNOFF PASS by the release bars at ``mce_lane`` (29 passed),
``mce_top`` (31) and ``mce_top_rev2`` (31) with every own check passing.
The revision's figures were recorded before it by a run of every check but
DRC (commit 7148452).

Release 1.2 (tag ``v1.2``, commit 0973786) is the base-layer release that
revision 2 changes in metal. It adds the spare and decap cells of both
levels (section 8). Its figures were recorded by run 017 (``make signoff
SIGNOFF_RECORD=1`` from commit 3b45d1d, own checks at ca2581d). Run 018
judged it by the release bars: one ``make signoff SIGNOFF_RELEASE=1`` from a
clean checkout of the tagged commit gave SIGNOFF PASS at both levels (29
and 31 passed, record 18 of 18 and 19 of 19) and passed every own check in
the same call. Changed from release 1.1: the spare and decap cells, routed
repairs that keep the decap cells, floorplan checks, cell audit and scan
shift check that count the spares, flat timing that times gate inputs one
by one as sign-off does, and one area measure in the run table. The RTL,
constraints, outline, pins, pin order and targets are those of release
1.1. After the tag, the numerics checks run in worker processes with their
harness built at -O1, and the landing checks start the two function
sign-offs first and hold threads by measured use (run 018, section 4).

Release 1.1 (tag ``v1.1``) has the whole runs of run 016 (``make signoff
SIGNOFF_RELEASE=1`` from commit 954dcef, SIGNOFF PASS at both levels) and
passes every own check. Its layouts, views and figures are those of release
1.0; it changes the constraints' port reference for the flat run, the unit
benches and the documents.

Release 1.0 (tag ``v1.0``) has the layouts of run 015, built by ``make
signoff SIGNOFF_RELEASE=1`` from commit 372768a, with one open item, the
flat-timing hold miss that release 1.1 closes.

The tags ``v1.2`` (commit 0973786), ``v1.3`` (commit 19fca81) and ``v1.4``
(commit d722cbe) mark the releases; a copy of the repository made without
its tags lacks them, and the commits named here stand for them. The tags
``v1.0`` and ``v1.1`` are not in this repository, and the commits that they
mark are not recorded beyond the runs named above.
