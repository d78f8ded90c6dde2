Runs
====

One row for each run that decided something. Slack is at ss_100C_1v60 in the
``func`` mode unless the row says otherwise. Rows that reached sign-off give
its worst setup and hold slack over both modes and every corner, and the
utilisation of cells, taps and macros over the specified core. Placement
figures are timed with ideal clocks and estimated wires, before the clock tree
and routing. A dash means the run did not reach the stage that gives the
figure.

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
     - 2dc8797 (RTL of 48345c4, N = 12)
     - synthesis
     - +0.02 (estimate)
     - 0
     - -
     - -
     - -
     - 30,422 cells, 310,165 um2 of logic
     - ``synth-1.rst``
   * - P1
     - RTL of S1, the first constraints before 45ce70c
     - placement
     - +1.33 beam, +6.41 fabric
     - 0
     - -
     - -
     - -
     - 45.91%, 33,307 cells
     - ``place-1.rst``
   * - P2
     - 45ce70c (scan ports at 10 ns in func)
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
   * - R3
     - 420578b with the outline of 66a8251
     - sign-off, timing group
     - +0.352
     - 0
     - +0.056
     - 0
     - 0 (router)
     - 47.96%, 34,795 cells
     - ``signoff-2.rst``
   * - R4
     - c997729 with R3's layer values, synthesis margin 1.35 ns, no free
       test inputs
     - routed, layer RC fit (``make fit-rc``)
     - +0.197 (flow)
     - 0
     - +0.137 (flow)
     - 0
     - 0 (router)
     - 48.14%, 36,087 cells
     - ``signoff-2.rst``
   * - R4a
     - c997729 without free test inputs, synthesis margin 1.35 ns
     - sign-off, timing group
     - +0.292
     - 0
     - +0.146
     - 0
     - 0 (router)
     - 48.05%, 36,053 cells
     - ``signoff-2.rst``
   * - R4b
     - c997729 without free test inputs
     - sign-off, timing group: electrical fails
     - +0.404
     - 0
     - +0.132
     - 0
     - 0 (router)
     - 48.10%, 36,222 cells
     - ``signoff-2.rst``
   * - R5
     - c997729
     - sign-off, whole: SIGNOFF PASS
     - +0.180
     - 0
     - +0.138
     - 0
     - 0
     - 373,429 um2 of cells, 48.01%
     - ``signoff-2.rst``
   * - R6
     - 8ff105c, clean checkout, ``make signoff``
     - sign-off, whole: SIGNOFF PASS, 14 of 14 steps
     - +0.180
     - 0
     - +0.138
     - 0
     - 0
     - 373,429 um2 of cells, 48.01%
     - ``release-1.0.rst``
   * - R7
     - dd73788, clean checkout, ``make signoff`` with ``--release``
     - sign-off, whole, release bars: SIGNOFF PASS, 14 of 14 steps
     - +0.180
     - 0
     - +0.138
     - 0
     - 0
     - 373,429 um2 of cells, 48.01%
     - ``release-1.0.rst``
   * - E1
     - 47216eb, release 1.1 as a functional ECO on the layout of R7
     - sign-off of ``dbf-1.1``, whole: 30 passed, record failed (no rows yet)
     - +0.180
     - 0
     - +0.138
     - 0
     - 0
     - 373,448 um2 of cells, 39 cells added, 35 removed, none moved
     - ``eco-1.rst``
   * - F1
     - 242c180, clean checkout, ``make signoff`` with ``--release``
     - 1.0 signed off; the hand-off step failed on the ECO's phony
       prerequisite, stopped in the ECO's sign-off
     - +0.180
     - 0
     - +0.138
     - 0
     - 0
     - as R7
     - ``release-1.1.rst``
   * - F2
     - 54f74f4, clean checkout, ``make signoff`` with ``--release``
     - both releases, release bars: SIGNOFF PASS for ``dbf`` and
       ``dbf-1.1``, 29 of 29 steps
     - +0.180 (1.0), +0.180 (1.1)
     - 0
     - +0.138
     - 0
     - 0
     - 1.0 as R7; 1.1 39 cells added, 35 removed, none moved
     - ``release-1.1.rst``
   * - B1
     - c422d76, clean checkout, ``make signoff`` with ``--release``, the
       reference for release 1.2
     - both releases, release bars: SIGNOFF PASS for ``dbf`` and
       ``dbf-1.1``, 29 of 29 steps
     - +0.180 (1.0), +0.180 (1.1)
     - 0
     - +0.138
     - 0
     - 0
     - as F2
     - ``release-1.2.rst``
   * - L1
     - 323734b, clean checkout, ``make signoff`` with ``--release``
     - both releases, release bars: SIGNOFF PASS for ``dbf`` and
       ``dbf-1.1``, 30 of 30 steps; layouts and views equal B1's
     - +0.180 (1.0), +0.180 (1.1)
     - 0
     - +0.138
     - 0
     - 0
     - as F2
     - ``release-1.2.rst``
   * - D1
     - working tree before 731861a, spare stage by hand on the working build's 1.1
     - release 1.3: sign-off without the release bars, FAIL on ``frozen`` (spare
       flip-flops counted as clock-tree changes) and ``record`` (no row yet)
     - +0.180
     - 0
     - +0.138
     - 0
     - 0
     - 330 spares and ties, 162,166 decaps
     - ``release-1.3.rst``
   * - D2
     - 91f3788, working build, ``make signoff`` with ``--record``
     - releases 1.0, 1.1 and 1.3: SIGNOFF PASS for ``dbf``, ``dbf-1.1`` and
       ``dbf-1.3``, 48 of 48 steps
     - +0.180 (1.0, 1.1, 1.3)
     - 0
     - +0.138
     - 0
     - 0
     - as D1
     - ``release-1.3.rst``
   * - M1
     - 1f26f7d, clean checkout, ``make signoff`` with ``--release``
     - releases 1.0, 1.1 and 1.3, release bars: SIGNOFF PASS for ``dbf``,
       ``dbf-1.1`` and ``dbf-1.3``, 48 of 48 steps; DEFs equal D2's
     - +0.180 (1.0, 1.1, 1.3)
     - 0
     - +0.138
     - 0
     - 0
     - as D1
     - ``release-1.3.rst``
   * - W3
     - working tree before f3747aa, metal stage on the first RTL change
     - release 1.4: the stage stopped, the third OAI spare 467 um from its
       logic, beyond the 400 um bound
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.4.rst``
   * - W4
     - working tree before f3747aa, nearest-spare binding
     - release 1.4 routed: up to eight nets over the 1.2 ns transition
       limit, by up to 1.21 ns
     - +0.164 to +0.176
     - 0
     - +0.133 to +0.138
     - 0
     - 0
     - 20 to 22 spares
     - ``release-1.4.rst``
   * - W5
     - working tree before f3747aa, patch from another bit's cone
     - release 1.4 routed and clean, equivalence NOT-EQUIVALENT at
       ``ahb_hrdata[8]``
     - +0.176
     - 0
     - +0.135
     - 0
     - 0
     - 22 spares
     - ``release-1.4.rst``
   * - P1
     - f3747aa, working build, sign-off of 1.4 with ``--record``
     - release 1.4: SIGNOFF PASS for ``dbf-1.4``, 30 passed; 15 own checks
       and negative cases, equivalence, hand-off and abstract pass
     - +0.168
     - 0
     - +0.138
     - 0
     - 0
     - 23 spares used, 45 nets rerouted
     - ``release-1.4.rst``
   * - M2
     - ed554f0, clean checkout, ``make signoff`` with ``--release``
     - releases 1.0, 1.1, 1.3 and 1.4, release bars: SIGNOFF PASS for all four,
       69 of 69 steps; DEFs of 1.0, 1.1, 1.3 unchanged, 1.4's equal to P1's
     - +0.180 (1.0, 1.1, 1.3), +0.168 (1.4)
     - 0
     - +0.138
     - 0
     - 0
     - as P1
     - ``release-1.4.rst``
   * - N1
     - working tree, first ``dbf512`` RTL, core 3,015 x 2,010 um
     - ``dbf512`` placement (no layer RC, see N3)
     - +0.703
     - 0
     - -
     - 1 track on one edge (trial global route)
     - -
     - -
     - ``dbf512-1.rst``
   * - N2
     - working tree, ``dbf512`` RTL of a445e1d, core 3,012 x 2,008 um
     - ``dbf512`` placement (no layer RC, see N3)
     - +0.700
     - 0
     - -
     - 0 (trial global route)
     - -
     - 47.87% placed
     - ``dbf512-1.rst``
   * - N3
     - working tree, kit layer RC, derived spares
     - ``dbf512`` final; spare bound missed by 7.9 um
     - -0.113 (``scan_out[1]``)
     - -0.113
     - +0.143
     - 0
     - 0
     - 48.41% routed, set the outline
     - ``dbf512-1.rst``
   * - N4
     - working tree, frozen outline 3,025 x 2,017 um
     - ``dbf512`` final; layer RC fitted to it
     - +0.170
     - 0
     - +0.134
     - 0
     - 0
     - 47.96% routed
     - ``dbf512-1.rst``
   * - N5
     - working tree, fitted layer RC
     - ``dbf512`` sign-off: FAIL on ``electrical`` (port buffer) and
       ``record``, 28 passed
     - +0.157
     - 0
     - +0.140
     - 0
     - 0
     - 47.93% routed, 82 spare clusters
     - ``dbf512-1.rst``
   * - N6
     - working tree of e0783fe to a41725b, ports buffered in the ECO
     - ``dbf512`` sign-off with ``--record``: FAIL on ``design`` (bench
       reached inside) and the groups that build the bench, 24 passed
     - +0.156
     - 0
     - +0.140
     - 0
     - 0
     - as N5
     - ``dbf512-1.rst``
   * - N7
     - fcba634, clean checkout, ``make signoff`` over both blocks
     - ``dbf`` 1.0, 1.1, 1.3, 1.4: SIGNOFF PASS for all four, every own check
       and negative case passed, DEF checksums of the releases; ``dbf512``:
       N6's DEF checksum, SIGNOFF FAIL on ``record`` alone (no power row at
       fcba634), 29 passed; own checks fail on margins and hand-off read-back
       (pending); 84 of 87 steps
     - as M2 (``dbf``), as N6 (``dbf512``)
     - 0
     - +0.138 (``dbf``)
     - 0
     - 0
     - as M2, as N6
     - ``dbf512-1.rst``
   * - N8
     - 4e1495f, working build with N6's layout
     - ``dbf512`` sign-off: SIGNOFF PASS, 30 passed
     - +0.156
     - 0
     - +0.140
     - 0
     - 0
     - as N6
     - ``dbf512-1.rst``
   * - N9
     - 90ee61b, working build on this machine
     - ``dbf512`` final, N6's DEF checksum; traces of the hand-off read-back,
       sign-off ``--only timing`` and ``--only power``
     - +0.128 (layout tool), +0.156 (sign-off)
     - 0
     - +0.140
     - 0
     - 0
     - 47.93% routed
     - ``dbf512-2.rst``
   * - C1
     - working tree of 34a18dc, synthesis margin 1.75 ns, derived spare count
     - ``dbf512`` final: the ECO's port buffer on ``scan_in[2]`` untimed
     - -0.075
     - -0.075
     - +0.149
     - 0
     - 0
     - 47.88% routed, 80 clusters
     - ``dbf512-2.rst``
   * - C2
     - C1 with scan ports by their chains and port buffers ahead of repair
     - ``dbf512`` final
     - +0.125
     - 0
     - +0.140
     - 0
     - 0
     - 47.88% routed, 83 clusters
     - ``dbf512-2.rst``
   * - C3
     - C2 with the library clock tree stage, skew bound 0.375 ns (d1967ea)
     - ``dbf512`` final and sign-off ``--only timing``; margins FAIL at
       synthesis and clock tree (94.7% each)
     - +0.287 (sign-off +0.2875)
     - 0
     - +0.145 (sign-off +0.1399)
     - 0
     - 0
     - 47.89% routed
     - ``dbf512-2.rst``
   * - C4
     - b2b9468 (margins 1.85 and 0.40 ns), closure layout; rebuilt at b3ed2f9 with the same DEF
     - ``dbf512`` final, DEF c5d4b4044193df214a0ff58446cfde8b; margins,
       hand-off and every own check with its negative case pass
     - +0.437 (sign-off +0.4360)
     - 0
     - +0.136 (sign-off +0.1357)
     - 0
     - 0
     - 47.93% routed (47.94% final), 83 clusters
     - ``dbf512-2.rst``
   * - R1
     - 65aca60, working build of C4, ``--record``
     - ``dbf512`` sign-off: SIGNOFF PASS, 29 passed
     - +0.436
     - 0
     - +0.136
     - 0
     - 0
     - as C4
     - ``dbf512-2.rst``
   * - R2
     - 8dd5a04, working build of C4, ``--release``
     - ``dbf512`` sign-off: SIGNOFF PASS, 30 passed, record 18 of 18
     - +0.436
     - 0
     - +0.136
     - 0
     - 0
     - as C4
     - ``dbf512-2.rst``
   * - R3
     - 44d584c, clean checkout, empty home, ``make signoff THREADS=8
       SIGNOFF_FLAGS=--release``
     - ``dbf`` 1.0, 1.1, 1.3, 1.4 and ``dbf512``: SIGNOFF PASS for all five
       (30, 31, 31, 31, 30 passed); 89 of 89 steps, every own check and
       negative case; DEF checksums of the four ``dbf`` releases and C4's;
       139 minutes
     - as M2 (``dbf``), +0.436 (``dbf512``)
     - 0
     - +0.138 (``dbf``), +0.136 (``dbf512``)
     - 0
     - 0
     - as M2, as C4
     - ``dbf512-2.rst``
   * - G1
     - working tree before 37eeb5f: release 1.0's RTL, ``dbf512-90`` at
       11.11 ns with ``dbf512``'s margins
     - final
     - +1.059 (placed +1.415)
     - 0
     - +0.140
     - 0
     - -
     - 34,466 synthesized, 39,219 placed; 48.06% routed
     - ``dbf512-90-1.rst``
   * - G2
     - d93d3f2 RTL, grade folder of 31c21e6 (first form of
       ``READY_FROM_STATE``)
     - final
     - +0.827 (placed +1.305)
     - 0
     - +0.110
     - 0
     - -
     - 34,125 synthesized, 38,815 placed; 48.06% routed
     - ``dbf512-90-1.rst``
   * - G3
     - 82333a6, ``make BLOCK=dbf512-90 signoff``
     - ``dbf512-90`` sign-off: SIGNOFF FAIL, 30 passed, failed record (no
       row yet); margins check failed (synthesis 94.6%)
     - +0.660
     - 0
     - +0.137
     - 0
     - 0
     - 35,857 synthesized, 40,098 placed; 48.12% routed
     - ``dbf512-90-1.rst``
   * - G4
     - 6ff3aa3, ``make BLOCK=dbf512-90 signoff SIGNOFF_FLAGS=--record``
     - ``dbf512-90`` sign-off: SIGNOFF PASS, 30 passed; 17 of 17 steps, every
       own check and negative case
     - +1.023 (placed +1.476)
     - 0
     - +0.135
     - 0
     - 0
     - 35,190 synthesized, 39,678 placed, 40,549 routed; 47.90% placed,
       48.07% routed
     - ``dbf512-90-1.rst``
   * - K1
     - 6ff3aa3, ``make BLOCK=dbf BUILD=build/tdbf THREADS=8 layout``
     - ``dbf`` releases 1.0, 1.1, 1.3 and 1.4 rebuilt: final DEFs equal to
       the releases' checksums
     - as M2
     - 0
     - as M2
     - 0
     - -
     - as M2
     - ``dbf512-90-1.rst``
   * - K2
     - d93d3f2, ``make BLOCK=dbf512 BUILD=build/t512 THREADS=8 layout``;
       its stamps unchanged on 82333a6
     - ``dbf512`` release 1.0 rebuilt: final DEF
       c5d4b4044193df214a0ff58446cfde8b
     - as C4
     - 0
     - as C4
     - 0
     - -
     - as C4
     - ``dbf512-90-1.rst``
   * - G4R
     - 6ff3aa3, working build of G4, ``make BLOCK=dbf512-90 signoff-full``
     - ``dbf512-90`` sign-off: SIGNOFF PASS, 31 passed, record 18 of 18
     - +1.023
     - 0
     - +0.135
     - 0
     - 0
     - as G4
     - ``dbf512-90-1.rst``
   * - R4
     - 6eca10d, clean clone, empty home, ``make signoff THREADS=8``
     - every layout's final DEF equal to the releases' and to G4's; SIGNOFF
       PASS for ``dbf`` 1.0, 1.1, 1.3, 1.4, ``dbf512`` and ``dbf512-90`` (30,
       31, 31, 31, 30, 31 passed); 106 of 106 steps; 175 minutes
     - as M2, C4 and G4
     - 0
     - as M2, C4 and G4
     - 0
     - 0
     - as M2, C4 and G4
     - ``dbf512-90-1.rst``
   * - G5
     - working tree of 732e293, ``make BLOCK=dbf512-90 THREADS=8 layout``
     - release layout of ``dbf512-90`` 1.0 (1.0's pins of ``dbf512``, chain
       ends at their ports): final DEF b8d6b7918a68f8e34e2036d395162683
     - +0.914 final, +1.372 placed
     - 0
     - +0.135
     - 0
     - 0
     - 35,190 synthesized, 39,832 placed, 40,698 routed; 47.93% placed,
       48.09% routed
     - ``dbf512-90-2.rst``
   * - K3
     - working tree of 732e293, ``make BLOCK=dbf THREADS=8 layout`` and
       ``make BLOCK=dbf512 THREADS=8 layout``
     - every release of ``dbf`` and ``dbf512`` rebuilt after the stitch
       change, final DEFs unchanged (6c2e9872..., 74102e71..., b02ab202...,
       f2b39862..., c5d4b404...)
     - as M2 and C4
     - 0
     - as M2 and C4
     - 0
     - 0
     - as M2 and C4
     - ``dbf512-90-2.rst``
   * - G5R1
     - working build of 732e293, ``make BLOCK=dbf512-90 THREADS=8
       SIGNOFF_FLAGS=--record signoff``
     - ``dbf512-90`` sign-off: SIGNOFF PASS, 30 passed; 20 of 20 steps, every
       own check and negative case, the pin check among them
     - +0.915
     - 0
     - +0.135
     - 0
     - 0
     - as G5
     - ``dbf512-90-2.rst``
   * - G5R2
     - 1b12a4f, working build of G5, ``make BLOCK=dbf512-90 THREADS=8
       SIGNOFF_FLAGS=--release signoff-full``
     - ``dbf512-90`` sign-off with the release bars: SIGNOFF PASS, 31 passed,
       record 18 of 18
     - +0.915
     - 0
     - +0.135
     - 0
     - 0
     - as G5
     - ``dbf512-90-2.rst``
   * - R5
     - 1b12a4f, clean clone, empty home, ``make signoff THREADS=8
       SIGNOFF_FLAGS=--release``
     - every layout's final DEF equal to the README's; SIGNOFF PASS with the
       release bars for ``dbf`` 1.0, 1.1, 1.3, 1.4, ``dbf512`` and
       ``dbf512-90`` (30, 31, 31, 31, 30, 31 passed, the grade's record 18 of
       18); 109 of 109 steps; 190 minutes
     - as M2, C4 and G5
     - 0
     - as M2, C4 and G5
     - 0
     - 0
     - as M2, C4 and G5
     - ``dbf512-90-2.rst``
   * - T1
     - working tree of 053a764, ``dbf`` 1.5 on 1.4
     - metal ECO, stopped: 1.4's flag flip-flop taken for a new register, no
       AOI21 spare within 400 um
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.5.rst``
   * - T2
     - as T1, spare flip-flops of 1.4 paired; ``dbf512`` 1.1 on 1.0
     - metal ECO on 16,384 samples: STATUS bit 0 missed in both; ``dbf512``
       routed with the ID change alone
     - +0.437 (``dbf512``)
     - 0
     - +0.136
     - -
     - -
     - as C4
     - ``release-1.5.rst``
   * - T3
     - as T2, 131,072 samples, all three releases
     - metal ECO, stopped after 616 to 648 s of comparison; bit 0 missed in
       ``dbf`` and ``dbf512``
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.5.rst``
   * - T4
     - as T2, directed samples
     - ``dbf512-90`` 1.1 final (9 spares, 22 nets); ``dbf512`` 1.1 routed with
       4 electrical violations (slew 1.46 ns); ``dbf`` 1.5 stopped, no AOI21
       within 400 um
     - +0.914 (``dbf512-90``)
     - 0
     - +0.135
     - -
     - -
     - as G5
     - ``release-1.5.rst``
   * - T5
     - as T4, NAND patches, OAI rebuilt, ``avoid`` for ``dbf512``
     - ``dbf`` 1.5 stopped, no NAND2 within 400 um (16 spares asked, 15 free);
       ``dbf512`` stopped in the stage (fixed in ``care_match``)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.5.rst``
   * - T6
     - as T5, ``dbf`` rewire from ``_2434_``
     - ``dbf512`` 1.1 final (9 spares, 18 nets); ``dbf`` 1.5 routed with 13
       electrical violations (slew 2.19 ns on a ``nand3_1``)
     - +0.437 (``dbf512``), +0.167 (``dbf``)
     - 0
     - +0.136
     - -
     - -
     - as C4 and P1
     - ``release-1.5.rst``
   * - T7
     - 67117bb
     - ``dbf`` 1.5 final: 2 spares, 4 pins moved, 10 nets, no electrical
       violation
     - +0.167
     - 0
     - +0.138
     - -
     - -
     - as P1
     - ``release-1.5.rst``
   * - T8
     - working build of 9411844 to 4c0ebc1, no layout changed
     - every sign-off step of ``dbf`` 1.5, ``dbf512`` 1.1 and ``dbf512-90``
       1.1; five failed on the flow and passed after its fixes; whole runs
       with ``--record``: SIGNOFF PASS ``dbf-1.5`` and ``dbf512-1.1`` (30
       passed), ``dbf512-90-1.1`` 30 passed and faults failed
     - +0.168, +0.436, +0.915
     - 0
     - +0.138, +0.136, +0.135
     - 0
     - 0
     - as P1, C4 and G5
     - ``release-1.5.rst``
   * - T9
     - working build of 2d0084e, ``--release``
     - sign-off's whole run with the release bars: SIGNOFF PASS ``dbf-1.5``
       31, ``dbf512-1.1`` 31 and ``dbf512-90-1.1`` 32 passed, each record 18
       of 18
     - +0.168, +0.436, +0.915
     - 0
     - +0.138, +0.136, +0.135
     - 0
     - 0
     - as P1, C4 and G5
     - ``release-1.5.rst``
   * - U1
     - 1105f32, clean clone, empty home, locked limits in place, ``make
       signoff THREADS=8 SIGNOFF_FLAGS=--release``
     - every layout's final DEF equal to the README's; SIGNOFF PASS with the
       release bars for ``dbf`` 1.0, 1.1, 1.3, 1.4 and 1.5, ``dbf512`` 1.0 and
       1.1 and ``dbf512-90`` 1.0 and 1.1 (30, 31, 31, 31, 31, 30, 31, 31,
       32 passed), each record 18 of 18; ``172 passed, 0 failed``; 309
       minutes
     - as M1, M2, T9, C4 and G5
     - 0
     - as M1, M2, T9, C4 and G5
     - 0
     - 0
     - as P1, C4 and G5
     - ``signoff-3.rst``
