..
   ----------------------------------------------------------------------------
   013-flow-parasitics-correlation.rst   Flow parasitics against sign-off extraction
   ----------------------------------------------------------------------------

=================================================
Run 013: Parasitics of the Flow Against Sign-off
=================================================

1 Result
========

The lane (sign-off of run 010, layout ``base``) and the routed but unrepaired
top (sign-off ``signoff-top-3`` of run 012, layout ``base``) were timed in
the flow's own sessions under five parasitics sources, and each was compared
with sign-off's SS func figures on its 50 worst setup endpoints and its 50
worst slew pins. Level RC files fitted to sign-off's extraction
(``flow/mce_lane/rc.tcl``, ``flow/mce_top/rc.tcl``) bring the top's
global-route setup slack from 11.3 ps optimistic to 2.7 ps pessimistic
(median over the 50 endpoints), and the lane's from 23.0 ps to 16.9 ps
pessimistic. They do not close the slew gap of the top's long nets, whose
cause lies in how sign-off's extraction places coupling capacitance, not
in the layer values (section 3).

2 Method
========

``scripts/rc_correlation.py ends`` takes the worst setup endpoints from
sign-off's ``timing/func/SS/sta.tsv``. ``flow/rc_correlation.tcl`` then
reads the flow's database and SDC with the SS libraries and writes endpoint
slack and pin slew for one source. The session on sign-off's own SPEF also
lists the 50 worst input-pin slews, which the other sessions reuse.
Global-route sessions read ``5_1_grt.odb``, and the others read
``6_final.odb`` of the same layout. ``rc_correlation.py table`` prints the
differences, and ``rc_correlation.py fit`` fits metal R and C per layer by
least squares over all routed nets (DEF lengths against SPEF totals, with
sign-off's cut resistances taken off the summed resistance first).

The flow session on sign-off's SPEF reproduces sign-off within 0.2 ps of
worst slack (56.20 against 56.27 ps in the lane, 37.59 against 37.74 ps at
the top) and within 0.03 ps of the worst slew pin, so every difference
below is one of parasitics.

3 Cause
=======

Net totals agree well. The flow's extraction reads 0.98 to 0.99 of
sign-off's resistance and 1.07 to 1.08 of its capacitance (median over
nets), and the global-route estimates are within 2% on nets above 20 fF at
the top. The long nets still differ, because sign-off's extraction keeps a
long straight wire as one resistor and puts all of its coupling
capacitance on one end node. The net into the worst slew pin of the
routed top, ``u_reduce/_08611_/A`` (``net3294``, 300 um, 4.0 kohm, 51 fF),
reads in sign-off's SPEF::

   5 *14423:24 *14423:26 3750.51
   32 *5191:26 *14423:26 0.0211887
   45 *13632:34 *14423:26 0.0196145

so 45 of the 51 fF sit behind the 3750 ohm. The flow's extraction spreads
the same R and C over 83 pieces. Sign-off times the pin at 460 ps of slew
and 152 ps of wire delay, and the flow at 269 ps and 89 ps. No value of
``set_layer_rc`` gives that shape, and where the coupling falls at the
driver end sign-off is the more optimistic.

The platform's ``setRC.tcl`` carries 46 and 36 ohm/um on M2 and M3, where
sign-off fits 30 to 32 ohm/um plus 17.2 ohm a cut, and it has no V9 and no
M8 or M9 resistance.

4 Fitted Values
===============

The fits in ohm/um and fF/um are given in the following table (length is
the routed length of the layout fitted).

=====  ===========  ==========  ===========  ==========  =============  ============
Layer  Lane length  Lane R fit  Lane C fit   Top length  Top R fit      Top C fit
=====  ===========  ==========  ===========  ==========  =============  ============
M2     77,429 um    31.22       0.2636       128,690 um  30.10          0.2105
M3     142,105 um   32.05       0.1612       77,410 um   31.56          0.0953
M4     114,793 um   18.33       0.1781       163,332 um  18.37          0.2155
M5     94,137 um    19.16       0.1903       68,411 um   19.04          0.1376
M6     -            -           -            111,869 um  12.16          0.1488
M7     -            -           -            260,007 um  12.54          0.1789
=====  ===========  ==========  ===========  ==========  =============  ============

R agrees across the levels. C does not, because the fit has no term per
net and the levels differ in density. In the lane the fitted C is scaled by
0.83 in ``rc.tcl``, because global routes there run longer than the
detailed routes and the unscaled values put the estimate 45 ps below
sign-off. The same scaling at the top made the estimate 25 ps optimistic,
so the top keeps the unscaled fit.

5 Correlation
=============

The differences, the flow's figure less sign-off's in ps, are listed in the
following table (slack against sign-off's own endpoint slack, slew against
sign-off's SPEF read in the flow session).

===================================  ===========  ===========  ===========  ===========
Source                               Slack med    Slack worst  Slew med     Slew worst
===================================  ===========  ===========  ===========  ===========
Lane, global route, platform RC      -23.0        -53.4        -8.4         -64.6
Lane, global route, level RC         -16.9        -34.5        -31.0        -84.5
Lane, flow extraction                -13.8        -26.8        +7.6         +17.9
Lane, flow extraction, cut R         -14.0        -27.2        +9.9         +18.1
Top, global route, platform RC       +11.3        +57.2        -187.9       -335.4
Top, global route, level RC          -2.7         +57.6        -162.4       -315.2
Top, flow extraction                 +28.9        +61.2        -133.1       -192.3
Top, flow extraction, cut R          +28.4        +60.4        -132.7       -191.8
===================================  ===========  ===========  ===========  ===========

Worst setup slack reads +17.7, +22.3, +42.1 and +41.9 ps in the lane
(sign-off +56.3 ps) and +48.9, +33.0, +68.1 and +67.6 ps at the top
(sign-off +37.7 ps).

6 Limits
========

The extraction of the flow takes no cut resistance from the technology
with the rules file: with V1 to V9 set as sign-off sets them, the SPEF was
unchanged byte for byte. Cuts enter only when resistance is taken from the
technology, with each metal's sheet resistance set from the fitted R and
its default width. That raised the resistance of the flow's extraction from
0.984 to 0.990 of sign-off's at the top and moved slack by 0.5 ps at most.

The flow's final slack therefore cannot equal sign-off's by the RC values
alone. Where the long-net slew must be met before the repair rounds, a
margin on the long nets is needed, or the routed repair must keep working
on sign-off's SPEF as it does now.

The two worst slews of the lane's list (263 and 257 ps) are data pins of
the RAM macro ``u_state/u_bank0.u_ram``, which sign-off's slew report does
not list. Its worst pin, ``u_seq/_36195_/B1`` at 248 ps, is third. The fitted values were not tried in a
layout run of their own; the run of record 015 is the first that uses them.
The hold side and the FF corner were not compared.

7 Change
========

Each level's estimates now take its own values (``LAYER_PARASITICS_FILE``
in the level's settings, and again after the flow's detailed placement of
the top, which loads the platform's). The top's repair on global routes
repairs slew with a margin of 40% (``GRT_SLEW_MARGIN``), so that the nets
that sign-off reads up to 190 ps slower are buffered before routing. The
correlation is repeated with ``scripts/rc_correlation.py`` and
``flow/rc_correlation.tcl`` on the databases and sign-off runs named above.
