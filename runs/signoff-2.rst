R3 to R5: closure at the 48% outline
====================================

The outline shrank to a core of 2,518 by 1,679 um (specification, RTL
freeze). Each run below rebuilt the layout (``make layout``, 8 threads) and ran
sign-off's timing group (``signoff run signoff/dbf.toml --only timing``),
except R5, which ran sign-off whole with ``--record``. The placed and routed
pictures of R5 are drawn by ``make picture`` and ``make picture-final`` and
scaled to 1,200 pixels.

.. image:: dbf_routed.png
   :width: 600

R3: the new outline with the flow of R2
---------------------------------------

R3 placed and routed the new floorplan with the flow of run R2 (commit 420578b
with the outline of 66a8251). The floorplan check caught chain 3 ending on the
beam reset's first synchroniser stage::

    check: FAIL chain 3 ends on the synchroniser stage u_beam_reset.stage1$_DFF_PN0_

Timing-driven placement had put an inverter pair between the tie cell and that
flop, and the stitch looked only at the flop's direct driver. It now walks back
through buffers and inverters.

Routing was clean, but the flow and sign-off disagreed. The flow's own
extraction gave setup +0.174 ns and hold +0.036 ns, sign-off +0.352 ns and
+0.056 ns. On the rotator's worst endpoint (``u_rotator.a_y[2][15]``) the
flow read +0.174 ns and sign-off +0.584 ns. The same layout timed with
sign-off's SPEF gave +0.583 ns in the flow's timer, so the extraction was at
fault: the router's extractor gave 263.0 pF of wire capacitance at the slow
corner, sign-off's 239.3 pF. The flow now extracts with the open tool that
sign-off runs, from DEF, with the kit's cut resistances, and its SPEF matches
sign-off's line for line. The layer RC was refitted to that extraction, with
10% to 20% less capacitance than before.

Hold lost 0.11 ns between repair at the clock tree stage (+0.149 ns) and the
extracted layout (+0.036 ns). On the worst path, from ``scan_in[6]`` to
``u_detector.det_word[44]``, the wire to the flop read 0.09 ns on placement
estimates and 0.01 ns extracted. The estimates time every signal wire with
met2's resistance, but long nets route on met3 and met4 at a seventh of it.
The clock branches added 0.04 ns of skew. Hold and setup are now repaired
again on global routes, where each net has its layers, and a new ECO stage
repairs the last misses on the routed extraction.

R4, R4a and R4b: the repaired flow and its margins
--------------------------------------------------

R4 was the first layout with the repaired flow: the sign-off extraction,
repair on global routes, the ECO stage, and setup repair without sizing down
or buffer removal at the clock tree, route and ECO stages. Its layer values
were still those fitted to the router's extraction, and ``make fit-rc`` on R4
gave the layer values of ``flow/layer_rc_fitted.tcl`` that every later run
uses. Without sizing down, the placement loss of the near-critical endpoints
fell from 0.64 ns to 0.42 ns at the 95th percentile on the same placement: the
clock tree stage had spent up to 2.8 ns that placement kept, at the skid
registers' enables, on area. R4 also showed the flow's output slacks 0.14 to
0.18 ns below sign-off's.

R4a took the new layer values and read the parasitics before the constraints
at every stage, since the port budgets count from the mean clock arrival
measured as the constraints are read. That did not close the gap on the
outputs, which comes from how the router's timer counts a budget against a
reference register (Team tools, section Layout); the stages are therefore
judged against sign-off's own slacks.

R4a met timing (setup +0.292 ns, hold +0.146 ns) and the placement and clock
tree margins held, but synthesis did not::

    margins: FAIL synth margin 1.350 ns holds 94.0% of 8425 endpoints (95th percentile of the loss 1.449 ns)

Synthesis reports each slack after its path margin, which ``make margins`` now
adds back. R4b raised the synthesis margin to 1.6 ns and set placement and the
clock tree at 0.65 and 0.35 ns from R4a's losses (0.563 and 0.270 ns). Every
margin held, but sign-off's electrical check failed::

    fail slew/func/ss_100C_1v60: 13 pins over; worst u_residual.u_cg.u_cell/SCE 1.327 ns (at most 1.2)

The scan enable is held by case analysis in the ``func`` constraints, so design
repair left its nets alone. Design repair now runs with the test inputs free.

R5
--

R5 (commit c997729, with ``make layout`` and ``signoff run --record``) gave:

::

    PASS  slack        48 of 48 items passed, 137 s
    PASS  electrical   19 of 19 items passed, 134 s
    PASS  ir           2 of 2 items passed, 287 s
    PASS  lvs          11 of 11 items passed, 482 s
    PASS  drc          3 of 3 items passed, 885 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... die_area_um2=4.3169e+06 ... power_mw=81.598 period_ns=12.5 setup_slack_ns=0.17964 hold_slack_ns=0.13814 ...
    SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and its figures were recorded in ``runs/signoff.csv``. ``make margins`` gave::

    margins: the flow's final slack is within 0.003 ns of sign-off's at 95% of 14014 endpoints, worst -0.208 ns at cb_data[46]
    margins: ok   synth margin 1.600 ns holds 96.3% of 8425 endpoints (95th percentile of the loss 1.436 ns); near-critical 100.0% of 61 (-0.318 ns)
    margins: ok   place margin 0.650 ns holds 99.3% of 14013 endpoints (95th percentile of the loss 0.498 ns); near-critical 82.7% of 75 (0.898 ns)
    margins: ok   cts margin 0.350 ns holds 97.5% of 14013 endpoints (95th percentile of the loss 0.288 ns); near-critical 82.7% of 75 (0.721 ns)

and ``make check-rc`` held every layer's R and C within 2.0% of a fresh fit.
The worst difference between the flow's final slack and sign-off's is on port
budgets, which the router's timer counts from the reference register's early
clock arrival and sign-off's from the late one (Team tools, section Layout).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Slew misses
     - Synthesis / placement / clock tree within margin
     - Utilisation
   * - R3
     - +0.352
     - +0.056
     - 0
     - not judged against sign-off
     - 47.96%
   * - R4a
     - +0.292
     - +0.146
     - 0
     - 94.0% / 99.7% / 100.0%
     - 48.05%
   * - R4b
     - +0.404
     - +0.132
     - 13
     - 97.7% / 97.9% / 99.0%
     - 48.10%
   * - R5
     - +0.180
     - +0.138
     - 0
     - 96.3% / 99.3% / 97.5%
     - 48.01%

Slack is sign-off's at every corner, and utilisation the routed cells, taps
and macros over the core. Global routing of R5 ended with no overflow (usage
12.4%, the tightest gcell at 97% near (1,822, 869) um), and detailed routing
with no violation. The ECO stage of R5 found 25 slew and capacitance misses on
the routed extraction and changed 10 cells and 20 nets. The near-critical
endpoints of R5 (75 within 1.25 ns at sign-off) hold their placement and clock
tree margins at 82.7%, which is reported but not judged (specification, Stage
margins).
