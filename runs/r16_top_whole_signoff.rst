.. ===========================================================================
.. r16_top_whole_signoff.rst : first complete whole sign-off of the top
.. ===========================================================================

==============================================
R16 Top whole sign-off, every check reported
==============================================

1. Run
======

``signoff run signoff/bcm_top.toml --record`` ran on commit c2b5f9b from
05:31 to 08:53 UTC on 2026-12-23, on both levels as rebuilt by run R14 and
with the lane's whole run R15 in place. It is the first top run in which
every check reported. Earlier runs (R10, R12, R13) were stopped during the
SDC audit, which walks each of the top's 6,666 ports twice in each mode.
Here the shift audit took 78 minutes and the functional one 62.

The following table gives the verdict of each group of checks. The check
lines are in ``runs/reports/bcm_top_signoff.txt``.

=================================================== ===========================
Checks                                              Verdict
=================================================== ===========================
lock, size, structure, design, bench, coverage,     PASS
mutants, gatesim, crossings, placement, grid,
macros, routing, power, drc, lvs, parasitics,
corners, slack (36 of 36), electrical, clocks,
sdc, constrained, exceptions, levels, goals
equiv, rtl                                          OPEN, 'tool:' rows of
                                                    u_lane0/scan_in[0] to [7]
ir                                                  FAIL, 10.06% on VDD and
                                                    10.01% on VSS (limit 1.5%)
frozen, antenna, rebuilt, faults, record            N/A
=================================================== ===========================

The run's worst setup slack is +6.1 ps and its worst hold slack +9.5 ps,
with the lanes timed by their views. Flat timing of the same netlists and
parasitics gives +9.6 ps and +3.2 ps (``runs/reports/flat_timing.txt``).

2. Static IR drop
=================

::

    FAIL  ir           0 of 2 items passed, 11901 s
            fail drop/VDD: 10.058 % (at most 1.5), 70.4 mV at hold17721 (321.489, 600.48)
            fail drop/VSS: 10.005 % (at most 1.5), 70 mV at hold18360 (321.435, 599.67)

The drop map (``ir/VDD.voltage.csv`` of the run, worst instance in each
20 um square) shows four regions over the limit:

* The east port band (x above 320.1 um) reads 1.7% beside the strip and
  rises to 10% at both ends of the die. Its own M7 straps (VDD at
  327.546 um, VSS at 326.810 um) carry no feed point: the configuration
  puts the last column of VDD bumps (x = 325 um) on the strap at 316.746 um,
  although its comment puts each bump on the nearest strap of its net, and
  no VSS bump column lies over the band. The band's M6 straps are stubs
  from 325.2 to 327.8 um that join its own M5 and M7 straps only, so the
  band reaches the rest of the grid only where its M5 straps meet the M6
  straps of the strip and the channels.
* The strip's logic reads 3 to 5%, worst in its middle column.
* The channels between lanes 0 and 1 and between lanes 2 and 3 read up to
  5% in their middle.
* Each lane draws its 27.77 mW at a single node near its centre in this
  analysis, which reads 6.4 to 7.0%.

Of 1,496,116 instances, 346,303 lie over 1.5%. The average drop is 9.85 mV
(1.4%). The feed points of the east band need to follow the bump rule, the
bands need a path to the M7 straps that does not pass the strip, and the
strip and channels need a denser M5 to M7 mesh. The grid has not been
changed, and the miss stands in the pending list with these figures. A later
``signoff run signoff/bcm_top.toml --only ir`` on the same layout gave the
same figures and read them as OPEN on that row.

3. Not checked
==============

The faults check had no planted fault to run, and the record check wrote
the run's 14 figures to ``runs/signoff.csv`` instead of comparing them.
Whether the single node per lane is how the lanes' current really spreads
at the top was not checked.
