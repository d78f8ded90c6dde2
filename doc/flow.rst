Flow library guide
==================

The layout flow takes a block from RTL to a routed, extracted and merged GDS
on sky130hd, with the hand-off views for the top level and the checks that
hold the pre-route estimates to the routed result. It serves two blocks,
``dbf`` and its 512-beam derivative ``dbf512``. The flow is split into three
kinds of file. The library files name no block and serve any block. The kit
file ``flow/kits/sky130hd.tcl`` holds all that the kit decides. The block's
files hold its make settings and its settings, its floorplan, pins and power
grid, the block-specific parts of its benches, its constraints and its
sign-off configuration, and its own clock tree and timing ECO where the
library's do not serve. The tool behind each step is listed in Team tools,
section Steps.

In this guide NAME stands for the block's design name, and ``blocks/NAME`` is
its folder, which make knows as ``BLOCK_DIR``. Make works on one block at a
time, which ``BLOCK`` names (section How make finds the block).

Library files
-------------

The library files are these:

======================================  ==================================================================
File                                    Contents
======================================  ==================================================================
``flow/blocks.mk``                      Choice of the block, and sign-off and continuous integration
                                        over every block
``flow/flow.mk``                        Top make include with settings, release order, content stamps,
                                        technology set-up, synthesis, equivalence, sign-off and
                                        continuous integration of one block
``flow/layout.mk``                      Layout stages, extraction, pictures, stage margins, layer RC fit
                                        and check, and the floorplan, clock and spare checks
``flow/checks.mk``                      Scan, four-state and pin checks
``flow/handoff.mk``                     Hand-off views
``flow/eco.mk``                         Releases built as ECOs on the release before, and the make of
                                        each such release, which continues the chain
``flow/eco_stages.mk``                  Stages that every ECO build shares, which copy the scan chains
                                        and run the timing check and the timing ECO
``flow/functional_eco_stages.mk``       Routed stage of a functional ECO
``flow/spare_eco_stages.mk``            Routed stage of a spare ECO
``flow/metal_eco_stages.mk``            Routed stage of a metal ECO
``flow/setup.tcl``                      Reads the block's settings and its kit, and derives the lists that
                                        the stages and make use
``flow/setting.tcl``                    Prints settings for make
``flow/tech.tcl``                       Technology set-up
``flow/floorplan.tcl``                  Floorplan stage
``flow/scan_swap.tcl``                  Swap of each flop for its scan twin
``flow/place.tcl``                      Placement stage, with the spare clusters where the block asks
                                        for them
``flow/scan_stitch.tcl``                Scan stitch, by the chains of the settings, with each chain's ends
                                        at its ports where the block asks for it
``flow/scan_order.tcl``                 Order of a slice's flops along a U, shared by the stitch and the
                                        scan check's negative case
``flow/check_scan_ends.tcl``            Distance of each chain end to its port beside the least that the
                                        chain's flops allow, for the scan check
``flow/cts.tcl``                        Clock tree stage of a block without its own
``flow/eco.tcl``                        Timing ECO stage of a block without its own, with the decap fill
                                        where the block asks for it
``flow/spares.tcl``                     Procedures of the spare clusters and the decap fill, shared by
                                        the placement stage, the timing ECO and the spare ECO
``flow/route.tcl``                      Routing stage
``flow/extract.tcl``                    Routed extraction at each corner
``flow/final.tcl``                      Final database, netlist, GDS and timing
``flow/merge_gds.py``                   GDS merge, with the kit's layer numbers
``flow/picture*.tcl``                   Layout pictures
``flow/fit_rc.tcl``                     Layer RC fit to the routed extraction
``flow/check_rc.tcl``                   Layer RC check against a fresh fit
``flow/margins.tcl``                    Stage margin check
``flow/check_floorplan.tcl``            Die, macros, supply pins, utilisation, scan chains and signal
                                        layers of the placed DEF, or of the final DEF in an ECO build
``flow/check_clocks.tcl``               Utilisation, skew and insertion delay of the routed layout
``flow/check_spares.tcl``               Count, contents, ties and distance bound of the spare clusters
``flow/functional_eco.tcl``             Functional ECO on a routed database
``flow/spare_eco.tcl``                  Spare cells and decap fill on a routed database
``flow/metal_eco.tcl``                  Changed cones mapped onto the spares of a routed database
``flow/metal_route.tcl``                Routing of a metal ECO's changed nets below the held layers
``flow/metal_finish.tcl``               Routed database of a metal ECO, with its cell, net and mask
                                        counts
``flow/netlist.tcl``                    Readers of the synthesized and the layout netlists
``flow/check_metal.tcl``                Timing through the spares that a metal ECO used
``flow/abstract_pins.tcl``              Table of an abstract's outline and pin shapes, and the comparison
                                        of an abstract with such a table, for the pin check
``flow/lef_pins_in_order.tcl``          Copy of an abstract with its PIN blocks in name order, for the
                                        abstract comparison
``flow/timing_check.tcl``               Timing check that decides the timing ECO of an ECO build
``flow/handoff_*.tcl``                  Hand-off views, constraints, models, read-back and model
                                        comparison
``tools/``                              Tool make include ``tools.mk``, synthesis script ``synth.tcl``,
                                        and the equivalence job's template and port script, described
                                        in Team tools
``tests/scan/scan_tb.sv``               Scan shift testbench, which drives the block through its harness
``tests/scan/cut_link.tcl``             Netlist edit that cuts one chain link, for the scan check's
                                        negative case
``tests/scan/outside_chains.tcl``       List of the flip-flops outside the scan chains, for the scan
                                        check
``tests/cases/*.awk``                   Edits that make the other negative cases, given the block's
                                        objects with ``-v``
``tests/cases/move_pin.tcl``            Abstract edit that moves one pin, for the pin check's negative
                                        case
``tests/cases/spare_shortage.patch``    RTL change of ``dbf`` whose cone needs more XOR spares than the
                                        design holds, for the metal ECO's negative case
======================================  ==================================================================

The kit file
------------

``flow/kits/sky130hd.tcl`` sets the values that follow from the kit and from
the installed flow's sky130hd platform. It names nothing of a block, so a
second sky130hd block sets ``kit`` to ``sky130hd`` and reads the file
unchanged. The kit is read after the block's settings, and a block must not
set a kit variable, because the kit file would overwrite it. Cell names below
drop the prefix ``sky130_fd_sc_hd__``.

=====================  ================================  ==================================================
Group                  Variables                         sky130hd
=====================  ================================  ==================================================
Paths                  ``pdk_root``, ``kit_dir``,        ``PDK_ROOT`` (default ``/opt/pdk``), and the
                       ``macro_kit_dir``, ``rules_dir``  ``sky130A`` folders of the cells, the SRAMs and the
                                                         extraction rules
Corners                ``corners``, ``corner_kit``,      ``ss`` (``ss_100C_1v60``) for setup, ``tt``
                       ``slow_corner``,                  (``tt_025C_1v80``), ``ff`` (``ff_n40C_1v95``) for
                       ``typical_corner``,               hold, each with its Liberty file
                       ``fast_corner``,
                       ``cell_liberty_name``
RC rules               ``corner_rc``,                    The ``max``, ``nom`` and ``min`` extraction rules
                       ``extraction_rules``              for ss, tt and ff
Cell views             ``tech_lef``, ``cell_lefs``,      Technology and merged cell LEF of the platform
                       ``kit_tech_lef``, ``cell_gds``,   (``$FLOW_HOME/platforms/sky130hd/lef``), the kit's
                       ``cell_verilog``                  ``nom`` technology LEF for pitches, widths and cut
                                                         resistances, the kit's GDS and Verilog models
SRAM views             ``macro_view``,                   Liberty, LEF, GDS and Verilog of a master from the
                       ``macro_liberty_suffix``,         SRAM folder, the typical view ``_TT_1p8V_25C``,
                       ``macro_supplies``,               supplies ``vccd1`` and ``vssd1``, 0.06 um2 of
                       ``macro_antenna_gate_area``,      gate area for each input of the LEF copies, and
                       ``macro_clock_pins``              the clock pins ``clk0`` and ``clk1``
Cell lists             ``dont_use_patterns``,            The patterns of section Cell lists, and
                       ``clock_cell_patterns``,          ``buf_*``, ``fill_*`` and ``decap_*``
                       ``buffer_pattern``,
                       ``fill_pattern``,
                       ``decap_pattern``
Masters                ``site``, ``tap_cell``,           ``unithd``, ``tapvpwrvgnd_1``, ``conb_1``,
                       ``tie_cell``, ``fill_cells``,     ``fill_8`` to ``fill_1``, ``diode_2``
                       ``diode_cell``
Buffers                ``port_buffer``,                  ``buf_4`` on the test and scan inputs, ``buf_2`` on
                       ``scan_out_buffer``               the scan outputs
Clock buffers          ``strong_clock_buffers``,         ``clkbuf_16`` and ``clkbuf_8``, which the clock
                       ``weak_clock_buffer``             check's negative case replaces with ``clkbuf_1``
Scan twins             ``scan_twin``, ``scan_pins``      The twin of the same drive with an ``s`` before the
                                                         flop's kind (``dfrtp_1`` to ``sdfrtp_1``), with
                                                         scan data on ``SCD`` and enable on ``SCE``
Padded cells           ``padded_cells``                  ``conb_1`` and ``and2_0``, kept one site from their
                                                         neighbours because they break ``npc.2`` beside
                                                         some of them
Flip-flops             ``flop_pattern``                  ``*df*``, by which the scan and spare checks find
                                                         the flip-flops
Decaps                 ``decap_cells``                   ``decap_12``, ``decap_8``, ``decap_6``,
                                                         ``decap_4`` and ``decap_3``, widest first, for the
                                                         decap fill
Spares                 ``spare_masters``,                ``nand2_2``, ``nor2_2``, ``inv_2``, ``a21oi_2``,
                       ``tie_low_pin``,                  ``o21ai_2``, ``xor2_2``, ``mux2_2``, ``buf_8`` and
                       ``tie_high_pin``                  ``dfrtp_1``, one for each spare kind of section
                                                         Spare ECO, and ``LO`` and ``HI``, the tie cell's
                                                         low and high outputs
Layers                 ``routing_layers``,               ``li1`` to ``met5``, ``mcon`` to ``via4``, and
                       ``cut_layers``,                   wires estimated on ``met2`` for signals and
                       ``estimate_signal_layer``,        ``met3`` for clocks
                       ``estimate_clock_layer``
Routing adjustments    ``routing_layer_adjustments``     Global routing capacity reserved on ``met1``
                                                         (0.45), ``met2`` (0.35), ``met3`` and ``met4``
                                                         (0.1)
GDS layers             ``gds_metals``, ``gds_cuts``,     Layer and fill layer of each metal (``met1`` is 68
                       ``gds_datatypes``,                and its fill 36), layer of each cut, datatypes
                       ``gds_die_area``                  drawing 20, pin 16, label 5, cut 44 and fill 28,
                                                         and the die area on 235/4
=====================  ================================  ==================================================

Only a typical Liberty view of each SRAM exists, and every corner reads it
under the block's derate. The technology set-up writes run-time copies of the
SRAM views into ``$(BUILD)/tech``, and the stages read the copies. The
Liberty copies in ``tech/lib`` drop the pin transition limits of 0.04 ns, which
no cell meets, and the LEF copies in ``tech/lef`` give each input the gate area
above, because the kit's abstracts carry no antenna data. The GDS and the
Verilog models are read from the kit.

A new kit is a new file ``flow/kits/KIT.tcl`` that sets the same variables.

What a block provides
---------------------

A block's files are its folder ``blocks/NAME``, its design file, its
constraints, its sign-off configuration and its ECO releases in
``eco/NAME`` (``eco`` itself for ``dbf``), which make knows as ``ECO_DIR``. The
folder holds the make settings ``block.mk``, the settings ``settings.tcl``
and the block's scripts and benches. The design file names the top, the RTL
files, the clocks and resets and the bench. It is ``blocks/NAME/design.json``,
except for ``dbf``, whose design file stays at the root as ``design.json``.
Its paths count from the repository's root, so that blocks can share RTL
files. Make reads the RTL files from the design file, an ECO release reads
its bench, and the sign-off configuration points ``design`` at it.

A block's constraint files are those of its setting ``sdc_files`` (section
Constraints), so the files of one block never enter the stamps of another. A
release built as an ECO copies the design file and the folders that hold its
RTL and bench files whole from the build that it starts from (``rtl`` and
``tb`` for ``dbf``, ``rtl``, ``units`` and ``tb`` for ``dbf512``).

The two blocks share their RTL units. A unit that differs between them only
in its widths or banking is parameterized in ``rtl``, with defaults that give
``dbf`` exactly, and the top ``rtl/dbf512.sv`` sets the parameters. The units
that the releases of ``dbf`` change by patch, ``dbf_regs`` and ``dbf_cdc``,
stay in ``rtl`` as release 1.0 has them, since the patches in ``eco`` apply
to them there. Their shared forms carry release 1.4's function with
parameters and stand in ``units``, and the design file of ``dbf512`` names
them in place of the files in ``rtl``.

Shared RTL
~~~~~~~~~~

Both blocks are built from one set of RTL units, shared by parameters rather
than by copies, because one source per unit keeps a fix to a shared unit from
reaching only one block. A parameter's default gives ``dbf`` as released, so
that ``rtl/dbf.sv`` instantiates the units unchanged. Before the shared form
was taken for release 1.0, ``dbf``'s synthesized netlists of releases 1.0 and
1.1 were rebuilt from it and compared: both were byte-identical to those of
the released builds, so the shared units in ``rtl`` serve release 1.0 too, and
its layout is unchanged.

``dbf_regs`` and ``dbf_cdc`` cannot be shared in that way. Release 1.0's text
of them must stay, because the patches of releases 1.1 and 1.4 apply to it,
and a shared form that also carries those releases' function would change
1.0's netlist. Their shared forms in ``units`` therefore exist beside 1.0's,
and ``make in-step`` keeps the two in step. It rebuilds the last release of
``dbf`` with the shared forms at their defaults in place of the release's
copies and proves the result equal to that release's RTL with the
equivalence checker. ``make in-step-bad`` shows that the same proof finds the
difference against release 1.0's RTL. A block names such units in
``SHARED_UNITS`` of its ``block.mk``, and both targets run in continuous
integration and in ``make signoff``. A change to a shared unit that should
reach a released block goes into ``units`` and into a patch of that block's
next release, and the proof then holds against the new release.

Settings
~~~~~~~~

``blocks/NAME/settings.tcl`` is plain Tcl, which ``flow/setup.tcl`` sources
for each script. Paths in the block folder are written with ``$block_dir``,
which is set before the file is read. The settings of both blocks, by group:

================================  ==============================================  ==============================  ==============================
Setting                           Meaning                                         ``dbf``                         ``dbf512``
================================  ==============================================  ==============================  ==============================
Block
------------------------------------------------------------------------------------------------------------------------------------------------
``design``                        Top module, and the stem of the sign-off and    ``dbf``                         ``dbf512``
                                  hand-off file names
``kit``                           Kit file in ``flow/kits``                       ``sky130hd``                    ``sky130hd``
Outline
------------------------------------------------------------------------------------------------------------------------------------------------
``core_width``, ``core_height``   Core size in um. The die adds a pin margin of   2518.0 by 1679.0                3012.0 by 2008.0, until the
                                  about 10 um on each side.                                                       outline is fixed
Macros
------------------------------------------------------------------------------------------------------------------------------------------------
``sram_masters``                  SRAM masters, whose views the kit's             The 1 kbyte and 2 kbyte SRAMs   As ``dbf``
                                  ``macro_view`` finds
``sram_instances``                Array of each SRAM instance and its master,     Seven instances                 Ten instances
                                  for the SRAM pin list, the macro count of the
                                  floorplan check and the model comparison
Clocks
------------------------------------------------------------------------------------------------------------------------------------------------
``clocks``                        Clock names, the same for the port and the      ``beam_clk``, ``fabric_clk``    As ``dbf``
                                  constraints
Synthesis
------------------------------------------------------------------------------------------------------------------------------------------------
``clock_gate_instance``           Instance name of the instantiated clock gates,  ``u_cell``                      As ``dbf``
                                  which synthesis keeps
``unit_pattern``                  Top-level instances that synthesis reports as   ``u_*``                         As ``dbf``
                                  units
Electrical limits
------------------------------------------------------------------------------------------------------------------------------------------------
``max_transition``                Transition limit in ns. The Liberty copies      1.2                             1.2
                                  lower every higher limit to it.
Routing
------------------------------------------------------------------------------------------------------------------------------------------------
``signal_layers``                 Lowest and highest signal layer                 ``met1``, ``met4``              As ``dbf``
``supply_layers``                 Layers of the grid straps. The highest holds    ``met4``, ``met5``              As ``dbf``
                                  the block's supply pins, and signals must stay
                                  below it.
Setup margins by stage
------------------------------------------------------------------------------------------------------------------------------------------------
The seven ``*_margin``            Setup and hold margins of the stages in ns      Section Stage margins           ``dbf``'s, until derived
Constraints
------------------------------------------------------------------------------------------------------------------------------------------------
``sdc_func``, ``sdc_shift``       Mode files of the functional and shift modes    ``constraints/dbf_func.sdc``,   As ``dbf``
                                                                                  ``constraints/dbf_shift.sdc``
``sdc_files``                     Every constraint file of the block, for the     Default: ``dbf_common.sdc``,    Default, as ``dbf``
                                  stamps and the hand-off. Optional, by default   ``dbf_func.sdc``,
                                  the mode files and the files that they source   ``dbf_shift.sdc``
                                  from their own folder, in name order.
``modes``                         Modes of the hand-off constraints               ``func``, ``shift``             As ``dbf``
Scan
------------------------------------------------------------------------------------------------------------------------------------------------
``scan_enable``                   Scan enable port, joined to the enable of       ``scan_en``                     As ``dbf``
                                  every scan flop
``test_inputs``                   Ports that the functional mode holds by case    ``scan_en``, ``scan_mode``      As ``dbf``
                                  analysis. Design repair frees them, and
                                  placement buffers them.
``scan_chains``                   One entry a chain, with its input port, output  Eight chains, seven of          As ``dbf``
                                  port and clock. The flops of a clock are        ``beam_clk`` and one of
                                  divided among its chains in the listed order.   ``fabric_clk``
``scan_harness``                  The block's harness for the scan testbench      ``scan_harness.sv`` of the      ``scan_harness.sv`` of the
                                                                                  block folder                    block folder
``scan_ends_at_ports``            Optional. 1 to begin each chain at the flop of  0 (default)                     0 (default)
                                  its slice nearest its scan input and end it at
                                  the one nearest its scan output. Default 0,
                                  the order along a U.
``scan_end_bound``                Optional. Bound in um on how far a chain end    None (default)                  None (default)
                                  may lie beyond the least distance to its port
                                  that its slice allows. Default none: the scan
                                  check reports the distances and bounds none.
Pins of another block
------------------------------------------------------------------------------------------------------------------------------------------------
``pin_reference``                 Optional. Table of another block's pins, which  None (default)                  None (default)
                                  the block's pins take and its abstract is
                                  compared with (section Pins of another block).
                                  Default none.
``pin_reference_abstract``        Optional. That block's abstract, from which     None (default)                  None (default)
                                  ``make pin-reference`` writes the table
Floorplan check
------------------------------------------------------------------------------------------------------------------------------------------------
``utilisation_target``            Utilisation in percent that the placed layout   48.0                            48.0
                                  must stay under
``utilisation_window``            Utilisation in percent that the routed layout   47.9 to 48.7                    47.9 to 48.7
                                  must lie within
``floorplan_check``               The block's floorplan rules, sourced by the     ``check_floorplan.tcl`` of the  ``check_floorplan.tcl`` of the
                                  floorplan check                                 block folder                    block folder
Clock tree limits
------------------------------------------------------------------------------------------------------------------------------------------------
``skew_share``                    Skew limit of each clock, as a share of its     0.03                            0.03
                                  period
``insertion_share``               Insertion delay limit, as a share of the        0.30                            0.30
                                  period
``cts_max_skew``                  Optional. Skew bound of the library's clock     Not used (own stage)            0.375
                                  tree stage in ns. Default 0.15.
Spare cells and decaps
------------------------------------------------------------------------------------------------------------------------------------------------
``spare_cluster``                 Kinds and counts of the spares in one cluster,  Section Spare ECO               As ``dbf``, until derived
                                  by the kinds of the kit's ``spare_masters``
``spare_pitch``                   Side of the square grid tiles in um             320.0                           320.0
``spare_min_cells``               Logic cells that a tile must hold to get a      100                             100
                                  cluster
``spare_clusters``                Optional. Number of grid clusters, which the    22                              Not set (derived by the stage)
                                  grid must give. Without it the placement
                                  stage derives the count.
``spare_focus``                   Optional. Extra clusters near given logic, as   None                            ``u_ahb.*`` 2, ``u_regs.*`` 1,
                                  pairs of a pattern of the layout's cell names                                   ``u_cdc.*`` 1
                                  and a count of clusters. Default none.
``spare_distance``                Bound in um on the Manhattan distance from any  400.0                           400.0
                                  flip-flop to the nearest spare of each kind
``place_spares``                  Optional. 1 to create the spare clusters in     0 (default)                     1
                                  the placement stage, 0 (default) to leave them
                                  to a spare ECO
``decap_fill``                    Optional. 1 to fill the free sites with decaps  0 (default)                     1
                                  in the first layout, 0 (default) to leave them
                                  to a spare ECO
``metal_route_layers``            Lowest and highest layer of a metal ECO's new   ``met1 met3``                   As ``dbf``
                                  wires
``metal_slew_factor``             Slew estimate in ns per kOhm of drive and um    2.5e-4                          As ``dbf``
                                  of the half perimeter of a net's pins, at the
                                  slow corner
``metal_slew_margin``             Share of the transition limit kept free by the  0.1                             0.1
                                  binding's slew estimate
Hand-off interfaces
------------------------------------------------------------------------------------------------------------------------------------------------
``handoff_interfaces``            Name, clock, inputs and outputs of each         Six interfaces                  As ``dbf``
                                  interface that the model comparison times
``handoff_skipped``               Ports left out of the comparison, each with     Clocks, test inputs and         As ``dbf``
                                  its reason                                      ``beam_rst_n``
Four-state run
------------------------------------------------------------------------------------------------------------------------------------------------
``xprop_bench``                   The block's four-state bench                    ``xprop_tb.sv`` of the block    ``xprop_tb.sv`` of the block
                                                                                  folder                          folder
``xprop_top``                     Its top module                                  ``xprop_tb``                    ``xprop_tb``
Objects of the negative cases
------------------------------------------------------------------------------------------------------------------------------------------------
``bad_macro``                     Macro that ``check-floorplan-bad`` flips        ``u_dst_ram.u_macro``           ``u_dst_ram0.u_macro``
``bad_clock``                     Clock whose large buffers ``check-clocks-bad``  ``beam_clk``                    ``beam_clk``
                                  weakens
``bad_chain``                     Chain that ``check-scan-bad`` cuts, and whose   3                               3
                                  first flip-flop it drops from the chain list
``bad_reset_register``            Register whose reset ``check-xprop-bad``        ``cb_valid``                    ``cb_valid``
                                  removes
``bad_reset_file``                RTL file that holds that register               ``dbf_output.sv``               ``dbf_output.sv``
``bad_rc_layer``                  Layer whose capacitance ``check-rc-bad``        ``met2``                        ``met2``
                                  raises by 10%
``bad_spare_region``              Region whose spares ``check-spares-bad``        ``{0 0 900 1679}``              ``{0 0 1080 2010}``
                                  removes, given as lower-left and upper-right
                                  corner in um from the core's lower-left corner
``bad_pin``                       Optional. Pin that ``check-pins-bad`` moves,    None (default)                  None (default)
                                  with the move in um along x and y
================================  ==============================================  ==============================  ==============================

A block may leave out a setting marked optional, and ``flow/setup.tcl`` then
sets the default, which keeps the behaviour that ``dbf`` was built with.

The edit of ``check-xprop-bad`` removes the register's assignment of zero in
a reset branch written as ``if (!RESET) begin``, where the reset's name
contains ``rst``. The check then expects the bench to report an unknown output
of the register's name, so choose a register that drives a control output of
the same name.

Block scripts and benches
~~~~~~~~~~~~~~~~~~~~~~~~~

The scripts in the block folder are whole stages or parts of library stages.
The clock tree and timing ECO stages are optional, since the library has
stages of its own (``flow/cts.tcl`` and ``flow/eco.tcl``) that make runs for
a block whose folder lacks them. ``dbf`` keeps its own, with which its
releases were built, and ``dbf512`` uses the library's. Each script must do
the following:

=========================  =====================================================================
File                       What it must do
=========================  =====================================================================
``floorplan.tcl``          Sourced by ``flow/floorplan.tcl`` once the core rows and tracks
                           exist, before the taps. It places the macros, fixes them and gives
                           them their halos and placement blockages. It can use ``block``,
                           ``dbu``, ``site_width``, ``row_height``, ``core_llx``,
                           ``core_lly``, ``core_urx``, ``core_ury``, ``core_width``,
                           ``core_height``, ``die_width`` and ``die_height``, and the
                           procedures ``snap_up``, ``snap_down`` and ``dbu``. The variables
                           that it sets are seen by ``pins.tcl`` and ``pdn.tcl`` (``dbf`` sets
                           ``north_row``, ``south_row``, ``small_sram`` and ``large_sram``).
``pins.tcl``               Sourced by the floorplan stage after the scan swap and the
                           functional constraints. It places the signal pins.
``pdn.tcl``                Sourced last by the floorplan stage. It connects the supply pins,
                           those of the SRAMs (``macro_supplies``) included, and builds the
                           power grid with the supply pins on the highest of
                           ``supply_layers``. The strap pitch follows the block's current,
                           and the SRAM grid of ``dbf`` takes the masters ``small_sram`` and
                           ``large_sram`` from its ``floorplan.tcl``.
``cts.tcl``                Optional. The whole clock tree stage. It reads ``3_place.odb`` and
                           must write ``4_cts.odb``, ``4_cts.def`` and
                           ``reports/4_cts_endpoints.txt``, which ``make margins`` reads. The
                           library's stage builds the trees from the cells of
                           ``clock_cells.txt`` with a skew bound of ``cts_max_skew``
                           (0.15 ns if unset), sets
                           ``::clock_tree_built`` and reads the constraints again, repairs
                           setup by ``cts_setup_margin`` and hold by ``hold_margin``, and
                           reports the latency of every clock of ``clocks`` and of each SRAM
                           clock pin (the kit's ``macro_clock_pins``) under the clock that
                           reaches it. The script of ``dbf`` does the same with its two
                           clocks and ``clk0`` of every SRAM on ``beam_clk`` written out.
``eco.tcl``                Optional. The whole timing ECO stage (section ECO stage). It reads
                           ``5_route.odb`` and the routed extraction at the slow and fast
                           corners, and must write ``5_eco.odb`` and ``5_eco.def``. A
                           release built as an ECO runs it where its changed layout
                           misses. With ``decap_fill`` set, it must take the decaps out
                           with the fill (``remove_decaps``) and fill the free sites again
                           (``insert_decaps``) after its last legalisation and before
                           detailed routing, as the library's stage does (section Spares
                           and decaps in the first layout).
``check_floorplan.tcl``    Sourced by ``flow/check_floorplan.tcl`` after the die and the
                           macro count are checked. It holds the placed DEF to the block's
                           floorplan rules and reports through the procedures ``fail``
                           and ``pass``. It can use ``block``, ``die``, ``core_llx`` to
                           ``core_ury`` and the procedures ``um`` and ``dbu``. The ``dbf``
                           script checks the macro rows and orientations, the keep-outs and
                           the edge and layer of each pin.
``layer_rc_fitted.tcl``    Written by ``make fit-rc`` (section Layer RC). A new block starts
                           without it.
``scan_harness.sv``        Module ``scan_harness`` with parameter ``CHAINS`` and the ports
                           ``clock``, ``chain_in`` and ``chain_out``, which the generic bench
                           ``tests/scan/scan_tb.sv`` drives. It holds the block in shift with
                           every clock driven from ``clock`` and the resets inactive, and it
                           joins bit i of ``chain_in`` and ``chain_out`` to the scan ports of
                           chain i in the order of ``scan_chains``.
``xprop_tb.sv``            The block's four-state bench, which ``make check-xprop`` runs
                           on the RTL and on ``1_synth.v`` with ``NETLIST`` defined. The
                           ``dbf`` bench drives all inputs from time 0 and samples the control
                           outputs after reset. It must print a line beginning
                           ``xprop: PASS`` when none of them is unknown.
=========================  =====================================================================

Constraints
~~~~~~~~~~~

A block has two mode files, named by ``sdc_func`` and ``sdc_shift``, and a
common file (``constraints/dbf_func.sdc``, ``dbf_shift.sdc`` and
``dbf_common.sdc``). Make stamps the files of ``sdc_files``, which by default
are the two mode files and the files that they source from their own folder.
Blocks whose ports, clocks and instance paths are the same can share their
constraint files, and ``dbf512`` reads those of ``dbf``. Then name the shared
functional file also under ``flow``, ``sdc`` of the design file, where
sign-off looks for it. The library knows only the modes ``func`` and
``shift``. The stages read the functional mode, and the hand-off writes
both. Each mode file creates the clocks, sets their uncertainty and the case
analysis of the test inputs, and then sources the common file from its own
folder, because the hand-off reads copies of the constraints from another
folder. Write each ``create_clock -name CLOCK -period PERIOD`` on one line,
since ``flow/margins.tcl`` reads the functional periods from the file.

The library sets ``::clock_tree_built`` to 1 before it reads the constraints
over a built clock tree, and the common file then propagates all clocks.
Instance paths in the constraints take the divider from
``::hierarchy_divider``, because synthesis joins levels with a slash and the
layout with a dot. Port budgets count from the mean clock arrival at the
registers, which ``at_mean_arrival`` of sign-off's ``/opt/signoff/sdc.tcl``
measures when the constraints are read. Keep each ``set_driving_cell`` on a
line of its own, since the timing models are written from copies without those
lines, and keep the global derates as ``set_timing_derate`` lines without an
object, which the model comparison applies to its top.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

=================================  ==============================================================
File                               Contents
=================================  ==============================================================
``signoff/NAME.toml``              Sign-off of the release. It includes ``NAME.common.toml``,
                                   points ``design`` at the block's design file and ``files`` at
                                   the build's ``1_synth.v``, ``6_final.def`` and ``6_final.gds``.
``signoff/NAME.common.toml``       Settings that every release shares, with the modes and their
                                   constraint files, the SRAM LEF copies, the SRAM pin and port
                                   settings, the allowed constant outputs and unread inputs, the
                                   crossings and the scan ports inserted by the layout. It
                                   includes the locked limits.
``signoff/NAME.limits.toml``       The specification's limits, which come locked with the
                                   specification and which the project does not edit
``signoff/NAME-RELEASE.toml``      Sign-off of a release built as an ECO (sections Functional ECO
                                   and Spare ECO)
=================================  ==============================================================

A block with a single release can keep all settings in ``NAME.toml`` and
include the limits there, as ``dbf512`` does. The common file is split off
when the first release built as an ECO needs the same settings.

Make passes the build folder as ``-D build=$(BUILD)``. ``make
signoff-function`` runs the groups that need only the sources, ``make
signoff-early`` the early run on ``3_place.def``, and ``make signoff-full``
the whole run. ``make signoff`` builds the layout of every release and then
runs the whole run and the own checks of each, every check with its negative
case.

How make finds the block
------------------------

The root ``Makefile`` lists the blocks and includes the library:

::

    # Hooghly-DBF build

    # Blocks
    # Make works on the first block unless BLOCK names another, and make signoff
    # and make ci without BLOCK cover them all.
    BLOCKS := dbf dbf512 dbf512-90

    include flow/blocks.mk
    include flow/flow.mk

``flow/blocks.mk`` sets ``BLOCK_DIR`` to ``blocks/$(BLOCK)`` and includes the
block's make settings, ``blocks/NAME/block.mk``. ``make TARGET`` works on
``dbf``, and ``make BLOCK=dbf512 TARGET`` works on ``dbf512``, for every
target of this guide. The commands of this guide work on the block that
``BLOCK`` names. The make settings are these:

==========================  ===========================================  ==============================  ==============================
Variable                    Meaning                                      ``dbf``                         ``dbf512``
==========================  ===========================================  ==============================  ==============================
``BUILD``                   Build folder of the first release, by        ``build/dbf``                   ``build/dbf512``
                            default ``build/NAME``
``DESIGN_JSON``             Design file, by default                      ``design.json``                 ``blocks/dbf512/design.json``
                            ``blocks/NAME/design.json``
``RELEASES``                Releases in order                            1.0, 1.1, 1.3, 1.4              1.0
``ECO_KIND_R``              Kind of the later release R                  ``functional``, ``spare`` and
                                                                         ``metal`` for 1.1, 1.3 and 1.4
``FUNCTION_GROUPS``         Sign-off groups of ``make                    The default                     The default since the RTL
                            signoff-function``, by default                                               freeze, ``lock,design,bench,``
                            ``lock,design,bench,coverage,mutants``                                       ``mutants`` before it
``SIGNOFF_THREADS``         Thread count of the layouts in ``make        8                               8
                            signoff`` over every block, by default
                            ``THREADS``
``ECO_DIR``                 Folder of the releases' patches and tests,   ``eco``                         ``eco/dbf512``
                            by default ``eco/NAME``
``METAL_SHORTAGE_PATCH``,   RTL change and spare kind of the metal       ``tests/cases/``
``METAL_SHORTAGE_KIND``     ECO's negative case                          ``spare_shortage.patch``,
                                                                         ``xor2``
``SIGNOFF_CONFIG``          Sign-off configuration, by default           the default                     the default
                            ``signoff/DESIGN.toml``
``BLOCK_SOURCES``           Files of another block that this block's     none                            none
                            settings and scripts source
==========================  ===========================================  ==============================  ==============================

``flow/flow.mk`` exports ``BLOCK_DIR``, ``BUILD`` and ``THREADS`` to the
commands it runs, reads the RTL files from the design file and includes
``tools/tools.mk``, ``flow/layout.mk``, ``flow/handoff.mk`` and
``flow/checks.mk``.

``RELEASES`` lists the block's releases in order. The first is built from the
sources in ``BUILD``, and each later release is built as an ECO on the final
database of the release before it. ``ECO_KIND_R`` gives the kind of release
R, ``functional`` (section Functional ECO), ``spare`` (section Spare ECO) or
``metal`` (section Metal ECO). Make stops on a later release that has no
kind.

``RELEASE`` names the release of the build that make works on, and it
defaults to the first of ``RELEASES``. When a release follows it,
``flow/flow.mk`` also includes ``flow/eco.mk``, which builds that next release
R in ``$(RELEASE_BUILD)-R``. ``RELEASE_BUILD`` is the first release's build
folder, so the releases of ``dbf`` are built in ``build/dbf``,
``build/dbf-1.1``, ``build/dbf-1.3`` and ``build/dbf-1.4``. The next release's
make is run with ``BUILD=$(RELEASE_BUILD)-R``, ``RELEASE=R`` and ``ECO_BASE``
set to this build. In that make the ECO's stages take the place of the layout
stages up to routing, and the release after R is found in the same way, so the
chain continues to the last release. While ``RELEASES`` holds a single
release, as for ``dbf512``, no ECO target exists.

The next release's targets carry the prefix ``eco-`` (section Functional ECO),
and ``make next-TARGET`` runs TARGET in the next release's make. From the root,
``make eco-check-clocks`` therefore checks release 1.1, and ``make
next-eco-check-spares`` checks the spares of release 1.3. ``make layout``
builds every release in order. ``make BLOCK=NAME signoff`` builds the layouts
first and then lists its steps in a make of its own, because each next
release's make names the steps of the releases after it (``make
release-signoff-steps``) only once its sources exist. Those steps run with the
prefix ``next-``. Continuous integration collects its steps in the same way,
with ``make release-ci-steps``.

Both blocks run the same steps in continuous integration: sign-off's
``FUNCTION_GROUPS`` (``make signoff-function``), the flow through placement,
the equivalence proof of ``3_place.v``, sign-off's early run on the placed
DEF, and the floorplan check with its negative case. ``dbf`` adds the steps
of its later releases. ``make signoff`` adds the spare check and its negative
case for a block whose placement adds the spares.

Without ``BLOCK``, ``make signoff`` and ``make ci`` cover every block of
``BLOCKS``. ``make signoff`` builds the layouts of all blocks side by side,
each on its block's ``SIGNOFF_THREADS``. ``dbf`` keeps 8, the count that its
releases were built with, since another count gives another layout. It then
runs the steps of every block one at a time, block after block, so that no two
sign-off runs overlap, and closes with one count. A block whose layout fails
counts one failure and runs no step. ``make ci`` runs the blocks' steps side by
side, each block's in its own order, and closes with each block's count and
the sum. In both, every line of a block's output is marked with the block's
name in brackets and kept in ``build/logs/signoff_NAME.log`` or
``build/logs/ci_NAME.log``. Give ``BLOCK`` to sign off one block or to run its
integration alone. ``BUILD`` without ``BLOCK`` stops these two targets, since
it would put every block into one folder.

Every Tcl script of the flow, the block's stage scripts included, begins by
sourcing ``flow/setup.tcl``. It stops when ``BLOCK_DIR`` is not set. It
sources ``$BLOCK_DIR/settings.tcl`` and then ``flow/kits/$kit.tcl``, sets the
optional settings that the block leaves out, and derives the rest: the
Liberty files of each corner with the SRAM copies last, the SRAM LEF copies
and GDS, the paths of the technology set-up's files and of
``layer_rc_fitted.tcl`` in the block folder unless the setting
``layer_rc_fitted_file`` names another, and the lists that make needs.
It also defines the procedures ``layer_range`` and
``repair_design_with_test_inputs``.

Make reads a setting with ``$(call setting,NAME)``, which runs ``tclsh
flow/setting.tcl NAME`` with the same set-up and prints the value, a list
flattened onto one line. ``DESIGN`` is ``$(call setting,design)``, and the
constraint files are ``$(call setting,sdc_files)``. A setting that neither
the block, the kit nor the set-up defines stops make with ``blocks/NAME gives
no SETTING``.

The stamp of each stage includes ``$(SETTINGS)``, which holds ``flow/setup.tcl``,
the kit file, the block's ``settings.tcl`` and the files of ``BLOCK_SOURCES``.
A change to any setting therefore reruns all stages from the technology
set-up, even where only a check reads it. The layout stamps also hold the
stage's scripts, the block's or the library's, and the technology stamp holds
the layer RC file in use. A block's stamps hold another block's files only
where its ``BLOCK_SOURCES`` names them, as a speed grade's do (section A speed
grade of a block).

Starting a new block
--------------------

A new block joins the repository beside the others, and ``dbf512`` was
started from ``dbf`` in these steps:

1. Add the block's name to ``BLOCKS`` in the root ``Makefile``, after the
   first block, which stays the default.
2. Copy ``blocks/dbf`` to ``blocks/NAME``. Delete
   ``blocks/NAME/layer_rc_fitted.tcl``, so that the flow starts from the kit
   values, and delete ``cts.tcl`` and ``eco.tcl`` unless the block needs its
   own, so that the library's stages run.
3. Write ``blocks/NAME/block.mk`` with ``BUILD``, ``DESIGN_JSON``,
   ``RELEASES`` holding only the first release's name, ``SIGNOFF_THREADS``
   and, until the RTL freeze, ``FUNCTION_GROUPS`` without coverage. A release
   built as an ECO is added later.
4. Edit ``blocks/NAME/settings.tcl`` group by group, and rewrite the block's
   floorplan, pins, grid, floorplan rules, scan harness and four-state bench
   for its macros, ports, clocks and current, as section What a block
   provides describes. The copied comments and reports name ``dbf``, which
   you change.
5. Write the design file ``blocks/NAME/design.json`` with paths from the
   repository's root, and name the RTL that the block shares with another
   where it stands.
6. Point ``sdc_func`` and ``sdc_shift`` at the block's constraint files.
   Write ``constraints/NAME_func.sdc``, ``NAME_shift.sdc`` and
   ``NAME_common.sdc`` only where the block's ports, clocks or instance paths
   differ from another block's (section Constraints).
7. Write ``signoff/NAME.toml`` with ``design`` pointing at
   ``blocks/NAME/design.json``, and the settings that ``dbf`` keeps in
   ``dbf.common.toml``. The locked ``NAME.limits.toml`` comes with the
   specification.
8. Run ``make BLOCK=NAME synth`` and ``make BLOCK=NAME place``, and judge the
   floorplan at placement.
9. For spares and decaps in the first layout, set ``place_spares``,
   ``spare_clusters``, ``spare_focus`` and ``decap_fill`` (section Spares and
   decaps in the first layout).
10. Fit the layer RC as section Layer RC describes.
11. Derive the stage margins as section Stage margins describes, starting
    from the values of ``dbf``.

Then run ``make BLOCK=NAME signoff``, which builds the layout and runs
sign-off's whole run and the own checks.

A speed grade of a block
------------------------

A speed grade is a block of its own that keeps another block's top module,
floorplan and most settings and closes at another clock, as ``dbf512-90``
does for ``dbf512``. Its folder holds only what differs:

- ``block.mk`` sets ``SIGNOFF_CONFIG`` to the grade's configuration, since
  ``DESIGN``, the top module, is the other block's, and lists in
  ``BLOCK_SOURCES`` the other block's files that the grade sources, so that
  its stamps follow them.
- ``settings.tcl`` sources the other block's settings and then sets what
  differs: the functional constraint file, the stage margins, the tree
  builder's skew bound, and the files that the other block's settings name
  through ``$block_dir``, which now points at the grade's folder. A grade on
  the same outline may take the other block's layer RC through the setting
  ``layer_rc_fitted_file``.
- ``floorplan.tcl`` and ``pdn.tcl`` source the other block's, or replace
  them where the grade has its own outline. A drop-in grade's ``pins.tcl``
  sets every signal pin from the table of a release's abstract (section Pins
  of another block), since the other block's region rules place its pins
  again in each run and need not find the same places.
- ``design.json`` names the grade's clock period and the grade's file of the
  RTL's choices. ``dbf512`` takes them from the package ``dbf512_grade``, of
  which each grade's design file lists one file, so the released block keeps
  its sources and its netlist byte for byte.
- The constraint file of the functional mode carries the grade's clock and
  any budget that follows from it, and the shift mode's file is shared.

``make groups`` tabulates the worst setup slack of the placed and the final
stage by the groups of registers that the setting ``slack_groups`` names,
each a name, a role (``loop`` for a tracking-loop stage) and patterns on the
register names, into ``reports/3_place_groups.txt`` and
``reports/6_final_setup_groups.txt``. ``make paths PATHS_TO='PIN ...'`` writes
the worst placed path to each named endpoint pin or output port, in full
with its clock paths, into ``reports/3_place_paths.txt``; with ``PATHS_DEF``
the script reads a kept placed DEF, which gives the path before a change from
an earlier run's layout.

Pins of another block
---------------------

A block that must fit where another block's release sat, as a drop-in speed
grade does, takes that release's pins exactly. The setting
``pin_reference`` names a table of the release's abstract, which
``flow/abstract_pins.tcl`` writes: the outline, then one line a pin shape
with the pin's name, direction, use, layer and rectangle in um, in name
order. ``make pin-reference`` writes it from the abstract that
``pin_reference_abstract`` names, the other block's hand-off LEF, and the
table's head gives that layout's final DEF checksum. The table is committed,
so the block builds from committed files alone.

The block's ``pins.tcl`` reads the table and gives each signal port one pin
with the table's layer and rectangle, set directly in the database rather
than by the pin placer, whose own rounding moves a pin of odd height by a
few nanometres. The supply pins come from the grid.

``make check-pins`` compares the block's hand-off abstract with the table:
the outline, and for every pin, supply pins too, its direction, use, layer
and rectangles, to the nanometre. A pin missing from either side fails, as
does any line of a PIN block that the script does not understand.
``make check-pins-bad`` moves the pin of ``bad_pin`` by the given distance in
a copy of the abstract, one track of its layer, and the comparison must fail
on that pin alone. ``make check-pins-reference`` compares the table with the
other block's abstract, which must have been built, as it is in ``make
signoff`` over every block before the grade's steps run. The three join the
sign-off steps of a block that sets ``pin_reference``.

Stages
------

Each stage reads ``flow/setup.tcl`` and writes its log to ``$(BUILD)/logs``
and its reports to ``$(BUILD)/reports``. ``make layout`` runs all stages
through ``final``. The clock tree and ECO stages run the block's scripts
where its folder holds them and the library's otherwise, and the floorplan
stage sources three of the block's scripts.

=====================  ================================  ==============================================================  ====================
Target                 Script                            Saves in ``$(BUILD)``                                           Run by
=====================  ================================  ==============================================================  ====================
``make tech``          ``flow/tech.tcl``                 ``tech/``: cell lists, layer RC, Liberty and SRAM copies        tclsh
``make synth``         ``tools/synth.tcl``               ``1_synth.v``                                                   synthesis
``make floorplan``     ``flow/floorplan.tcl`` with       ``2_floorplan.odb``, ``.def``                                   the layout tool
                       ``floorplan.tcl``, ``pins.tcl``
                       and ``pdn.tcl`` of the block
``make place``         ``flow/place.tcl``                ``3_gpl.odb``, ``.def`` after global placement and stitch,      the layout tool
                                                         then ``3_place.odb``, ``.def``, ``.v``
``make cts``           ``blocks/NAME/cts.tcl`` or        ``4_cts.odb``, ``.def``                                         the layout tool
                       ``flow/cts.tcl``
``make route``         ``flow/route.tcl``                ``5_route.odb``, ``.def``                                       the layout tool
(before ``eco``)       ``flow/extract.tcl``              ``5_route_ss.spef``, ``_tt``, ``_ff``                           OpenROAD
``make eco``           ``blocks/NAME/eco.tcl`` or        ``5_eco.odb``, ``.def``                                         the layout tool
                       ``flow/eco.tcl``
(before ``final``)     ``flow/extract.tcl``              ``5_eco_ss.spef``, ``_tt``, ``_ff``                             OpenROAD
``make final``         ``flow/final.tcl``                ``6_final.odb``, ``.def``, ``.v``, ``.gds``,                    the layout tool,
                                                         ``reports/6_final_timing.rpt``                                  KLayout for the GDS
``make picture``       ``flow/picture.tcl``              ``reports/3_place.png`` (``picture-final``: ``6_final.png``)    OpenROAD
(congestion)           ``flow/picture_congestion.tcl``   ``reports/5_route_congestion.png`` (``picture-congestion``)     OpenROAD
=====================  ================================  ==============================================================  ====================

The extraction runs in the open tool that sign-off extracts with, from the
stage's DEF, and is built on the way to the ECO and final stages. The place
stage also writes ``reports/scan_chains.txt``, and ``make equivalence`` proves
``3_place.v`` against the RTL. The final netlist ``6_final.v`` holds the scan
chains and leaves out the taps, fill and decap cells, which have no logic.

Rerunning a stage
-----------------

The inputs of each stage are stamped by content with the ``content_stamp``
macro of ``flow/flow.mk``. A stamp in ``$(BUILD)/stamps`` holds the checksums
of the stage's inputs with the tool versions or kit path that the stage
depends on, and it is rewritten only when these change. A stage therefore
reruns when the content of its inputs changes, and a new file date alone does
nothing. The layout stages stamp the DEF of the stage before them, and a rerun
that gives the same DEF leaves the later stages alone.

``make STAGE`` brings that stage and all stages before it up to date. The
stages after it rerun when you next build them, if the stage's result has
changed. To force a stage, remove its stamp (for example
``$(BUILD)/stamps/route.md5``) and build it again.

``BUILD`` selects the build folder (by default ``build/NAME``) and
``THREADS`` the thread count (default 4). The thread count is in no stamp.
Keep it at one value for runs that must repeat exactly.

Cell lists
----------

``flow/tech.tcl`` writes two cell lists into ``$(BUILD)/tech`` at build time.
It reads the cell names from the installed kit's Liberty at the slow corner and
only removes names from that list. A list therefore holds no cell that the kit
lacks.

======================  =======================================================================
File                    Contents
======================  =======================================================================
``dont_use.txt``        Cells matching ``dont_use_patterns`` of the kit file, which are the
                        probe cells (``probe_*``, ``probec_*``) and the low-power-flow cells
                        (``lpflow_*``)
``clock_cells.txt``     Cells matching ``clock_cell_patterns`` (``clkbuf_*``, ``clkinv_*``)
                        without the drive-1 cells, which keeps those off the clock nets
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
``blocks/NAME/layer_rc_fitted.tcl`` there when it exists. Otherwise it uses
``layer_rc_kit.tcl``, which it derives from the slow corner's extraction rules
and the kit's technology LEF. The kit-derived values are always written,
because they are the starting point of the next fit.

``make fit-rc`` runs ``flow/fit_rc.tcl`` on the routed extraction at the slow
corner (``5_eco_ss.spef``) and the final database. It fits the capacitance per
micron of each signal layer, and the resistance per micron of those layers
together with the resistance per cut of the cuts below the highest signal
layer, by least squares over the routed nets. For ``dbf`` these are met1 to
met4 and ``mcon`` to ``via3``. The layers above, met5 and ``via4``, keep the
kit values, since no signal routes there. The result is written to
``blocks/NAME/layer_rc_fitted.tcl`` with a header that names the run
(``RC_RUN``, by default the commit). The values in use for ``dbf`` are:

.. include:: ../blocks/dbf/layer_rc_fitted.tcl
   :literal:

``make check-rc`` fits the current routed run afresh and compares the values
in use with the fresh fit. Each layer's R and C must lie within 5% of the fit.
The vias are judged together, as their resistance summed over the run's cuts,
because an ``mcon`` and a ``via`` stand together at nearly every pin and their
separate values move in opposite directions from run to run.
``make check-rc-bad`` shows the check failing on a capacitance 10% high on the
layer ``bad_rc_layer``.

To fit a new block, follow these steps:

1. Delete or move ``blocks/NAME/layer_rc_fitted.tcl`` so that the flow starts
   from the kit values.
2. Run ``make layout`` once.
3. Run ``make fit-rc``.
4. Rebuild with ``make layout``. The new values change the technology stamp,
   and all stages rerun.
5. Run ``make check-rc``. If it fails, fit again on this run and rebuild.

Stage margins
-------------

Each stage's setup repair aims past the period by the margin that the block's
settings give it.

=========================  =======================================================  ======================  ==============
Setting                    Used by                                                  Judged by ``margins``   ``dbf`` (ns)
=========================  =======================================================  ======================  ==============
``synth_setup_margin``     synthesis, as a path margin at registers and outputs     yes                     1.6
``place_setup_margin``     placement                                                yes                     0.65
``cts_setup_margin``       clock tree stage                                         yes                     0.35
``route_setup_margin``     routing, on the global routes                            no                      0.2
``eco_setup_margin``       ECO                                                      no                      0.05
``hold_margin``            hold repair in the clock tree and routing stages         no                      0.15
``eco_hold_margin``        hold repair in the ECO                                   no                      0.05
=========================  =======================================================  ======================  ==============

``make margins`` runs ``flow/margins.tcl`` after sign-off's whole run
(``make signoff-full``), whose slacks it reads. It compares each stage's
endpoint slack with sign-off's at the slow corner in the ``func`` mode, over
every endpoint that both time. A stage passes when 95% of those endpoints lose
no more than its margin. Endpoints within a tenth of their period at sign-off
are reported apart for diagnosis and do not decide the result. The table is
written to ``reports/stage_margins.rpt``, and ``make margins-bad`` shows the
check failing on a clock tree stage 1 ns too hopeful.

To derive a new block's margins, run the flow and sign-off once, read
``reports/stage_margins.rpt``, set each margin in ``blocks/NAME/settings.tcl``
at or above the 95th percentile of its loss (``p95_ns``) and rerun. Note that
a stage's loss can grow with the margin of the stage before it. Read the
report again after each change. The margins of ``dbf`` are derived in the
Hooghly-DBF specification, section Stage margins, and the figures reached by
the released run are in the Hooghly-DBF README, section Releases.

ECO stage
---------

The ECO stage runs the block's ``eco.tcl``, or ``flow/eco.tcl`` for a block
without one, which does the same as that of ``dbf``. That of ``dbf`` reads
``5_route.odb`` and the routed extraction at the slow and fast corners, then
the constraints, since the port budgets are measured from the clock arrivals
when the constraints are read. It repairs slew and capacitance with the test
inputs free of case analysis, then setup and hold with the ECO margins, by
sizing and buffering. Fill cells are removed first to make room. During
legalisation each cell whose master is unchanged is locked, and only new and
resized cells move. The library's stage first buffers each input port that
drives more than one load, before repair, so that repair times the new
buffer.

The wires of each net whose pins changed, or whose cells are new, moved or
resized, are destroyed. Incremental global routing, antenna repair, detailed
routing and fill follow, and the result is saved as ``5_eco.odb`` and
``5_eco.def``. All other wires stay as routed.

Setup repair in the clock tree, routing and ECO stages skips sizing down and
buffer removal. Left free, a later stage gives back as area the slack that an
earlier one kept above its margin. Keep this in a new block's ``cts.tcl`` and
``eco.tcl``.

Functional ECO
--------------

A functional ECO changes a signed-off block's logic on its routed database,
without a rebuild. Use it for a late change to a few registers' next-state
logic. The frozen release's RTL, bench, constraints and layout scripts stay as
they are, so that ``make layout`` still rebuilds its database exactly, and the
change lives in ``$(ECO_DIR)/RELEASE`` (``eco/RELEASE`` for ``dbf``):

===========================  ================================================================
File                         Contents
===========================  ================================================================
``*.patch``                  Changes to the RTL, the reference model, the bench and
                             ``design.json``, for ``patch -p1`` against the sources of the
                             release before, applied in name order
``registers.txt``            The registers whose next state the patch changes, by RTL name
``tests.mk``                 Optional make include with the release's own tests, which sets
                             ``ECO_TEST_STEPS`` to their targets
===========================  ================================================================

``flow/eco.mk`` copies the sources and ``design.json`` of the build that the
release starts from to ``$(RELEASE_BUILD)-RELEASE/src`` and applies the
patches there. A chain of functional releases therefore accumulates their
patches. It then runs the layout's make in that build folder with
``ECO_BASE`` naming the start build (section How make finds the block). In
that mode ``flow/eco_stages.mk`` replaces the stages up to routing, and
``flow/functional_eco_stages.mk`` gives the routed stage.

1. Synthesis runs on the patched copy with the release's script and settings.
2. ``flow/functional_eco.tcl`` reads the release's ``6_final.odb`` and the
   patched netlist. For each listed register it traces the next-state cone in
   the patched netlist back to registers, macros and input ports.
3. The cone's gates are copied into the database under numbered names
   (``eco_1_1_cell_N`` for release 1.1), since gate and net names of two
   syntheses do not match. Registers are found by their RTL names, and an
   input port's cone joins after the port's input buffer. Each register's
   ``D`` pin moves to its new cone.
4. Gates left without loads are removed, together with antenna diodes on their
   nets, back to the next register, macro or port.
5. Fill cells are taken out and every other cell is locked while the new
   cells, which start at the mean place of the cells they join, are legalised
   into free sites.
6. The nets whose pins changed lose their wires. Incremental global routing,
   antenna repair, detailed routing, fill and supply connection follow. The
   script fails if any cell of the start has moved or changed size.
7. The result is saved as ``5_route.odb`` and extracted at every corner.
   ``flow/timing_check.tcl`` times it, and the block's ``eco.tcl`` runs only
   where setup, hold, slew or capacitance misses. Otherwise the patched layout
   is copied to ``5_eco.odb``.
8. ``flow/final.tcl`` writes the ECO's database, DEF, netlist and GDS in its own
   build folder.

``reports/functional_eco.txt`` lists the registers, the cells added and
removed, the fill cells changed and the nets routed again. The router also
moves a few wires of neighbouring nets where the new wires crowd them, and
sign-off counts those with the rerouted nets.

Before the database is changed, the script compares each changed register bit
of the patched netlist with its instance in the database. The database holds
the scan twin of each flip-flop, so its scan pins are left out, and the other
signal pins must be the same. Every input other than ``D`` (clock, reset, set
or enable) must be driven from the same port, register, macro or clock gate in
both netlists. The driver is followed back through buffers and pairs of
inverters, which the database has from the clock tree, repair and hold fixing.
A logic gate on the way, such as the reset multiplexer of scan mode, is
compared by its function and the sources of its inputs. The log shows a line
for each register bit whose pins match. A register that synthesis maps to
another kind of flip-flop, or whose clock or reset changes, stops the script
with an error that names the register and the pin, and you must then treat
the change as a new layout. ``make eco-registers-bad`` shows the error on a
copy of the patched netlist in which the first listed register takes the kind
of an earlier register.

The ECO has its own sign-off configuration, named after the block's own with
the release added (``signoff/dbf-1.1.toml`` beside ``signoff/dbf.toml``,
``signoff/dbf512-90-1.1.toml`` beside ``signoff/dbf512-90.toml``). It
includes the same common settings and locked limits, points ``design`` at the
patched ``design.json`` and ``files.synth`` at the patched netlist, so the
equivalence check proves the ECO netlist against the changed RTL. Its
``[frozen]`` table starts from the release's final DEF and keeps ports, pins,
pin order, outline, placement and clock tree. The removed gates are listed
under ``except``, and goals bound ``cells_moved``, ``cells_added`` and
``nets_rerouted``. Make passes both build folders, as ``-D build`` and
``-D base``.

To set up a functional ECO for a block, you write the patches, the register
list and the sign-off configuration. In the block's ``block.mk`` you then add the
release's name to ``RELEASES``, after the release that it changes, and set
``ECO_KIND_RELEASE := functional``. While ``RELEASES`` holds a single release,
no ECO target exists.
The tests of ``tests.mk`` can use ``ECO_BUILD``, ``ECO_SOURCES``,
``BENCH_TOP``, ``BENCH_FILES``, ``BENCH_MODELS``, ``SRAM_MODELS`` and the
``simulate`` function. Release 1.1 of ``dbf`` runs its new bench test on
release 1.0's RTL (``make eco-bench-release``), which must fail, and the long
wrap test (``make eco-wrap``). Continuous integration runs the release's tests
after ``make signoff-eco-function``, and ``make signoff`` runs them after the
ECO's sign-off and own checks.

The script needs no change as long as the patch changes existing registers
only. A patch that adds or removes registers, or changes a register's clock or
reset, is a new layout rather than a functional ECO. In the make of the
release before it, ``make eco-layout`` builds the ECO and the releases after
it, ``make signoff-eco-full`` runs its sign-off, and ``make eco-check-scan``
and the other ``eco-`` targets run the own checks in its build.

Spare ECO
---------

A spare ECO adds clusters of spare cells and decap fill to a signed-off
block's routed database, and it moves no cell of the database. A later fix
can then use the spares by changing metal and vias alone. The mix, pitch and
distance bound of ``dbf`` are derived in the Hooghly-DBF specification,
section Spare cells, and its decap fill is described in section Decap fill.

The kit's ``spare_masters`` gives the master of each kind of spare, and the
block's ``spare_cluster`` picks the kinds and counts of one cluster. A cluster
of ``dbf`` holds 14 spares and one tie cell (the kit's ``tie_cell``):

==========  ============  ============
Kind        Master        In a cluster
==========  ============  ============
``nand2``   ``nand2_2``   3
``nor2``    ``nor2_2``    3
``inv``     ``inv_2``     2
``aoi21``   ``a21oi_2``   1
``oai21``   ``o21ai_2``   1
``xor2``    ``xor2_2``    1
``mux2``    ``mux2_2``    1
``buffer``  ``buf_8``     1
``flop``    ``dfrtp_1``   1
==========  ============  ============

The clusters stand on a square grid of tiles of ``spare_pitch`` from the
core's lower-left corner. Each tile that holds at least ``spare_min_cells``
logic cells gets one cluster. The placement stage counts such tiles and
writes the count at the head of ``reports/3_place_spares.txt``. A block that
sets ``spare_clusters`` holds the grid to it instead, as ``dbf``'s spare ECO
does: when the grid gives another number, the stage stops and lists the
tiles that hold enough logic, with their cell counts. ``spare_distance``
bounds the Manhattan distance between cell centres from any flip-flop to the
nearest spare of each kind, and ``make check-spares`` holds the layout to it.
The decaps are the kit's ``decap_cells``.

To set up a spare release, add its name to ``RELEASES`` and set
``ECO_KIND_RELEASE := spare`` in the block's ``block.mk``, then write its
sign-off configuration. A spare release takes no patch. Its sources are copied
unchanged from the build that it starts from, and make stops if
``$(ECO_DIR)/RELEASE`` holds a ``*.patch`` file. Release 1.3 of ``dbf`` starts from
release 1.1.

In the release's build, ``flow/eco_stages.mk`` replaces the stages up to
routing, and ``flow/spare_eco_stages.mk`` runs ``flow/spare_eco.tcl`` for the
routed stage. It takes the grid, the clusters and the decap fill from the
procedures of ``flow/spares.tcl``, which the placement stage and the timing
ECO share (section Spares and decaps in the first layout). The script works
in this order:

1. It reads the start release's ``6_final.odb``.
2. It removes the fill cells and opens incremental global routing.
3. It finds the grid tiles of the logic. Only cells whose master is of type
   ``CORE`` count, so taps, antenna diodes and macros are left out, and so
   are decaps. Clusters of ``spare_focus`` follow those of the grid.
4. For each tile it creates the cluster's tie cell and spares at the centre
   of the tile's logic cells. Spares are named ``spare_NN_KIND_I``, where
   ``NN`` is the cluster's number from ``00`` and ``I`` the index within the
   kind. The tie cell is ``spare_NN_tie``, and its low output drives the net
   ``spare_NN_tie_low``. Every input of every spare is on that net, the
   flip-flop's clock, reset and data included, and every output is left
   open.
5. It legalises the new cells with every cell of the start locked, and sets
   ``dont_touch`` on the spares, the tie cells and the tie nets.
6. It ends the incremental global routing and repairs antennas. The script
   fails if antenna repair adds a cell.
7. It fills every free interval of each row with decaps, widest first. The
   sites beside a padded cell and any remainder under three sites are left
   for fill.
8. It routes in detail, places fill cells in the rest of the rows and
   connects the supplies.
9. It fails if any cell of the start has moved, changed or been removed, fill
   cells aside.
10. It checks antennas and design rules, writes the counts to the report and
    saves ``5_route.odb`` and ``5_route.def``.

The timing check, the timing ECO where needed and the final stage then follow
as for a functional ECO (steps 7 and 8 of section Functional ECO).

``reports/spare_eco.txt`` lists the clusters and each spare with its master
and place, the spares by master, the count, sites and area of the decaps,
their share of the free sites, and the nets whose wire length changed. In
release 1.3 of ``dbf`` the stage adds 22 clusters with 330 cells (308 spares
and 22 tie cells), and 162,166 decaps over 1,544,473 sites, which is 98.6% of
the free sites.

The release's sign-off configuration is built like that of a functional ECO.
The spare flip-flops are listed under ``except`` of its ``[frozen]`` table,
because the clock tree comparison counts every added flip-flop as a change to
the tree, even with its clock tied low. Goals bound ``cells_moved`` (0),
``cells_added`` (330 for ``dbf``), ``cells_removed`` (0) and
``nets_rerouted`` (110). Sign-off counts the spares and tie cells as added
cells, but not the decaps or the fill.

``make signoff`` runs these steps of a spare release, each from the make of
the release before it:

==============================  ================================================================
Step                            Contents
==============================  ================================================================
``eco-equivalence``             Equivalence of the final netlist with the release's RTL
``signoff-eco-full``            Sign-off's whole run on the release's configuration
``eco-check-floorplan``         Floorplan check on the final DEF, with utilisation held to
                                ``utilisation_window``, and its negative case
``eco-check-scan``              Scan check and its negative case
``eco-check-xprop``             Four-state check and its negative case
``eco-check-rc``                Layer RC check and its negative case
``eco-check-clocks``            Clock check and its negative case
``eco-check-spares``            Spare check and its negative case
``eco-handoff``                 The release's hand-off views and their negative case
``eco-abstract``                Comparison of the release's abstract ``NAME.lef`` with that of
                                the start build, which must be equal byte for byte because the
                                spares and decaps lie under its obstructions
==============================  ================================================================

``make check-spares`` runs ``flow/check_spares.tcl`` on the final DEF. It
finds the spares and tie cells by their names and the flip-flops by the kit's
``flop_pattern``, and it fails in any of these cases:

* The count of a master differs from the number of clusters times its count
  in ``spare_cluster``. The number of clusters is ``spare_clusters`` and the
  focus clusters, or without that setting the count in the placement stage's
  report, whose focus count must match ``spare_focus``.
* The number of clusters differs from that number, a cluster's
  contents differ from ``spare_cluster``, or a cluster has other than one tie
  cell.
* For some master, the largest Manhattan distance from any flip-flop to the
  nearest spare of that master is over ``spare_distance``.
* A spare input is not on its cluster's tie-low net, a spare output drives a
  net, or a tie cell's high output has a load.

In release 1.3 of ``dbf`` the flip-flop farthest from a spare flip-flop lies
333.9 um away, against the bound of 400 um. ``make check-spares-bad`` copies
the final DEF without the spare and tie cells whose origin lies in
``bad_spare_region``, with their pins taken off the nets, and the check must
fail on the distance bound.

The scan check first lists the flip-flops of the final netlist that lie
outside the chains of ``reports/scan_chains.txt``. It fails on such a
flip-flop whose name does not match ``spare_*``, and on a chained flip-flop
that the netlist lacks. Its negative case also drops the first flip-flop of
chain ``bad_chain`` from the chain list and expects the check to fail on it.

The scan check then measures, on the final database, each chain end's
Manhattan distance from its port's pin to the first or last flop's centre,
beside the least distance that the chain's own flops allow to that pin. With
``scan_end_bound`` set, it fails when an end lies more than the bound beyond
its least distance, and its negative case reorders the chain list along the
U, as the stitch orders a slice without ``scan_ends_at_ports``, and expects
the check to fail on it. Without a bound the check reports the distances
only, and its negative case says that it does not try the old order.
The floorplan and clock checks leave decap cells out of utilisation as they
do fill, and both the final netlist ``6_final.v`` and the hand-off netlist
``NAME.v`` leave them out.

``make eco-picture`` draws ``reports/6_final_spares.png`` in the release's
build with the spares marked.

Spares and decaps in the first layout
-------------------------------------

A block can have its spare cells and decap fill in its first layout, so that
its first release can already take a fix in metal. ``dbf512`` does so, while
``dbf`` got them from its spare ECO, release 1.3. The clusters, their
contents and names, the tie nets and the grid are those of section Spare ECO,
and the procedures are shared with that stage.

With ``place_spares`` set to 1, the placement stage creates the clusters
after global placement, the scan stitch and design repair, and before the
first legalisation, so that they are legalised with the rest and later
stages move them like any other cell. Design repair goes first because its
tie repair would give each spare input a tie cell of its own. The grid is
counted on the globally placed cells, and ``spare_clusters`` must equal the
number of tiles with ``spare_min_cells`` or more, or the stage stops and
lists those tiles with their counts. While the RTL or the floorplan still
changes, a tile near ``spare_min_cells`` can move the count by one, and you
then set ``spare_clusters`` from that list. The count is held exactly because
the spare check counts every cluster against it. The spare gates, the tie cells and the
tie nets get ``dont_touch``, so that repair leaves them alone. The spare
flip-flops get none, since a ``dont_touch`` flip-flop stops the clock tree
builder. Their clock pins lie on the tie nets, so no tree reaches them.
``reports/3_place_spares.txt`` lists each cluster with its place, its tile or
pattern and the logic cells that it serves.

``spare_focus`` adds clusters near given logic, as pairs of a pattern and a
count. The layout joins the levels of a cell's name with a dot, so that
``u_ahb.*`` matches every cell of ``u_ahb``. The matching cells are cut into
as many slices as the count, along the longer side of their bounding box, and
a cluster goes to the centre of each slice. Focus clusters are numbered after
those of the grid, and the spare check expects ``spare_clusters`` and the
focus counts together. ``dbf512`` adds two clusters near ``u_ahb`` and one
each near ``u_regs`` and ``u_cdc``, where release 1.4's fix of ``dbf`` had to
reach far for its spares.

The placement stage places no decaps. A full fill covers nearly all free
sites (98.6% in release 1.3 of ``dbf``) and leaves only gaps narrower than
three sites, while the clock tree, repair and routing stages of ``dbf`` still
add 606 cells and 8,700 um2 after placement (35,249 placed cells and 35,855
routed), and the timing ECO adds and resizes more. Those cells would find no
room. With ``decap_fill`` set to 1, the timing ECO therefore fills the free
sites with decaps once no cell moves any more, after its last legalisation
and just before its detailed routing, widest first as in the spare ECO. Fill
cells take the rest after routing. In a release built as an ECO on such a
layout, the timing ECO takes the decaps out with the fill before it repairs
and puts them back in the same way.

For such a block, ``make signoff`` also runs ``make check-spares`` and
``make check-spares-bad`` on the first release. With ``decap_fill`` set, the
spare check also reports the decaps and their share of the free sites and
fails on a layout without them. The scan check lists the spare flip-flops
outside the chains, and the floorplan check counts the spares into
utilisation and leaves the decaps out.

The functional ECO stage does not take decaps out, so its new cells find
almost no free sites in a layout with decap fill, and a spare ECO on a layout
that already holds clusters would add a second set under the same names.
Neither has been needed yet.

Metal ECO
---------

A metal ECO makes a fix in metal and vias alone: it maps the changed logic
onto spare cells that a spare ECO placed, and it adds, removes, moves or
resizes no cell, the fill and decaps included. It also leaves every shape on
the layers above ``metal_route_layers`` as it was, so the revision needs new
masks only for those layers and their cuts. Release 1.4 of ``dbf`` is a metal
ECO on release 1.3.

To set up a metal release, add its name to ``RELEASES`` and set
``ECO_KIND_RELEASE := metal`` in the block's ``block.mk``, put its patches in
``$(ECO_DIR)/RELEASE`` as for a functional ECO, and write its sign-off configuration.
The next fix on the same spares then needs only a new patch. Release 1.5 of
``dbf`` is a metal ECO on 1.4, and release 1.1 of ``dbf512`` and of
``dbf512-90`` one on their 1.0. Two blocks that share RTL can share the
patches: ``dbf512-90`` sets ``ECO_DIR := eco/dbf512``.

A start that is itself a metal revision holds registers on spare flip-flops
under the spares' names. The stage reads the start's ``reports/metal_eco.txt``,
pairs each such flip-flop with its register's RTL name and writes the pairs
again as ``kept register`` lines, so the next revision compares them as
registers of the layout.

The release can give the stage directions in ``$(ECO_DIR)/RELEASE/metal.txt``,
one a line, with ``#`` comments:

==========================================  ================================================================
Line                                        Effect
==========================================  ================================================================
``port NAME VALUE``,                        a quarter of the samples take these values together, so that a
``register NAME VALUE``                     change behind a decode of several buses (a read that meets a
                                            write's data phase) shows; a bus name sets every bit, ``NAME[I]``
                                            one bit, and a name that is no source stops the stage
``nand REGISTER``                           the register's or-with-and patch is made of two NAND2 and an
                                            inverter instead of an AOI21 and an inverter
``rebuild aoi21``, ``rebuild oai21``        every gate of the kind is made of NAND2, NOR2 and an inverter
``avoid PATTERN``                           no spare input joins a layout net whose driver's cell matches
``move INSTANCE PIN NET``                   the pin moves to a layout net, where logic in place makes the
                                            change
``rewire INSTANCE PIN KIND NET NET``        the pin moves to a new NAND2 or NOR2 of two layout nets; ``~``
                                            before a net puts a spare inverter in front of it
==========================================  ================================================================

Moves and rewires enter the layout's netlist before the comparison, so a
revision that they make leaves no changed register, and the comparison of
every register and output port checks them on the samples. The equivalence
proof of the final netlist decides, as for every metal ECO. Without the file
the stage runs as before. In release 1.5 of ``dbf`` no AOI or OAI spare was
free within 400 um of ``u_ahb``, and the cones that the stage built needed 16
spares where 15 were free within the bound; the directions make the change
with two spares (run record of release 1.5).

In the release's build, ``flow/metal_eco_stages.mk`` makes the routed stage
in four steps:

1. Synthesis maps the patched RTL onto the spare kinds alone
   (``1_spare_synth.v``): every logic gate that no spare provides is barred,
   while flip-flops, clock gates and the tie cell stay free. The build also
   synthesizes the patched RTL as usual (``1_synth.v``), which sign-off and
   the equivalence proof take as the reference.
2. ``flow/metal_eco.tcl`` finds and maps the change on the start's
   ``6_final.odb``, as described below, and writes ``metal_edit.def`` with
   the new connections and the start's wiring, and
   ``reports/metal_changes.txt`` with each new net and each pin added to or
   removed from a net.
3. ``flow/metal_route.tcl`` routes the changed nets on ``metal_route_layers``
   in a session of its own, read from the DEF, in which every other net is
   held as special wiring. A changed net whose start wiring stays below the
   held layers is routed anew. One whose start wiring reaches a held layer
   keeps that wiring: an added pin is joined to the nearest plain wire of the
   net on the routing layers, and a removed pin's branch is cut back, which
   fails if the branch reaches a held layer. The new wiring is spliced into
   the DEF text, antenna faults are mended by jumpers only, and the result is
   read back and checked: no design rule or antenna fault, every pin of a
   changed net joined, every unchanged net and every shape on a held layer as
   in the start, and no new wire outside the routing layers.
4. ``flow/metal_finish.tcl`` reads the routed DEF, fails if any cell of the
   start moved, changed, went or came, counts the rerouted nets by comparing
   each net's wiring statement by statement with the start's, lists the
   layers of the statements that differ (the revision's mask list), sets
   ``dont_touch`` on the spares again and saves ``5_route.odb``.

The timing check and the final stage follow as for a spare ECO, except that a
miss stops the build, since only other spares can mend it.

``flow/metal_eco.tcl`` works in this order:

1. It reads both netlists, the start's ``6_final.v`` and the spare-mapped
   patched netlist, and simulates both on words of 16,384 samples. Registers,
   macro outputs and ports are the sources, paired by name, with the test
   inputs at 0. In each sample a bus takes a random value, all zeros, all
   ones or a small number in its low bits, so that address decodes are hit.
2. It compares every input of every register and macro and every output
   port. A register whose next state differs is a changed register, one that
   the start lacks is a new register. It stops where a clock, reset or macro
   input differs, where a changed register has an enable pin, or where the
   patched netlist lacks a register of the start.
3. For a changed register it looks for a patch on its old data net: the new
   next state as the old one or-ed, and-ed or xor-ed with a net of its own
   new cone, or or-ed with the and of two such nets. It takes the form that
   costs the fewest spares, or the whole new cone where that is cheaper or
   too few samples tell the functions apart. Every patch and every new
   register's cone must then agree with the patched netlist on a second,
   independent set of samples, or the stage stops.
4. It maps each net of a cone onto a layout net of the same function (or of
   the inverse function behind a spare inverter), also where only the
   samples count at which the gate's other inputs let the net through. Other
   nets take their gates into the cone, and buffers pass through. It stops
   where a gate is of no spare kind, a constant 1 is needed, a new register
   is no spare flip-flop, or a kind needs more spares than the design holds.
5. It binds each gate to a free spare of its kind within ``spare_distance``
   of the gate's point, the mean place of the cells it joins, by the query of
   the specification's section Spare cells. Gates that tap the weakest
   layout nets go first. Among the spares within the bound, the one that
   keeps every net it changes under the transition limit less
   ``metal_slew_margin`` by the estimate of ``metal_slew_factor``, with the
   least wire, wins; a spare of another kind stands in where none of the
   gate's own kind does, with inputs joined, tied low or tied to the tie
   cell's high output. It stops where a kind has no free spare within the
   bound.
6. It moves each used spare's inputs off the tie net, gives its output a net
   named ``ECO_PREFIX_SPARE``, moves each changed register's data pin to its
   new cone, joins a new flip-flop's clock pin to the nearest leaf net of its
   domain and its reset pin to the nearest net of its reset, found among the
   pins of the design's own flip-flops, and leaves unused spares tied.
7. It puts a free spare buffer on each changed net that the estimate still
   puts over the target, where that brings the net under it.

``reports/metal_eco.txt`` lists the changed and new registers, each used spare
with its master, the kind it serves as, its cluster, the net it drives and
its distance from its logic, and each layout net that a spare input joined.
``reports/metal_finish.txt`` gives the counts, each rerouted net's length and
the mask list. In release 1.4 of ``dbf`` the stage maps the change onto 22
spares and one spare buffer in clusters 13, 16 and 17 and reroutes 45 nets;
the run record of release 1.4 gives the mapped cone, the spares and the
figures.

The release's ``[frozen]`` table keeps ``base_layers`` and the clock tree and
names the held layers under ``layers``; its ``except`` lists the used spare
flip-flop, whose clock pin joins a leaf. Goals hold ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` to 0 and bound
``nets_rerouted``.

``make signoff`` runs the steps of a spare release (section Spare ECO) and
two more:

==============================  ================================================================
Step                            Contents
==============================  ================================================================
``eco-metal-bad``               The stage on the patched RTL with ``spare_shortage.patch`` on
                                top, whose cone needs more XOR spares than the design holds; the
                                stage must stop on that kind
``eco-check-metal``             ``flow/check_metal.tcl``: for each used spare, the worst setup
                                slack at the slow and hold slack at the fast corner through its
                                output, the routed length of its output and longest input net,
                                and its distance from its logic; fails on a miss
==============================  ================================================================

``eco-abstract`` compares the abstracts byte for byte first. A metal ECO's
database is read back from DEF, which holds the ports in the DEF's order, so
its abstract lists the pins in another order; the comparison then puts the
PIN blocks of both in name order and compares again. Release 1.4's abstract
equals 1.3's that way.

The spare check counts the used spares of each kind and holds only the unused
ones to their ties and open outputs, and a tie cell's high output may drive
used spares of its own cluster. The scan check lists a used spare flip-flop
as outside the chains and untested by scan.

``make eco-picture`` draws ``reports/6_final_metal.png`` in the release's build
with the used spares and their new nets marked.

Hand-off views
--------------

``make handoff`` (``flow/handoff.mk``) builds the views for the top level in
``$(BUILD)/handoff`` from the final database, the final GDS and the ECO
extraction. Most file names begin with the design name. Its rules follow file
dates rather than content stamps. When a later release exists, its views are
built first.

=======================================  =================================================================
File                                     Contents
=======================================  =================================================================
``NAME.gds``                             Final GDS with each pin shape also on the drawing datatype
``NAME.lef``                             Abstract with the layers up to the highest signal layer
                                         obstructed over the block and the straps above as supply pins
``NAME.v``                               Logical netlist without taps, fill and decap cells
``NAME_physical.v``                      Netlist with all cells and the supply pins, for LVS
``NAME_top.v``, ``pins.txt``             A top holding the block alone, and the signal pins by layer and
                                         side
``NAME_ss.spef``, ``_tt``, ``_ff``       Copies of the ECO extraction
``NAME_func.sdc``, ``NAME_shift.sdc``    Each mode's constraints written over the built tree
``NAME_ss.lib``, ``_tt``, ``_ff``        Timing models, one session per corner, from the functional mode
                                         without port drivers
``compare_*.passed``                     Each model against the flat block, port slacks of
                                         ``handoff_interfaces`` within 20 ps
``readback/sdc_*.passed``                Netlist, parasitics and each mode's constraints read by the timer:
                                         the worst slack over register endpoints and the arrival of the
                                         worst output path within 50 ps of the layout tool's
=======================================  =================================================================

``make handoff`` passes only when all views exist and none is empty.
``make handoff-bad`` shows the comparison failing on a typical-corner model
whose setup checks are 50 ps short, and ``make handoff-readback-bad`` shows the
read-back failing on views whose slow-corner SPEF is the fast one's.

The constraints are written, and the layout tool's slacks taken, with the
parasitics read before the constraints. The port budgets pick the register
nearest the mean clock arrival as they are read, and without the extraction
that is another register than the one of the final timing and sign-off. The
read-back compares outputs by arrival and not by slack, because the layout
tool prices an output budget's reference register at its early latency and
credits the clock path it shares with the launching register, while the
timer takes the late latency with no credit. The output slacks of both are
listed, and at ss the layout tool's are 0.05 to 0.2 ns lower.
