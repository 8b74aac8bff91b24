..
   ----------------------------------------------------------------------------
   floorplan.rst   Floorplan, clocking, power grid and scan of both levels
   ----------------------------------------------------------------------------

==========================================
Magdalena-MCE Floorplan and Clocking
==========================================

1 Design
========

The engine is laid out as two hardened levels. The lane ``mce_lane`` is one
partition, placed eight times in the top ``mce_top`` in two rows of four, all
in R0. A lane routes signals and power on M1 to M5 and leaves M6 and M7 free,
so that the top can run the north row's buses over the south row. The top
routes signals on M1 to M7 and carries its own grid on M8 and M9, fed from a
flip-chip bump array.

Inside a lane the four state SRAMs (``fakeram_256x64``) stand in two columns
of two at the north end. The datapath (sequencer and FMA pipes, with the
function unit beside them) fills the middle, and the broadcast capture,
payoff and reduction registers sit along the south edge, where every lane
signal pin is.

Every figure that rests on the SRAM's typical-only timing view, or on the
estimates of section 6.3, is an estimate until the sign-off run of the level
confirms it.

2 Restricted Library
====================

The restricted library is built by ``scripts/restrict_lib.py`` from the
installed ASAP7 kit on every build, into ``build/lib`` for the SS, TT and FF
corners of the RVT, LVT and SLVT flavours. Synthesis, placement, tree
building and repair read only these files. The cells removed are listed in
the following table, by the rule that removes them. The rule is decided from
the kit's cell names: the drive follows the last lower-case ``x`` of a name,
and an AND-OR or OR-AND gate (``AO``, ``AOI``, ``OA``, ``OAI``) has one digit
for each input group.

=============================================  ======  ===========================
Rule                                           Cells   Examples
=============================================  ======  ===========================
xp33 drive                                     90      ``INVxp33``, ``AOI21xp33``
Three-input AND-OR or OR-AND group             66      ``AO31x2``, ``OA331x1``
SLVT sequential cell or clock gate             33      ``DFFHQNx1`` SL, ``ICGx1`` SL
=============================================  ======  ===========================

The build also writes ``build/lib/removed_cells.txt`` (each removed cell and
its rule) and ``build/lib/dont_use.txt``, which the cell audit
(``scripts/cell_audit.py``) reads. The audit counts, in a level's netlist or
DEF, the instances of removed cells (the target is zero) and the SLVT share
of standard-cell instances, with tap, fill and decap cells left out (at most
32%).

The flow also keeps these kit cells out of every step: drives below x1 (poor
pin access), ``DFFHQx4`` (no scan twin), falling-edge and asynchronous flops,
plain latches, and the scan and ICG cells, which only the scan swap and the
``mce_clock_gate`` wrapper place. LVT is the primary flavour for taps, fill
and tie cells.

3 Lane Floorplan
================

3.1 Size
--------

The lane is sized from its first synthesis at the starting utilization of
52%, counted as standard cells and SRAMs over the core area. The four banks
take 4 x 16.72 x 42.00 = 2,809 um2. The derivation is given in the following
table.

=====================================  ===================
Item                                   Value
=====================================  ===================
Cells after the first synthesis        52,127
Standard-cell area                     7,289 um2
SRAM area                              2,809 um2
Core area at 52%                       19,418 um2
Core (1,834 sites by 726 rows)         99.04 x 196.02 um
Die (core and a 0.54 um margin)        100.12 x 197.10 um
=====================================  ===================

The lane is about 60% larger than planned, because the sequencer alone came
to about 23,000 cells. Its aspect follows the top: with lanes in two rows of
four, 12 um channels and a 28 um strip, a top near square needs a lane about
twice as tall as it is wide (4 W + 36 = 2 H + 40). The SRAM columns take
84.5 um of the north end, which leaves about 111 um of full width for the
datapath and the south-edge registers, and 65.6 um between the columns for
the logic that reads and writes the banks. The starting utilization is
checked against every later synthesis and must stay within 3 points of 52%.

3.2 SRAM placement
------------------

The banks are found by their master name and placed in name order by
``flow/mce_lane/macros.tcl``. The kit puts every SRAM pin on the M4 west edge
of the bank, so the west column is mirrored (MY, ``FN`` in DEF) and both
columns face the logic between them. The placement is listed in the
following table, with the core's lower-left corner at (0.54, 0.54).

=============  ======  =============  ===========  ==============================
Bank           Column  Orientation    Lower left   Edges
=============  ======  =============  ===========  ==============================
``u_bank0``    west    MY             core west,   flush with core west and north
                                      north - 42
``u_bank1``    east    R0             core east    flush with core east and north
                                      - 16.72
``u_bank2``    west    MY             0.54 um      flush with core west
                                      below bank0
``u_bank3``    east    R0             0.54 um      flush with core east
                                      below bank1
=============  ======  =============  ===========  ==============================

The stacked banks keep 0.576 um (twelve M4 tracks of 0.048 um) apart because
each has an M4 supply bar on its lower and upper edge, and a gap off the M4
track pitch leaves the lower bank's pins off their tracks. Rows are cut 1 um around every bank. Each bank input
may need about five hold buffers (the SRAM wants about 50 ps of hold at every
corner), which is 75 inputs x 5 x 0.07 um2, about 26 um2 a bank. A strip of
4 um along the pin edge of each column, 84.5 um tall and starting 1.5 um from
the banks (past the row halo and the end caps), is held at half density by a
partial placement blockage, which leaves about 170 um2 a column free for
them.

3.3 Pins
--------

Every lane signal pin is on the south edge, placed by
``flow/mce_lane/pins.tcl``, which finds the ports by bus name. The pins
alternate between M5 and M3, each on its own tracks, at an even step of about
0.23 um over the edge less 3 um at each corner, so that neighbours on one
layer stand about 0.46 um apart. The order from west to east
follows the top's buses, as listed in the following table.

======  ===================================================  ======
Group   Ports, west to east                                  Pins
======  ===================================================  ======
1       ``bcast_valid``, ``bcast_kind[0..2]``,               268
        ``bcast_select[0..7]``, ``bcast_data[0..255]``
2       ``core_rst_n``, ``lane_index[0..2]``, ``scan_en``,   9
        ``scan_in[0..3]``
3       ``scan_out[0..3]``, ``lane_busy``, ``lane_error``    6
4       ``reduce_valid``, ``reduce_data[0..127]``            129
======  ===================================================  ======

``core_clk`` takes the slot nearest the middle of the edge, on M5, inside
``bcast_data``.

4 Power Grid
============

4.1 Lane
--------

The lane grid (``flow/mce_lane/pdn.tcl``) is M1 and M2 rails on every row,
horizontal M4 straps midway between the rails, vertical M5 straps of 0.12 um
in VDD and VSS pairs every 5.4 um, and a ring of 0.12 um on M4 and M5 in the
0.54 um margin between core and die. The M5 straps run over the banks, whose
M4 supply bars they cross, and they are the lane's supply pins, which the top
reaches with via stacks from M8. The M4 straps are 0.024 um wide: a wider
strap, or one lying along a rail, blocks the M2 to M5 stacks of the rails
beside it and cuts those rows off (run 008). With them the flow's estimate of
the worst drop fell from 37.4 to 18.4 mV.

The lane's share of the static drop is 1% of the supply. A rail segment
between two straps is 5.4 um long, so its drop is small against the straps'
own, and the straps are fed along their whole length at the lane level.

4.2 Top and bumps
-----------------

The top grid is M8 and M9 straps with via stacks down to the lanes' M5 straps
and to the rails of the top's own rows. It is fed from a flip-chip bump array
on M9. The top's share of the drop is 2% of 0.7 V, 14 mV. The bump pitch is
derived in the following table. The power is the placement report's figure
at the default activity, which is an upper estimate until the workload gives
the real one.

===========================================  ====================
Item                                         Value
===========================================  ====================
Lane, placed, default activity, slow corner  92 mW
Engine, 8 lanes and the top                  about 0.8 W
Die area                                     0.19 mm2
Power density                                4.2 W/mm2
Bump pitch for each rail                     40 um
Bumps for each rail                          11 x 11
Current for each bump                        about 9 mA
===========================================  ====================

The drop from a bump to the midpoint between bumps grows with the power
density and with the square of the pitch. At 4.2 W/mm2 a 40 um pitch keeps
the estimated drop in the M9 and M8 mesh below the top's 2% share with the
sources on the straps under each bump. VDD and VSS bumps alternate on a
square grid of 28.3 um, so each rail repeats every 40 um. The top's IR check
gives the figure.

5 Top Floorplan
===============

The top is sized around the lane of section 3.1, with lanes 0 to 3 in the south row and 4 to 7 in the
north row, all R0. Column origins are multiples of 0.144 um, where the lane's M3 and M5 tracks meet the
top's, and the outer lanes sit on the core's west, east and north edges, which leaves no sliver rows.
The derivation is given in the following table.

==================================  ===============================================
Item                                Value
==================================  ===============================================
Lane                                100.116 x 197.100 um
Column pitch, channel               112.032 um (778 x 0.144), 11.916 um
South strip, central channel        27.54 um of rows, 11.880 um (44 rows)
Lane origins                        x = 0.576 + 112.032 k; y = 28.080 and 237.060
Core (8,079 sites x 1,606 rows)     436.266 x 433.620 um
Die                                 437.346 x 434.700 um
==================================  ===============================================

The placer closes a region to all other cells, clock and port buffers included, so the row registers
are held in bands of rows that leave free rows beside the lanes. ``south_strip`` (y 17.82 to 25.92)
holds ``u_bcast/g_row[0]``, bit 0 of ``row_valid_q``, bits 0 to 7 of ``row_select_q`` and 0 to 2 of
``row_kind_q``, and ``u_reduce/g_lane[0..3]`` with ``expect_second_q[0..3]``. ``central_channel``
(y 228.42 to 233.82) holds the same for row 1 and lanes 4 to 7. Each holds 1,096 registers and 15
clock gates. The rows and taps between columns are removed, so those channels carry wires only.

The job and result pins follow the frozen order ``job_valid``,
``job_ready``, ``job_data[0..255]``, ``result_valid``, ``result_ready``,
``result_last``, ``result_data[0..127]`` from west to east. The broadcast is
registered once for each row and each lane's reduction outputs at the
receiving end, so every lane sees a broadcast beat in the same cycle.

The 389 stream pins are on M3 along the south edge in the frozen order, about 1.1 um apart, with
``core_clk`` and ``core_rst_n`` in the two middle slots. The 120 west pins are on M4 between y 1.0 and
26.5 um: ``scan_en``, ``scan_in``, ``scan_out``, ``csr_req``, ``csr_write``, ``csr_addr``,
``csr_wdata``, ``reg_clk``, ``reg_rst_n``, ``csr_ack`` and ``csr_rdata``, south to north.

The top's rows have M1 and M2 rails and M5 straps of 0.216 um in pairs every 2.7 um. The M9 straps
of 1.6 um alternate VDD and VSS every 2.7 um. On M8 each rail's strap is four straps of 0.48 um at a
pitch of 0.6 um (2.28 um in all), alternating with the other rail's every 2.7 um; from 0.5 um of width
the rules ask 0.5 um of space along a long run, below it 0.04 um. A stack through M6 and M7 joins
every M8 strap to every lane M5 strap and top M5 strap that it crosses, with at most seven rows of cuts
at a pitch of 0.078 um: a taller stack leaves an M6 piece over the 0.64 um that the rules allow across
M6's direction. Under a 0.48 um strap a stack holds six rows, so each crossing of a rail has 24 rows.
Where an M5 strap ends under an M8 strap the grid builder puts more V7 than V6 rows, and the end cuts
of V7 then lie outside the M7 piece; those 280 end stacks are removed after the grid is built. M8 to
M9 cuts are at 0.114 um. The bumps of section 4.2 form a
15 x 15 grid of 28.3 um (113 VDD, 112 VSS), each a 1.6 x 16 um pin on the nearest M9 strap of its rail.
At 92 mW a lane and 64 mW of top logic the estimated drop is 12.2 mV on VDD (1.75%) and 10.9 mV on VSS
(1.56%); half the strap density gave 55 mV in the strip. One 1.6 um M8 strap with stacks of 20 rows
dropped 1.94% at sign-off and broke both rules above; the same strap with five rows dropped 2.58%.
The stacks block M6 in four 0.44 um bands per rail over the lanes, so the north buses cross the south
row mostly on M7.

The 17 chains are stitched after a placement by wire length. Chain 2k + j runs from its west pin
through its share of the top's core flops (channel flops to the north lanes' chains by x, the strip's
by x to even length), then lane k's chains 2j and 2j + 1, back to its west pin. Chain 16 holds the 89
``reg_clk`` flops. Each synchronizer's ``stage1_q`` stands directly ahead of its own ``stage2_q``, in
whichever chain that one is, so that in shift a first stage feeds no other flop and no chain ends on
one.

6 Clocking and Constraints
==========================

6.1 Clocks and modes
--------------------

The constraints are ``constraints/mce_lane.sdc`` and
``constraints/mce_top.sdc``, one file for each level serving every mode. The
sign-off runs set ``SIGNOFF_MODE``, and the flow leaves it unset. The modes
are listed in the following table.

========  ==============  ==============  ============================================
Mode      ``core_clk``    ``reg_clk``     ``scan_en``
========  ==============  ==============  ============================================
func      1.25 ns         10 ns           held at 0
shift     10 ns           10 ns           held at 1
flow      1.25 ns         10 ns           free, so that shift paths get hold repair
========  ==============  ==============  ============================================

Setup uncertainty is 35 ps on ``core_clk`` and 300 ps on ``reg_clk``, and
hold uncertainty 8 ps on both. Every cell and net is derated by 5% early and
late, and the SRAM, which has a typical view only, by 10%. Port budgets count
from the mean clock arrival at the port registers (``at_mean_arrival``), so
they follow the tree once it is built. Ports are driven by ``BUFx4`` and
outputs load 10 fF.

At the top the two clocks are asynchronous. Each direction of a crossing
keeps a setup bound of one core period, with latency ignored and hold
removed, and both reset inputs are bounded alike from the port to their
synchronizer. There is no other exception.

6.2 Engine ports
----------------

The engine's port budgets are the specification's: 560 ps into and 500 ps out
of the job and result streams, 5 ns on the register port, and 4 ns on every
port in shift. Scan chains 0 to 15 are timed on ``core_clk`` and chain 16 on
``reg_clk``.

6.3 Lane port budgets
---------------------

Every lane port is registered inside the lane, and every lane port path ends
or starts at a top register. The top's part of such a path is its register,
the wire and the skew between the levels, as derived in the following table
for the worst case, a row broadcast register in the middle of its row
driving the farthest lane pin of that row.

===============================================  ==========
Part of the path at SS                           Time
===============================================  ==========
Top register clock to output                     110 ps
Wire to the farthest lane pin of a row, 220 um   130 ps
of M6 and M7 with repeaters (0.6 ps/um)
Repeaters and the fan-out to four lanes          60 ps
Clock skew between top and lane registers        50 ps
Margin                                           250 ps
Budget kept by the top                           600 ps
===============================================  ==========

The lane therefore sees 600 ps of input delay and 600 ps of output delay in
func, which leaves 615 ps inside the lane for the pin-to-register and
register-to-pin paths after uncertainty. In shift the lane's ports take
4 ns, as the engine's do. These budgets are the lane's own limits in its
sign-off configuration.

7 Scan
======

Scan is added in the layout. After the floorplan, ``flow/scan_swap.tcl``
replaces every ``DFFHQNx1`` to ``x3`` by the ``SDFHx1`` to ``x3`` cell of the
same flavour, keeping the instance name, and ties SE to ``scan_en``. After a
first placement by wire length, ``flow/scan_stitch.tcl`` stitches the chains
by place: the lane's flops are split by x into four bands of equal count, and
chain k runs north through the west half of band k and back south through
its east half, since ``scan_in[k]`` and ``scan_out[k]`` are both on the south
edge. ``SDFH`` has only QN, so each stage inverts the shifted data. The tie
cell that drives a ``scan_out`` port in the RTL is removed, and the port hangs
on the last flop's QN net. The timing-driven placement starts afresh after
the stitch.

Clock gates (``mce_clock_gate``) take ``scan_en`` on their test enable, so
every chain shifts through them. The top's 17 chains are stitched the same
way, with chains 2k and 2k+1 passing through lane k and chain 16 holding the
``reg_clk`` flops. A synchronizer's first stage feeds only its own second
stage, in shift as in function, so no chain ends on one.

8 Spare and Decap Cells
=======================

8.1 Spare groups
----------------

A change after tape-out is to be made in metal only, so each level carries
groups of spare cells from the restricted library. The expected changes set
the mix: a gate in a control path, a changed reset value (the registers reset
synchronously through a gate ahead of D, which an OR or NAND with an inverter
can replace), one more register bit with its enable, and a buffered hold fix.
One group serves one such change. The kit has no 2:1 mux, so the AO22 with
one of the group's inverters builds one. The group is listed in the following
table, with the areas of the kit's LEF.

================  ========================  =====  ===========
Role              Cell                      Count  Area (um2)
================  ========================  =====  ===========
Tie low and high  ``TIELOx1``, ``TIEHIx1``  2      0.087
Inverter          ``INVx2``                 2      0.117
Buffer            ``BUFx2``                 1      0.073
Hold delay        ``HB1xp67``               1      0.058
Two-input gates   ``NAND2x1``, ``NOR2x1``,  4      0.350
                  ``AND2x2``, ``OR2x2``
Exclusive OR      ``XOR2x1``                1      0.175
AND-OR, OR-AND    ``AO21x1``, ``AO22x1``,   4      0.466
                  ``OA21x2``, ``OA22x2``
Scan flip-flop    ``SDFHx1`` (RVT)          2      0.729
Group                                       17     2.056
================  ========================  =====  ===========

The gates are LVT, the primary flavour, and the flip-flops are the RVT scan
cell that every register of the design uses. The gates' inputs are split
between the two tie cells, and each flop takes D, SI and SE from the tie-low
cell. The gates and ties are dont_touch, so that no repair resizes or removes
them. The flops are not, since the tree builder stops on a dont_touch sink.

The flops hang on the clock tree, on ``core_clk`` or, near the register
block, on ``reg_clk``. A metal-only change cannot rebalance the tree, so a
flop that took its clock from a nearby leaf only at the change would see
that leaf's arrival and load a leaf whose slew was closed without it. On the
tree, a spare flop is balanced with its neighbours and costs one clock pin.
The spare flops are on no scan chain: they hold a constant, and a change
that uses one stitches it in with the logic it joins.

The number of groups follows from how far a spare may sit from the logic it
joins. A spare that is d um away adds about 2d um of wire to the path, which
at the flow's 0.158 fF/um and 25 ohm/um loads an ``INVx2`` at SS by 0.32 fF
and about 0.8 ps for each um of d. The lane keeps 30 ps of setup slack
(section 6.3 and its sign-off), so a spare within about 16 um costs at most
half of it. The lane's groups stand on a 6 x 12 grid of 16.5 x 16.3 um over
its core, which brings every point within 16.4 um (Manhattan) of a group,
and the ten points whose group would touch a bank's 1 um halo or a hold-buffer
strip are left out. That gives 42 groups south of the banks, over the
sequencer, the FMA pipes and the function unit, and 20 between the bank
columns. At the top, whose register paths keep about 60 ps, the groups
stand where its logic is: three along the diagonal of the ``reg_clk``
flops' box at the register block, twelve spread over the south strip east of
it, in the free rows below the strip's region, and twelve over the central
channel, alternating between the free rows below and above its region. The
figures are given in the following table.

============  ======  =====  ==========  ==============  ==============
Level         Groups  Cells  Area (um2)  Share of cells  Farthest logic
============  ======  =====  ==========  ==============  ==============
``mce_lane``  62      1,054  127.5       1.55%           16.4 um
``mce_top``   27      459    55.5        1.41%           about 37 um
============  ======  =====  ==========  ==============  ==============

The share is of each level's final standard-cell area (8,210 and 3,940 um2,
run 017), spares included.

The groups are created after global placement by
``flow/mce_lane/spares.tcl`` and ``flow/mce_top/spares.tcl``, which find the
core, the banks or lanes, the blockages, the regions and the logic's extent
by query, and by ``flow/spare_cells.tcl``, which builds one group. Every
spare cell is named ``spare_<place>_<index>_<role>``, so that a change script
finds them by name.

8.2 Decap cells
---------------

Decap cells go into the rows before detailed routing (``flow/decap.tcl``),
never after it, in the room that the spares and the repairs leave. Each gap
of a row keeps four sites free at either end, for the buffers of a later
repair and for pin access beside its neighbours, and its middle takes the
widest ``DECAPx10`` to ``DECAPx1`` cells that fit. A gap takes the flavour of
its neighbours, and a gap between two flavours gets none. Fill closes the rows
after routing, and the repairs on the routed database remove and replace only
the fill. The kit gives no capacitance for its decap cells: they have no
Liberty view, and their LEF gives only their size and supply pins. Their
number and area are recorded for each level, and their capacitance is not.

9 Checks
========

``scripts/floorplan_check.py`` holds the placed lane and its settings to the
targets of this document: utilization, bank places, orientations and
keep-outs, the hold-buffer strips, pin edge, layers and order, the clock pin,
the supply pins, the four chains and their balance, the spare groups of
section 8.1 in each region, and the routing layers. It reads the placed DEF,
the flow's settings and the synthesized netlist, and fails on any miss.
``tests/cases/floorplan_bad_lane.def`` breaks every target and must fail it,
as ``tests/cases/audit_removed_cells.v`` must fail the cell audit. The placed
lane without the groups of the two northern grid rows must fail the spare
count of the bank channel alone. At the top, the placement report counts the
spare groups of each place, and a placed top without the register block's
groups must report that fault among the others. The cell audit counts the
spare and decap cells apart.
