dbf512-90: first step, RTL for 90 MHz and first full pass
=========================================================

These runs took the speed grade ``dbf512-90`` (beam clock 11.11 ns) from its
first synthesis to a routed layout signed off by sign-off's whole run, and
froze its RTL. Every layout run used ``make BLOCK=dbf512-90 THREADS=8`` on the
working tree. G1 ran before the grade's first commit, with release 1.0's RTL
and the grade's folder as committed in 31c21e6; the others ran on the commits
named below.

Runs
----

==== =========================================== ======== ======== ======== ======== ======= =======================
Run  Change (commit of the inputs)               Synth.   Placed   Placed   Routed   Hold    Decided
                                                 cells    cells    WNS (ns) WNS (ns) (ns)
==== =========================================== ======== ======== ======== ======== ======= =======================
G1   release 1.0's RTL at 11.11 ns, margins of   34,466   39,219   +1.415   +1.059   +0.140  drop-in outline; no
     ``dbf512`` (1.85, 0.65, 0.40 ns)                                                        loop stage misses
G2   first form of ``READY_FROM_STATE``          34,125   38,815   +1.305   +0.827   +0.110  form changes the
     (d93d3f2)                                                                               interface, replaced
G3   ``in_ready`` after the registers (82333a6)  35,857   40,098   +1.002   +0.659   +0.137  synthesis margin
                                                                                             94.6%, derived again
G4   synthesis margin 2.0 ns (6ff3aa3)           35,190   39,678   +1.476   +1.023   +0.135  first full pass
==== =========================================== ======== ======== ======== ======== ======= =======================

Placed WNS is the placement stage's worst setup slack at ss on ideal clocks,
with the fitted layer RC, the scan flip-flops, the clock gates, the 5%
derates and the uncertainty in (``reports/3_place_timing.rpt``). Routed WNS
and hold are the layout tool's final figures on the extraction
(``reports/6_final_timing.rpt``, beam clock at ss and ff). Sign-off's whole
run gave +0.660 and +0.137 ns on G3 and +1.023 and +0.135 ns on G4. The final
DEF checksums are G1 2356279928183e194cf7ec4134803f50, G2
f4a4449b34a2291813f66eca96409dfb, G3 7164523c296eb107daa8405a63e4eb30 and G4
e28b60ef7c1cbf0aa800cefc8d45b7ba.

First step: the loop and the size at 11.11 ns
---------------------------------------------

The plan's figure for each group is release 1.0's routed slack at 12.5 ns
less 1.348 ns, the netlist of release 1.0 timed at the grade's period. The
other columns are the grade's own runs, at ss with the fitted layer RC, the
scan flip-flops, the clock gates, the 5% derates and the uncertainty in
(``make groups``; the groups are the setting ``slack_groups``). On G4 the
input handshake group holds the held count alone, because ``in_ready`` is no
longer a register; the ``in_ready`` output has +3.197 ns placed.

.. list-table::
   :header-rows: 1

   * - Group
     - Loop
     - Endpoints
     - Plan (ns)
     - G1 placed
     - G1 routed
     - G4 placed
     - G4 routed
   * - Residual products (``u_residual.product_*``)
     - yes
     - 217
     - -0.679
     - +1.661
     - +1.375
     - +1.476
     - +1.106
   * - Input handshake (``u_input.in_ready``, ``held_count``)
     - no
     - 33 (G4 30)
     - -0.616
     - +1.575
     - +1.382
     - +1.921
     - +1.462
   * - Rotator stages (``u_rotator.a_x``, ``a_y``)
     - yes
     - 316
     - -0.305
     - +1.491
     - +1.209
     - +1.496
     - +1.246
   * - Rotator second stages (``u_rotator.b_x``, ``b_y``)
     - yes
     - 316
     - not given
     - +1.459
     - +1.208
     - +1.492
     - +1.094
   * - Detector products (``u_detector.product_*``)
     - no
     - 223
     - -0.284
     - +1.449
     - +1.059
     - +1.510
     - +1.023
   * - Rotator taps (``u_rotator.rs_a*``)
     - yes
     - 56
     - -0.133
     - +1.694
     - +1.210
     - +1.589
     - +1.026
   * - Detector CORDIC stages (``u_detector.u_cordic``)
     - no
     - 844
     - -0.100
     - +1.415
     - +1.208
     - +1.483
     - +1.293
   * - Residual product sum (``u_residual.vector_y``)
     - yes
     - 40
     - -0.054
     - +2.094
     - +1.944
     - +1.603
     - +1.419
   * - Residual CORDIC stages (``u_residual.u_cordic``)
     - yes
     - 768
     - +0.047
     - +1.598
     - +1.331
     - +1.519
     - +1.248
   * - Phase accumulator (``u_rotator.phase``)
     - yes
     - 60
     - +0.353
     - +2.012
     - +1.690
     - +1.553
     - +1.231
   * - Correction and increment (``u_residual.corr*``,
       ``u_rotator.increment``, ``retire_increment``, ``retire_phase``)
     - yes
     - 203
     - +0.718
     - +2.012
     - +1.689
     - +1.553
     - +1.230
   * - State compare (``u_state.difference``)
     - no
     - 63
     - +0.644
     - +1.984
     - +1.583
     - +1.550
     - +1.288
   * - Estimator accumulator (``u_doppler.accumulator_*``)
     - no
     - 198
     - +0.441
     - +1.735
     - +1.519
     - +1.577
     - +1.350
   * - Corrected-beam outputs (``cb_segment``, ``cb_data``)
     - no
     - 56
     - +0.984
     - +1.936
     - +1.612
     - +1.911
     - +1.631
   * - Detection outputs (``det_data``)
     - no
     - 64
     - +0.796
     - +1.964
     - +1.718
     - +1.656
     - +1.377
   * - Every other beam-clock endpoint
     - no
     - 10,699
     - not given
     - +1.564
     - +1.309
     - +1.480
     - +1.211

The plan counted 224 endpoints in the correction and increment group; the
setting's patterns find 203. Release 1.0 was repaired until 12.5 ns was met
and no further. Synthesized and placed at 11.11 ns, every group meets by more
than 1.4 ns placed and 1.0 ns routed, the loop stages among them, so the loop
needed no rebalancing and the grade needs no fallback clock.

Cells against ``dbf512`` release 1.0 (33,352 synthesized, 37,677 placed): G1
34,466 (+3.3%) and 39,219 (+4.1%); G4 35,190 (+5.5%) and 39,678 (+5.3%). The
outline was decided on G1, the first synthesis at the grade's period: its
growth of 3.3% in cells and 2.7% in logic area (340,067 against 331,024 um2)
lies below about 5%, so the grade keeps the outline, macro places and pins of
``dbf512``. The frozen RTL at the derived margin (G4) gives 5.5% more cells
but 4.0% more logic area, and the utilisation that the outline rests on is
47.90% placed and 48.07% routed, inside 47.6% to 48.4%.

The input handshake
-------------------

On G1 the path from ``in_valid`` to the ``in_ready`` register ran through the
held count's adder and compare, 4.0 ns of logic after the port's 4.5 ns
(``make paths``, with ``PATHS_DEF`` on G1's placed DEF)::

    Startpoint: in_valid (input port clocked by beam_clk)
    Endpoint: u_input.in_ready$_DFF_PP0_
              (rising edge-triggered flip-flop clocked by beam_clk)
    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                       0.000    0.000    0.000   clock beam_clk (rise edge)
                                0.000    0.000   clock network delay (ideal)
                                4.500    4.500 v input external delay
         1    0.008    0.052    0.033    4.533 v in_valid (in)
         1    0.026    0.058    0.231    4.765 v input3761/X (sky130_fd_sc_hd__buf_8)
         1    0.148    0.238    0.189    4.954 ^ rebuffer585/Y (sky130_fd_sc_hd__inv_12)
         1    0.115    0.153    0.352    5.306 v remap4570/Y (sky130_fd_sc_hd__clkinv_16)
         3    0.015    0.121    0.258    5.564 ^ remap4571/Y (sky130_fd_sc_hd__nand2_4)
         1    0.003    0.068    0.119    5.683 v remap4779/Y (sky130_fd_sc_hd__a21oi_2)
         1    0.005    0.082    0.105    5.788 ^ remap4780/Y (sky130_fd_sc_hd__inv_1)
         2    0.006    0.156    0.948    6.736 v u_input._0376_/SUM (sky130_fd_sc_hd__fa_2)
         2    0.011    0.108    0.385    7.121 v u_input._0377_/Y (sky130_fd_sc_hd__o21bai_4)
         3    0.015    0.195    0.222    7.343 ^ u_input._0384_/Y (sky130_fd_sc_hd__nor2_4)
         2    0.008    0.131    0.229    7.572 v u_input._0399_/Y (sky130_fd_sc_hd__a31oi_4)
         2    0.009    0.193    0.227    7.799 ^ u_input._0400_/Y (sky130_fd_sc_hd__nor2_2)
         2    0.007    0.062    0.126    7.925 v u_input._0402_/Y (sky130_fd_sc_hd__nor2_2)
         2    0.010    0.212    0.214    8.140 ^ u_input._0409_/Y (sky130_fd_sc_hd__nor2_2)
         1    0.003    0.198    0.266    8.406 ^ remap5222/Y (sky130_fd_sc_hd__xnor2_1)
         1    0.002    0.063    0.121    8.527 v remap5223/Y (sky130_fd_sc_hd__nor2_1)
                       0.063    0.000    8.527 v u_input.in_ready$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                         8.527   data arrival time
                       0.000   11.110   11.110   clock beam_clk (rise edge)
                                0.000   11.110   clock network delay (ideal)
                               -0.333   10.777   clock uncertainty
                                0.000   10.777   clock reconvergence pessimism
                                        10.777 ^ u_input.in_ready$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                               -0.674   10.103   library setup time

On G4 ``in_ready`` is the registered enable and the held count's compare, an
output from registers alone; ``in_valid`` reaches only the input register
and the held count (+1.921 ns placed, ``u_input.held_count[9]``)::

    Startpoint: u_input.held_count[9]$_DFF_PP0_
                (rising edge-triggered flip-flop clocked by beam_clk)
    Endpoint: in_ready (output port clocked by beam_clk)
    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                       0.000    0.000    0.000   clock beam_clk (rise edge)
                                0.000    0.000   clock network delay (ideal)
                       0.000    0.000    0.000 ^ u_input.held_count[9]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
         3    0.012    0.158    0.747    0.747 v u_input.held_count[9]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
         1    0.070    0.373    0.820    1.567 ^ _3584_/X (sky130_fd_sc_hd__and2b_4)
         1    0.070    0.310    0.444    2.011 v rebuffer1505/Y (sky130_fd_sc_hd__inv_2)
         3    0.059    0.436    0.515    2.526 ^ rebuffer3424/Y (sky130_fd_sc_hd__inv_2)
         1    0.022    0.411    0.553    3.079 ^ output3907/X (sky130_fd_sc_hd__buf_1)
                       0.411    0.001    3.080 ^ in_ready (out)
                                         3.080   data arrival time
                       0.000   11.110   11.110   clock beam_clk (rise edge)
                                0.000   11.110   clock network delay (ideal)
                               -0.333   10.777   clock uncertainty
                                0.000   10.777   clock reconvergence pessimism
                               -4.500    6.277   output external delay
                                         6.277   data required time
    ---------------------------------------------------------------------------------
                                         6.277   data required time
                                        -3.080   data arrival time
    ---------------------------------------------------------------------------------
                                         3.197   slack (MET)

The first form (G2) left ``in_ready`` a register and counted the offered pair
as taken whenever ``in_ready`` was high. It passed the bench, but with 511
pairs held and no pair offered it dropped ``in_ready`` for a cycle, where
release 1.0 keeps it high, which changes the interface. It was replaced by the
form above, which is 1 in the same cycles as release 1.0's register.

Checks of the RTL
-----------------

- Release 1.0's netlists are unchanged: with ``READY_FROM_STATE`` off,
  ``make synth`` of ``dbf`` and of ``dbf512`` into scratch builds gave
  ``1_synth.v`` equal byte for byte to the released builds' (md5
  cc7b57bcd133adf338cd24bc68d6fc42 and 733c35ca2fd736294e8598498985f389).
  Run K2 rebuilt ``dbf512``'s layout from them: final DEF
  c5d4b4044193df214a0ff58446cfde8b, release 1.0's. Run K1, ``make BLOCK=dbf
  BUILD=build/tdbf THREADS=8 layout`` on 6ff3aa3, rebuilt the four releases
  of ``dbf``: 1.0 6c2e9872140b2ded148eb64ca9df6caf, 1.1
  74102e71eb050cd314c6aa21f6b9f083, 1.3 b02ab2021e775a592806fd094dfe0364,
  1.4 f2b3986293120325f434f5a4b57edbe3, each its release's.
- The locked bench passes all 12 runs at 11.11 ns (``--only
  lock,design,bench`` on 82333a6 and again in G3 and G4), the loop test
  among them, with ``bench_throughput_mpairs_per_s=90.01``. Sign-off notes
  that the runs take 46 to 57 s together, over its 40 s guide.
- The count assertion in ``dbf_input`` fails on a bad input: with
  ``tests/cases/held_over_bound.patch`` (the ready compare at 514) the bench
  fails three runs, ``cb_stall,det_stall``, ``rate`` and ``order,banks``::

    [14360000] %Error: dbf_input.sv:166: Assertion failed in dbf512_tb.dut.u_input.held_in_bound: more than 512 pairs held

  Sign-off's planted fault of the same patch caught it in G3 and G4
  (``faults`` 1 of 1).
- Mutants (G4 whole run): 96.7% (29 of 30) and 90% (18 of 20) in control
  logic, as ``dbf512``'s. Coverage: 99.8% of lines and 99.1% of branches.
- Equivalence: the placed netlist of G4 is equivalent to the RTL (``make
  BLOCK=dbf512-90 equivalence`` passed), and so was the
  4-thread placement of the continuous-integration run.

First full pass
---------------

G3 was the first whole run (``make BLOCK=dbf512-90 signoff`` on 82333a6):
``SIGNOFF FAIL dbf512-90: 30 passed; failed: record``, since
``runs/signoff.csv`` had no row for the grade yet, and the own checks passed
but the margins check (synthesis 94.6% at 1.85 ns, 95th percentile of the
loss 1.901 ns). The synthesis margin was set to 2.0 ns, and the steps after
the margins check were stopped, since G4 replaced the layout.

G4, ``make BLOCK=dbf512-90 THREADS=8 SIGNOFF_FLAGS=--record signoff`` on
6ff3aa3, gave ``SIGNOFF PASS dbf512-90: 30 passed; not applicable: frozen,
rebuilt, levels, record`` and ``17 passed, 0 failed`` over the layout and
every own check with its negative case. Its figures are the grade's rows of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - G4
     - Negative case
   * - Sign-off, whole run
     - PASS, 30 passed; setup +1.023 ns (``func``, ss), +2.581 ns (``shift``,
       ss), hold +0.135 ns (ff); DRC, LVS, antennas clean; power 110.57 mW;
       static drop 0.93 mV; die 6.209 mm2
     - planted fault caught (``faults``)
   * - Floorplan and scan targets (``check-floorplan``)
     - pass: macros and rows of ``dbf512``, 321 pins on their edges,
       utilisation 47.90% placed, 8 chains of 767 to 768 beam flip-flops and
       391 fabric ones
     - flipped ``u_dst_ram0`` caught
   * - Scan shift (``check-scan``)
     - pass: 8 chains shift 256 bits each, 5,765 flip-flops chained, the 82
       spare flip-flops outside
     - cut chain 3 caught (135 of 257 bits wrong); a flip-flop left out of
       the list caught
   * - Four-state (``check-xprop``)
     - pass on the RTL and the synthesized netlist: no control output unknown
       in 1,017 beam and 636 fabric cycles
     - missing reset of ``cb_valid`` caught
   * - Layer RC (``check-rc``)
     - pass, ``dbf512``'s fit within 1.1% of a fresh fit to G4
     - met2 capacitance 10% high caught (10.6% off)
   * - Clocks (``check-clocks``)
     - pass: utilisation 48.07% routed; beam clock at ss skew 0.295 ns (limit
       0.333), insertion 2.724 to 3.019 ns (bound 3.333); ff skew 0.093 ns;
       fabric clock skew 0.076 ns at ss
     - weak beam-clock buffers caught (skew 5.188 ns)
   * - Stage margins (``margins``)
     - pass: synthesis 2.00 ns 95.8%, placement 0.65 ns 95.0%, clock tree
       0.40 ns 97.9%
     - a clock tree stage 1 ns too hopeful caught
   * - Spares (``check-spares``)
     - pass: 82 clusters (79 grid, 3 focus), farthest flip-flop 177.6 um
       from a spare of each kind (bound 230 um)
     - 16 clusters dropped caught (1,047.8 um over)
   * - Hand-off views (``handoff``)
     - pass: models within 9.2 ps (ss), 4.7 ps (tt), 2.2 ps (ff) of flat
       timing; read-back register slacks within 0.6 ps, output arrivals
       within 1.6 ps
     - short setup in the tt model caught; ff parasitics read as ss caught

The scan stitch put the chain ends at most 1,276.4 um from their ports
(chain 6's ``scan_out``; ``dbf512`` C4: 1,262 um), with the pins of
``dbf512``. The routed beam-clock skew of 0.295 ns lies within the grade's
0.333 ns, and the insertion of 3.019 ns within its bound of 3.33 ns (design
review, DR-25). ``cb_segment`` keeps +1.631 ns routed in the group of the
corrected-beam outputs (DR-24).

A plain whole run on the same build after the record (G4R, ``make
BLOCK=dbf512-90 THREADS=8 signoff-full`` on 6ff3aa3 with the rows written)
judged the record too: ``SIGNOFF PASS dbf512-90: 31 passed; not applicable:
frozen, rebuilt, levels``, record 18 of 18.

Clean rebuild of every block
----------------------------

Run R4 is a clean clone of 6eca10d with an empty home folder, ``make signoff
THREADS=8`` over ``dbf``, ``dbf512`` and ``dbf512-90``. The three blocks'
layouts, built side by side, gave the final DEFs 1.0
6c2e9872140b2ded148eb64ca9df6caf, 1.1 74102e71eb050cd314c6aa21f6b9f083, 1.3
b02ab2021e775a592806fd094dfe0364, 1.4 f2b3986293120325f434f5a4b57edbe3,
``dbf512`` c5d4b4044193df214a0ff58446cfde8b and ``dbf512-90``
e28b60ef7c1cbf0aa800cefc8d45b7ba, each equal to its release's or to G4's.
Sign-off gave ``SIGNOFF PASS`` for ``dbf`` (30 passed), ``dbf-1.1`` (31),
``dbf-1.3`` (31), ``dbf-1.4`` (31), ``dbf512`` (30) and ``dbf512-90`` (31,
record 18 of 18), and the run closed with ``106 passed, 0 failed``: 72 steps
of ``dbf``'s releases, 17 of ``dbf512`` and 17 of ``dbf512-90``, every own
check and negative case among them, in 10,486 s (175 minutes).

Continuous integration
----------------------

A clean clone of 008baec with an empty home folder ran ``.ci/run``: ``26
passed, 0 failed`` (14 steps of ``dbf``, 6 of ``dbf512``, 6 of
``dbf512-90``) in 764 s, while sign-off's DRC of G4 ran beside it. The grade's
steps are sign-off's lock, design, bench and mutants, the flow through
placement, the equivalence proof of the placed netlist, sign-off's early run
on the placed DEF, and the floorplan check with its negative case.

Open
----

- The grade is not released: its closure and release come in the next job,
  once its die-area goal is locked.
- Placement holds its margin with 3 ps to spare on G4 (95.0%).
- The ``in_ready`` change is not needed to close 90 MHz; it takes the port's
  budget out of ``in_ready`` as the plan asks, and the held count still takes
  ``in_valid`` through its adder (+1.921 ns placed).
- Synthesis at a target that it cannot reach moves its cell count by several
  percent with small changes (G2 34,125, G3 35,857, G4 35,190 cells).
- The chain ends lie up to 1,276 um from their ports, as in ``dbf512``.
