.. ===========================================================================
.. r14_clean_rebuild.rst : both levels rebuilt from committed files
.. ===========================================================================

==============================================
R14 Both levels rebuilt from committed files
==============================================

1. Starting point
=================

The build folder and the whole top sign-off run R13 (started on 2026-12-23
at 01:32 UTC on commit 6e2c73c, with the top of run R11) were lost when the
machine was stopped. R13's reports were lost with it, so it decides nothing
and its results are not quoted.

2. Run
======

``make lane top`` ran on commit 5ad090d (the same files as f6b6c5a but the
README and the pending list) from an empty build folder, at four threads.
The lane took 4.4 minutes from synthesis to its views and clock reports,
and the top 4.3 minutes from synthesis to its final picture.

The rebuild repeats the earlier layouts. The following table compares the
figures of this rebuild with those of the runs that built the layouts
before.

====================================== ================= =================
Figure                                 Before            R14 and after
====================================== ================= =================
Lane setup and hold slack, sign-off    +45.7, +8.1 ps    +45.7, +8.1 ps
                                       (R09)             (R15)
Lane figures in ``runs/signoff.csv``   14 (R09)          the same 14,
                                                         unchanged by R15
Lane logic cells, SLVT share           67,747, 2.4%      67,747, 2.4%
Top logic cells, with four lanes       79,855, 350,843   79,855, 350,843
                                       (R11)
Flat timing, every figure              R11               equal (R15, R16)
====================================== ================= =================

3. Findings
===========

* ``make top`` stopped at the top's DEF and picture and left out the GDS,
  while the README said that ``make lane top`` reaches GDS at both levels.
  The first whole top sign-off started on this rebuild failed drc and lvs
  on the missing file (``error run: files.gds: there is no file
  build/bcm_top/final/bcm_top.gds``) and was stopped after 14 minutes.
  ``top`` now includes ``top-gds`` (commit c2b5f9b), and the whole run R16
  was started again after it.
* ``cell-report-top`` ran its lane part first and stopped on the lane's
  utilization miss, so the top's SLVT share had been run by hand. The top
  part now runs whatever the lane part's verdict, and the target fails if
  either part fails (commit 931402b).
* The committed lane picture showed an earlier lane layout. It was redrawn
  from this rebuild (commit cd52419). The top's picture was unchanged.

4. Not checked
==============

The GDS of both levels was not compared byte for byte with the earlier
ones, because those were lost. The comparison rests on the figures above.
