H1: hand-off views of the routed block
======================================

``make handoff`` built the views of ``dbf`` for a top from the final database
of run R5 (commit c997729), whose layout the clean-checkout runs R6 and R7
reproduce DEF for DEF; ``make signoff`` builds them again in each such run.
The build ended::

    handoff: PASS ss model within 0.020 ns
    handoff: PASS tt model within 0.020 ns
    handoff: PASS ff model within 0.020 ns
    handoff: PASS func constraints and parasitics read back
    handoff: PASS shift constraints and parasitics read back
    handoff: PASS, views in build/dbf/handoff

Views
-----

Every view is written into ``handoff/`` of the build folder.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``dbf.gds``
     - The final GDS. All 379 pin shapes on datatype 16 were already on the
       drawing datatype 20, so none was copied.
   * - Abstract
     - ``dbf.lef``
     - 2,538.24 by 1,700.76 um. 317 signal pins: 116 on met2 on the south
       edge, 134 on met3 on the east edge and 67 on met3 on the west edge.
       VDD and VSS on the met5 straps. Obstructions over the whole block on
       li1 and met1 to met4; met5 carries only the supply pins, which the
       chip grid joins.
   * - Timing models
     - ``dbf_ss.lib``, ``dbf_tt.lib``, ``dbf_ff.lib``
     - The functional mode at each corner, each written in a session of its
       own from that corner's parasitics and from the constraints without
       their two ``set_driving_cell`` lines.
   * - Netlists
     - ``dbf.v``, ``dbf_physical.v``
     - Without taps, fill and decap cells, and with them and their supply
       pins (for LVS).
   * - Parasitics
     - ``dbf_ss.spef``, ``dbf_tt.spef``, ``dbf_ff.spef``
     - The flow's extraction of the final layout with the max, nom and min
       rules, in the extractor that sign-off runs.
   * - Constraints
     - ``dbf_func.sdc``, ``dbf_shift.sdc``
     - Each mode as read over the built clock tree, with the port budgets
       tied to the reference register that the flow chose.

Read-back
---------

.. list-table::
   :header-rows: 1

   * - Views
     - Read by
     - Result
   * - Abstract and each model
     - The layout tool, in a top that holds the block alone and is linked
       against the model
     - Read and linked at every corner. Every pin is on the layer of the
       layout and on an edge, both supplies are there, and met1 to met4 are
       obstructed.
   * - Netlist, the three parasitics files and each mode's constraints
     - The timer (OpenSTA's ``sta``), three corners in one session for each
       mode
     - 480 drivers have no parasitics. None of them drives a load (unused
       SRAM outputs, carry-outs, tie outputs and antenna diodes). The worst
       slacks match the layout tool's from the source constraints within
       3 ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Timer (ns)
     - Layout tool (ns)
   * - func, ss, setup
     - 0.2663
     - 0.2666
   * - func, ff, hold
     - 0.1287
     - 0.1286
   * - func, ff, setup
     - 1.4953
     - 1.4954
   * - shift, ss, setup
     - 4.6263
     - 4.6240

Models against the flat block
-----------------------------

Each model is compared port by port with the flat block at the same corner,
the routed database with that corner's parasitics and the constraints that
the model was written from. Both sides get the same clocks, a zero budget on
every port against its own clock, no uncertainty and 0.02 pF on every output,
so that a difference in slack is a difference in a setup or hold constraint
or in a clock-to-output delay. A difference may be at most 20 ps either way.
That is under a seventh of the flow's 0.15 ns hold margin, so a top that
closes on the model keeps most of that margin on the flat block.

The table gives the largest difference in ps (model minus flat, so a negative
value means the model is pessimistic) for each interface. The full lists are
in ``compare_ss.rpt``, ``compare_tt.rpt`` and ``compare_ff.rpt``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup and hold, ss / tt / ff
     - Clock-to-output, ss / tt / ff
   * - Beam input
     - 0.1 / -0.1 / 0.1
     - -1.2 / -1.1 / -1.4
   * - Corrected beams
     - 0.0 / 0.0 / 0.0
     - -2.4 / -1.6 / -1.4
   * - Detections
     - 0.0 / 0.0 / 0.0
     - -4.5 / -1.7 / -1.5
   * - AHB-Lite slave
     - -0.1 / -0.2 / 0.1
     - -3.9 / -1.3 / -0.7
   * - Beam scan chains
     - 0.0 / 0.0 / 0.0
     - +2.8 / -3.8 / -1.3
   * - Fabric scan chain
     - 0.0 / 0.0 / 0.0
     - -3.4 / -1.4 / -1.3

Note that the models' setup and hold constraints include the block's derates,
but their clock-to-output delays do not. A top must apply the same global
derates (0.95 early and 1.05 late on cell and net delays) to the ``dbf``
cell, as the comparison does. Without them the clock-to-output delays came
out up to 0.58 ns optimistic in a trial on the placed database.

The clocks, ``scan_mode`` and ``scan_en`` (held by case analysis) and
``beam_rst_n`` (bounded by ``set_max_delay`` only) are not compared. 24 ports
have no timed path on either side: the unread AHB-Lite inputs and the
constant ``ahb_hreadyout`` and ``ahb_hresp``.

Estimates
---------

No port's worst path passes an SRAM at any corner, so the port arcs of the
three models do not rest on the SRAMs' typical-only views. The minimum
periods that the models give for ``beam_clk`` and ``fabric_clk`` come from
internal paths, which include SRAM reads timed with the typical view under a
10% derate. They are estimates at every corner.

Failing case
------------

``make handoff-bad`` takes 50 ps off every setup constraint of the tt model
and compares it again. It failed as it must, on the setup checks alone::

    handoff: tt detections         setup      0.0500 det_ready
    handoff: FAIL, 115 port checks differ by more than 0.020 ns or on one side only
    check: the short setup checks were caught

A model cut short and an abstract cut short were also refused, with
``the model can't be read: STA-0164`` and ``the abstract can't be read:
ODB-0292``.

Not checked
-----------

- The models cover the functional mode only. A top's shift timing must use
  the flat netlist with ``dbf_shift.sdc``.
- The abstract's antenna values and the top's routing over it were not
  tried, and the GDS was not run through DRC or LVS on its own.
- The physical netlist was written but not read back.
- Port paths other than the worst for each port and check were not compared.
