..
   ----------------------------------------------------------------------------
   010-lane-signoff.rst   Whole sign-off run of the lane
   ----------------------------------------------------------------------------

=================================
Run 010: Lane Sign-off
=================================

1 Result
========

The whole sign-off run of the lane, on the routed and repaired layout of run
009 with the RTL frozen at 44cd316 and the configuration of commit 27ce5a1
(the unread beat bits allowed with their reason), passes. It was run as
``signoff run signoff/mce_lane.toml -j 4 --record`` and took 34 minutes. Its
last lines read::

   PASS  drc          3 of 3 items passed, 1792 s
   PASS  mutants      2 of 2 items passed, 2012 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=50434 die_area_um2=19733 core_area_um2=19413
            cell_area_um2=8123.5 power_mw=28.972 period_ns=1.25
            setup_slack_ns=0.056266 hold_slack_ns=0.012144
   SIGNOFF PASS mce_lane: 27 passed; not applicable: frozen, antenna,
            rebuilt, levels, goals, faults, record

The run before it failed structure on the 32 unread bits of a broadcast beat
(``bcast_data[255:224]``, reserved bits and the beat index) and record,
which had no row yet. Both were answered in the configuration, and this run
wrote the record.

2 Figures
=========

The main figures are listed in the following table.

============================  ==================
Item                          Value
============================  ==================
Setup slack, SS               +56.3 ps
Hold slack, FF                +12.1 ps
Clock latency, skew           221 ps, 30 ps
Static IR drop                0.34% (2.35 mV)
Power (workload)              29.0 mW
Router violations, DRC, LVS   0, pass, pass
Utilization                   56.7%
============================  ==================

The SRAM has a typical view only, so every figure that involves its pins is
an estimate in that sense.
