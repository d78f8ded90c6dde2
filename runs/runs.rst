Runs
====

One row for each run that decided something. Slack is at ss_100C_1v60 in the
``func`` mode unless the row says otherwise. Placement figures are timed with
ideal clocks and estimated wires, before the clock tree and routing. A dash
means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the inputs
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - RTL of 2026-12-22, N = 12
     - synthesis
     - +0.02 (estimate)
     - 0
     - -
     - -
     - -
     - 30,422 cells, 310,165 um2 of logic
     - ``synth-1.rst``
   * - P1
     - RTL of S1, first constraints
     - placement
     - +1.33 beam, +6.41 fabric
     - 0
     - -
     - -
     - -
     - 45.91%, 33,307 cells
     - ``place-1.rst``
   * - P2
     - RTL of S1, scan ports at 10 ns in func
     - placement
     - +0.43 beam, +6.41 fabric
     - 0
     - -
     - -
     - -
     - 45.87%, 33,015 cells
     - ``place-1.rst``
   * - R1
     - 2036625
     - sign-off, whole
     - +0.281
     - 0
     - +0.038
     - 0
     - 7 (npc.2)
     - 370,310 um2 of cells
     - ``signoff-1.rst``
   * - R2
     - 92ec82d
     - sign-off, whole: SIGNOFF PASS
     - +0.331
     - 0
     - +0.054
     - 0
     - 0
     - 370,630 um2 of cells, 46.18%
     - ``signoff-1.rst``
