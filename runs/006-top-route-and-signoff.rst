..
   ----------------------------------------------------------------------------
   006-top-route-and-signoff.rst   Top route, repair rounds and sign-off
   ----------------------------------------------------------------------------

=========================================
Run 006: Top Route, Repair and Sign-off
=========================================

1 Result
========

The top of run 005 routed with no violation, its rows were closed with
filler cells, and the lanes' GDS was merged into the top's. Sign-off of
timing and layout then failed only on slew at the long nets between the
south strip and the central channel. Three rounds of repair on the routed
database, each on the parasitics of the sign-off run before it, cleared
them. The figures are listed in the following table, from
``build/signoff-top-N/report.json``. Setup is at SS and hold at FF, in func.

==============  =========  ==========  ===========  ==========  ===============
Layout          Setup      Hold        Slew over    Cell area   Sign-off run
==============  =========  ==========  ===========  ==========  ===============
Routed base     +23.9 ps   +8.9 ps     46 pins      3,748 um2   3
Round 1         +34.6 ps   +13.9 ps    8 pins       3,781 um2   5
Round 2         +53.8 ps   +13.9 ps    2 pins       3,788 um2   6
Round 3         +51.2 ps   +13.9 ps    none         3,790 um2   7
==============  =========  ==========  ===========  ==========  ===============

The last run reads::

   PASS  electrical   13 of 13 items passed, 260 s
   PASS  slack        36 of 36 items passed, 261 s
   PASS  routing      6 of 6 items passed, 372 s
   PASS  clocks       16 of 16 items passed, 411 s
   SIGNOFF FAIL mce_top (not signed off): 12 passed; failed: power, ir; ...

Clock latency is 414 ps, skew 67 ps and port skew 16 ps. The wire length is
773,536 um, of which 241,195 um is on M7.

2 Slew Across the Lanes
=======================

The nets over the limit run 200 to 215 um on M7 over a lane, from a buffer
in the south strip to a register or buffer in the central channel (for
example ``net9513``, 56 fF, from x = 118, y = 17 to y = 232 um). No repeater
can stand on the way, since the lanes fill the rows and the channels between
columns have none. The flow's own extraction put these slews 60 to 140 ps
below sign-off's (229 ps against 377 ps on ``net9513``, with 53 and 56 fF),
so its repairs never saw them. Each round therefore reads sign-off's SPEF,
resizes drivers with a 10% slew margin, repairs hold to 10 ps, and gives
the nets still over the limit M7 at 0.16 um, the next width that the layer
allows. Rounds 1 to 3 widened 45, 7 and 2 nets. Widening every net within
15% of the limit (77 nets) in one round filled M7 over ``u_lane2``, and the
detailed route stopped with 3,908 violations, so only nets over the limit
are widened.

3 Flat Timing
=============

``flow/flat_timing.tcl`` reads both final netlists, links the top, reads
the top's SPEF and the lane's SPEF once for each lane instance, and times
each mode and corner in a session of its own. The figures are listed in the
following table beside those of sign-off run 7, with the top's wires from
sign-off's extraction.

==============  ====================  ===================  ====================
Mode, corner    Setup flat / hier.    Hold flat / hier.    Worst flat ends
==============  ====================  ===================  ====================
func, SS        +42.0 / +51.2 ps      +38.1 / +44.4 ps     lane 3 ``u_icdf``
func, FF        +300.5 / +363.7 ps    +0.7 / +13.9 ps      ``result_data[1]``
shift, SS       +4905 / +4905 ps      +38.1 / +44.4 ps     lane 3 ``u_ctrl``
shift, FF       +5323 / +5323 ps      +0.7 / +13.9 ps      ``result_data[1]``
==============  ====================  ===================  ====================

Flat setup is set by a path inside lane 3, which the top's view does not
hold. Output hold is 13 ps thinner flat, because the port budgets count from
the mean arrival at all registers, the lanes' included, which lie earlier
than the top's. With the flow's own top SPEF the same hold reads +9.9 ps.

4 Not Checked
=============

Power and IR drop stop at sign-off because the lane's GDS is not where the
configuration's ``[[macro]]`` entry names it. With that path set to the
lane's routed GDS in a scratch copy of the configuration, both passed on the
layout of round 2 (1.55 mW, which leaves out the lanes' own power). DRC and
LVS of the top were not run. ASAP7 has no metal fill rules in the flow, so
only filler cells were added. The lane's SPEF read by the flat run sums 16
duplicated net entries (STA-3280). The lane database changed three times
during this session, and all figures here are for the lane views of its
database at 00:44 UTC.
