Flow library guide
==================

The layout flow takes ``dbf`` from RTL to a routed, extracted and merged GDS on
sky130hd, and most of it is written to carry the next sky130hd block as well.
A block brings its settings, floorplan, power grid, clock settings, ECO stage,
constraints and sign-off configuration. The library brings the technology
set-up, the stages, the extraction and the checks that hold the pre-route
estimates to the routed result. The tool behind each step is listed in Team
tools, section Steps, in the ``tools`` folder.

What a block provides
---------------------

The following files belong to ``dbf``. You write their counterparts for a new
block, starting from these.

==================================  ==========================================================
File                                Contents
==================================  ==========================================================
``flow/setup.tcl``                  Paths, corners, core outline, SRAM masters and instances, cell-list patterns, padded cells, layer RC files, stage margins, constraint files and test inputs
``flow/floorplan.tcl``              Die and core, the macro rows by instance name, channels, halos and taps. It sources the scan swap, the pins and the power grid.
``flow/pins.tcl``                   Port groups by name and edge
``flow/pdn.tcl``                    Rails and straps sized for the block's current, and the SRAM supply connections
``flow/scan_stitch.tcl``            Number of chains and the clock of each chain
``flow/cts.tcl``                    Clock-tree buffers, skew bound and the latency report by clock name
``flow/eco.tcl``                    Timing ECO of the routed layout
``constraints/dbf_common.sdc``      Derates, port drivers and loads, port budgets and exceptions common to both modes
``constraints/dbf_func.sdc``        Functional clocks, uncertainty, case analysis and scan port budgets
``constraints/dbf_shift.sdc``       Shift clocks, uncertainty, case analysis and scan port budgets
``signoff/dbf.toml``                Sign-off's design and files for release 1.0
``signoff/dbf.common.toml``         Sign-off's modes with their constraints, macro views, crossings and port settings, shared by every release
``signoff/dbf-1.1.toml``            Sign-off of release 1.1's functional ECO, with its ``[frozen]`` table and goals
``eco/1.1``                         Patches and register list of release 1.1
``flow/check_floorplan.tcl``        Macro rows, orientation and scan chains of the placed DEF
``flow/check_clocks.tcl``           Utilisation, skew and insertion delay limits by clock name
``flow/handoff_compare.tcl``        The block's interfaces, for the timing model comparison
==================================  ==========================================================

Every block that uses the library carries its own ECO stage. The ``dbf`` copy
names nothing of the block and makes a good starting point. Each mode file
sets its clocks and case analysis and then sources the common file from its
own folder. The library sets ``::clock_tree_built`` to 1 before it reads the
constraints over a built clock tree, and the common file then propagates all
clocks. Instance paths in the constraints take the divider from
``::hierarchy_divider``, because synthesis joins levels with a slash and the
layout with a dot.

The library files are these:

==============================================================  ==============================================
File                                                            Contents
==============================================================  ==============================================
``Makefile``, ``flow/layout.mk``, ``flow/handoff.mk``           Stages, content stamps, checks and hand-off
``flow/tech.tcl``                                               Technology set-up
``flow/scan_swap.tcl``                                          Swap of each flop for its scan twin
``flow/place.tcl``, ``route.tcl``, ``final.tcl``                Layout stages
``flow/extract.tcl``                                            Routed extraction at each corner
``flow/merge_gds.py``, ``flow/picture.tcl``                     GDS merge and layout pictures
``flow/fit_rc.tcl``, ``check_rc.tcl``, ``margins.tcl``          Layer RC fit and check, stage margin check
``flow/functional_eco.mk``, ``functional_eco_stages.mk``,       Functional ECO on a routed database, and the
``functional_eco.tcl``, ``timing_check.tcl``                    timing check that decides the timing ECO
``flow/handoff_views.tcl``, ``handoff_sdc.tcl``,                Hand-off views, constraints, models and
``handoff_model.tcl``, ``handoff_readback.tcl``                 read-back
``tools/``                                                      Tool make include and synthesis script
==============================================================  ==============================================

A few names of ``dbf`` remain in the library files, and you must change them
for a block with other clocks or test ports. ``DESIGN`` in the ``Makefile`` is
``dbf``. The timing summaries of ``place.tcl``, ``route.tcl`` and ``final.tcl``
loop over ``beam_clk`` and ``fabric_clk``. ``scan_swap.tcl`` and ``place.tcl``
expect the ports ``scan_en``, ``scan_mode`` and ``scan_in``. The hand-off files
are named ``dbf``, and their read-back expects the two clocks. The negative
cases ``check-clocks-bad`` and ``check-floorplan-bad`` edit ``beam_clk`` buffers
and the ``u_dst_ram`` macro. The synthesis script keeps the clock gates by
their instance name ``u_cell``.

Stages
------

Each stage reads ``flow/setup.tcl``, writes its log to ``$(BUILD)/logs`` and
its reports to ``$(BUILD)/reports``. ``make layout`` runs all stages through
``final``.

=====================  ================================  ==============================================================  ====================
Target                 Script                            Saves in ``$(BUILD)``                                           Run by
=====================  ================================  ==============================================================  ====================
``make tech``          ``flow/tech.tcl``                 ``tech/``: cell lists, layer RC, Liberty and SRAM copies        tclsh
``make synth``         ``tools/synth.tcl``               ``1_synth.v``                                                   synthesis
``make floorplan``     ``flow/floorplan.tcl``            ``2_floorplan.odb``, ``.def``                                   the layout tool
``make place``         ``flow/place.tcl``                ``3_gpl.odb``, ``.def`` after global placement and stitch,      the layout tool
                                                         then ``3_place.odb``, ``.def``, ``.v``
``make cts``           ``flow/cts.tcl``                  ``4_cts.odb``, ``.def``                                         the layout tool
``make route``         ``flow/route.tcl``                ``5_route.odb``, ``.def``                                       the layout tool
(before ``eco``)       ``flow/extract.tcl``              ``5_route_ss.spef``, ``_tt``, ``_ff``                           OpenROAD
``make eco``           ``flow/eco.tcl``                  ``5_eco.odb``, ``.def``                                         the layout tool
(before ``final``)     ``flow/extract.tcl``              ``5_eco_ss.spef``, ``_tt``, ``_ff``                             OpenROAD
``make final``         ``flow/final.tcl``                ``6_final.odb``, ``.def``, ``.v``, ``.gds``,                    the layout tool,
                                                         ``reports/6_final_timing.rpt``                                  KLayout for the GDS
``make picture``       ``flow/picture.tcl``              ``reports/3_place.png`` (``picture-final``: ``6_final.png``)    OpenROAD
=====================  ================================  ==============================================================  ====================

The extraction runs in the open tool that sign-off extracts with, from the
stage's DEF, and is built on the way to the ECO and final stages. The place
stage also writes ``reports/scan_chains.txt``, and ``make equivalence`` proves
``3_place.v`` against the RTL.

Rerunning a stage
-----------------

The inputs of each stage are stamped by content with the ``content_stamp``
macro of the ``Makefile``. A stamp in ``$(BUILD)/stamps`` holds the checksums
of the stage's inputs with the tool versions or kit path that the stage
depends on, and it is rewritten only when these change. A stage therefore reruns when the content of
its inputs changes, and a new file date alone does nothing. The layout stages
stamp the DEF of the stage before them, and a rerun that gives the same DEF
leaves the later stages alone.

``make STAGE`` brings that stage and all stages before it up to date. The
stages after it rerun when you next build them, if the stage's result has
changed. To force a stage, remove its stamp (for example
``$(BUILD)/stamps/route.md5``) and build it again.

``BUILD`` selects the build folder (default ``build/dbf``) and ``THREADS`` the
thread count (default 4). The thread count is in no stamp. Keep it at one
value for runs that must repeat exactly.

Cell lists
----------

``flow/tech.tcl`` writes two cell lists into ``$(BUILD)/tech`` at build time.
It reads the cell names from the installed kit's Liberty at the slow corner and
only removes names from that list. A list therefore holds no cell that the kit
lacks.

======================  =======================================================================
File                    Contents
======================  =======================================================================
``dont_use.txt``        Cells matching ``dont_use_patterns`` of ``flow/setup.tcl``: the probe cells (``probe_*``, ``probec_*``) and the low-power-flow cells (``lpflow_*``)
``clock_cells.txt``     Cells matching ``clock_cell_patterns`` (``clkbuf_*``, ``clkinv_*``) without the drive-1 cells, which keeps those off the clock nets
======================  =======================================================================

The Liberty copies in ``tech/lib`` mark the barred cells ``dont_use`` and lower
each transition limit above the block's ``max_transition`` to it. The SRAM
Liberty copies drop the pin transition limits (the pins are listed in
``macro_pins.txt``), and the SRAM LEF copies give each input an antenna gate
area so that antenna repair can see those nets.

Layer RC
--------

Before routing, the stages estimate wires with the per-layer resistance and
capacitance of ``$(BUILD)/tech/layer_rc.tcl``. The technology set-up copies
``flow/layer_rc_fitted.tcl`` there when it exists. Otherwise it uses
``layer_rc_kit.tcl``, which it derives from the slow corner's extraction rules
and the kit's technology LEF. The kit-derived values are always written,
because they are the starting point of the next fit.

``make fit-rc`` runs ``flow/fit_rc.tcl`` on the routed extraction at the slow
corner (``5_eco_ss.spef``) and the final database. It fits the capacitance per
micron of met1 to met4, and the resistance per micron of those layers together
with the resistance per cut of ``mcon`` to ``via3``, by least squares over the
routed nets. Met5 and ``via4`` keep the kit values, since no signal routes
there. The result is written to ``flow/layer_rc_fitted.tcl`` with a header
that names the run (``RC_RUN``, by default the commit). The values in use are:

.. include:: ../flow/layer_rc_fitted.tcl
   :literal:

``make check-rc`` fits the current routed run afresh and compares the values
in use with the fresh fit. Each layer's R and C must lie within 5% of the fit.
The vias are judged together, as their resistance summed over the run's cuts,
because an ``mcon`` and a ``via`` stand together at nearly every pin and their
separate values move in opposite directions from run to run.
``make check-rc-bad`` shows the check failing on a met2 capacitance 10% high.

To fit a new block, follow these steps:

1. Delete or move ``flow/layer_rc_fitted.tcl`` so that the flow starts from
   the kit values.
2. Run ``make layout`` once.
3. Run ``make fit-rc``.
4. Rebuild with ``make layout``. The new values change the technology stamp,
   and all stages rerun.
5. Run ``make check-rc``. If it fails, fit again on this run and rebuild.

Stage margins
-------------

Each stage's setup repair aims past the period by the margin that
``flow/setup.tcl`` sets for it.

=========================  =======================================================  ======================
Setting                    Used by                                                  Judged by ``margins``
=========================  =======================================================  ======================
``synth_setup_margin``     synthesis, as a path margin at registers and outputs     yes
``place_setup_margin``     placement                                                yes
``cts_setup_margin``       clock tree stage                                         yes
``route_setup_margin``     routing, on the global routes                            no
``eco_setup_margin``       ECO                                                      no
``hold_margin``            hold repair in the clock tree and routing stages         no
``eco_hold_margin``        hold repair in the ECO                                   no
=========================  =======================================================  ======================

``make margins`` runs ``flow/margins.tcl`` after sign-off's whole run
(``make signoff-full``), whose slacks it reads. It compares each stage's
endpoint slack with sign-off's at the slow corner in the ``func`` mode, over
every endpoint that both time. A stage passes when 95% of those endpoints lose
no more than its margin. Endpoints within a tenth of their period at sign-off
are reported apart for diagnosis and do not decide the result. The table is
written to ``reports/stage_margins.rpt``, and ``make margins-bad`` shows the
check failing on a clock tree stage 1 ns too hopeful.

To derive a new block's margins, run the flow and sign-off once, read
``reports/stage_margins.rpt``, set each margin at or above the 95th percentile
of its loss (``p95_ns``) and rerun. Note that a stage's loss can grow with the
margin of the stage before it. Read the report again after each change.
The figures reached by the released run are in the README's table.

ECO stage
---------

The ECO stage reads ``5_route.odb`` and the routed extraction at the slow and
fast corners, then the constraints, since the port budgets are measured from
the clock arrivals when the constraints are read. It repairs slew and
capacitance with the test inputs free of case analysis, then setup and hold
with the ECO margins, by sizing and buffering. Fill cells are removed first to
make room. During legalisation each cell whose master is unchanged is locked,
and only new and resized cells move.

The wires of each net whose pins changed, or whose cells are new, moved or
resized, are destroyed. Incremental global routing, antenna repair, detailed
routing and fill follow, and the result is saved as ``5_eco.odb`` and
``5_eco.def``. All other wires stay as routed.

Setup repair in the clock tree, routing and ECO stages skips sizing down and
buffer removal. Left free, a later stage gives back as area the slack that an
earlier one kept above its margin.

Functional ECO
--------------

A functional ECO changes a signed-off block's logic on its routed database,
without a rebuild. Use it for a late change to a few registers' next-state
logic. The frozen release's RTL, bench, constraints and layout scripts stay as
they are, so that ``make layout`` still rebuilds its database exactly, and the
change lives in ``eco/RELEASE``:

===========================  ================================================================
File                         Contents
===========================  ================================================================
``*.patch``                  Changes to the RTL, the reference model, the bench and
                             ``design.json``, for ``patch -p1`` against the frozen sources
``registers.txt``            The registers whose next state the patch changes, by RTL name
===========================  ================================================================

``flow/functional_eco.mk`` copies the sources and ``design.json`` to
``$(BUILD)-RELEASE/src``, applies the patches there and runs the layout's make
in that build folder with ``ECO_BASE`` naming the release's build. In that mode
the stages up to routing are replaced by ``flow/functional_eco_stages.mk``.

1. Synthesis runs on the patched copy with the release's script and settings.
2. ``flow/functional_eco.tcl`` reads the release's ``6_final.odb`` and the
   patched netlist. For each listed register it traces the next-state cone in
   the patched netlist back to registers, macros and input ports.
3. The cone's gates are copied into the database under numbered names
   (``eco_1_1_cell_N``), since gate and net names of two syntheses do not
   match. Registers are found by their RTL names, and an input port's cone
   joins after the port's input buffer. Each register's ``D`` pin moves to its
   new cone.
4. Gates left without loads are removed, together with antenna diodes on their
   nets, back to the next register, macro or port.
5. Fill cells are taken out and every other cell is locked while the new
   cells, which start at the mean place of the cells they join, are legalised
   into free sites.
6. The nets whose pins changed lose their wires. Incremental global routing,
   antenna repair, detailed routing, fill and supply connection follow. The
   script fails if any cell of the start has moved or changed size.
7. The result is saved as ``5_route.odb`` and extracted at every corner.
   ``flow/timing_check.tcl`` times it, and ``flow/eco.tcl``, the release's
   timing ECO, runs only where setup, hold, slew or capacitance misses.
   Otherwise the patched layout is copied to ``5_eco.odb``.
8. ``flow/final.tcl`` writes the ECO's database, DEF, netlist and GDS in its own
   build folder.

``reports/functional_eco.txt`` lists the registers, the cells added and
removed, the fill cells changed and the nets routed again. The router also
moves a few wires of neighbouring nets where the new wires crowd them, and
sign-off counts those with the rerouted nets.

The ECO has its own sign-off configuration, ``signoff/NAME-RELEASE.toml``. It
includes the same shared settings and locked limits, points ``design`` at the
patched ``design.json`` and ``files.synth`` at the patched netlist, so the
equivalence check proves the ECO netlist against the changed RTL. Its
``[frozen]`` table starts from the release's final DEF and keeps ports, pins,
pin order, outline, placement and clock tree. The removed gates are listed
under ``except``, and goals bound ``cells_moved``, ``cells_added`` and
``nets_rerouted``.

For a new block, or a new release of this one, you write the patches, the
register list and the sign-off configuration, and set ``ECO_RELEASE``. The
script needs no change as long as the patch changes existing registers only.
A patch that adds or removes registers, or changes a register's clock or
reset, is a new layout rather than a functional ECO. ``make eco-layout``
builds the ECO, ``make signoff-eco-full`` runs its sign-off, and ``make
eco-check-scan`` and the other ``eco-`` targets run the own checks in its
build.

Hand-off views
--------------

``make handoff`` (``flow/handoff.mk``) builds the views for the top level in
``$(BUILD)/handoff`` from the final database, the final GDS and the ECO
extraction. Its rules follow file dates rather than content stamps.

====================================  =================================================================
File                                  Contents
====================================  =================================================================
``dbf.gds``                           Final GDS with each pin shape also on the drawing datatype
``dbf.lef``                           Abstract with li1 to met4 obstructed over the block and the met5 straps as supply pins
``dbf.v``                             Logical netlist without taps, fill and decap cells
``dbf_physical.v``                    Netlist with all cells and the supply pins, for LVS
``dbf_top.v``, ``pins.txt``           A top holding the block alone, and the signal pins by layer and side
``dbf_ss.spef``, ``_tt``, ``_ff``     Copies of the ECO extraction
``dbf_func.sdc``, ``dbf_shift.sdc``   Each mode's constraints written over the built tree
``dbf_ss.lib``, ``_tt``, ``_ff``      Timing models, one session per corner, from the functional mode without port drivers
``compare_*.passed``                  Each model against the flat block, port slacks within 20 ps
``readback/sdc_*.passed``             Netlist, parasitics and each mode's constraints read by the timer, worst slacks within 50 ps of the layout tool's
====================================  =================================================================

``make handoff`` passes only when all views exist and none is empty.
``make handoff-bad`` shows the comparison failing on a model whose setup
checks are 50 ps short.
