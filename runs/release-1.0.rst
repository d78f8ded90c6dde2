Release 1.0: runs R6 and R7
===========================

Release 1.0 of ``dbf`` is built from commit dd73788, by which it is named. Both
runs below started from a fresh clone of the repository, with an empty build
folder and an empty home folder, and ran ``make signoff THREADS=8``. It builds
every stage from the RTL to the GDS, runs sign-off's whole run, every own check
with its negative case and the hand-off views, and closes with the count of
its steps.

R6 (commit 8ff105c) ended::

    SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: PASS signoff-full
    signoff: PASS margins
    signoff: PASS handoff
    14 passed, 0 failed

R7 (commit dd73788, ``SIGNOFF_FLAGS=--release``) ran sign-off's whole run with
the release bars, under which nothing may stand open. It ended::

    PASS  lvs          11 of 11 items passed, 544 s
    PASS  drc          3 of 3 items passed, 1091 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=4.3169e+06 ... power_mw=81.598 period_ns=12.5 setup_slack_ns=0.17964 hold_slack_ns=0.13814 ...
    SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    margins: PASS, every stage keeps 95% of its endpoints within the margin
    rc: PASS, every layer's R and C and the vias' R within 5% of the fit, the worst 2.0%
    scan: PASS, all 8 chains shift 256 bits each
    signoff: PASS handoff
    14 passed, 0 failed

Its report records the release bars as applied (``"release": true``).

The commits between them change the layer RC file's header comment and the
clocks check's report path, besides documents. R5, R6 and R7 wrote the same
``6_final.def`` byte for byte, so the pictures, the recorded figures in
``signoff.csv`` and the records of R5 hold for the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
   * - Setup slack, worst of both modes and every corner
     - +0.180 ns
   * - Hold slack, worst of both modes and every corner
     - +0.138 ns
   * - Die area
     - 4.317 mm2 (goal 4.26 to 4.33)
   * - Utilisation (``check-clocks``)
     - 48.01%
   * - Layer R and C against a fresh fit (``check-rc``)
     - worst 2.0%
   * - Stage margins (``margins``), synthesis, placement, clock tree
     - 96.3%, 99.3%, 97.5% of the endpoints
   * - Mutants caught, all and control draws
     - 29 of 30, 17 of 20
   * - Power on the workload, estimate
     - 81.6 mW
   * - Static IR drop, estimate
     - 0.9 mV
   * - Hand-off models against flat timing, ss, tt, ff
     - within 5 ps

The hand-off views are rebuilt by ``make handoff`` and are not committed.
