P1 and P2: first placement on the designed floorplan
=====================================================

Both runs take the S1 netlist through ``make place``: floorplan, scan flops
swapped in, power grid, global placement, eight scan chains stitched by
location, detailed placement, and design and timing repair at ss_100C_1v60
with a setup margin of 0.5 ns. P2 differs from P1 only in the constraints: the
scan ports keep the 10 ns tester budget in the ``func`` mode too, so that no
sign-off port check finds them without a budget.

Floorplan
---------

The die is 2,590.24 by 1,731.76 um around the 2,570 by 1,710 um core. The
north row's four macros share the spare width, so every channel and row end is
48.76 um, and the south row lines up under the first three. Each row's outer
edge sits 0.8 um above a multiple of 6.9 um, which leaves outer strips of
15.78 um (north) and 17.52 um (south).

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower-left corner (um)
   * - ``u_segbuf_ram0``
     - N
     - 58.88, 1307.60
   * - ``u_segbuf_ram1``
     - N
     - 587.42, 1307.60
   * - ``u_trk_ram``
     - N
     - 1115.96, 1288.56
   * - ``u_dst_ram``
     - N
     - 1847.82, 1288.56
   * - ``u_segbuf_ram2``
     - FS
     - 58.88, 28.40
   * - ``u_segbuf_ram3``
     - FS
     - 587.42, 28.40
   * - ``u_send_ram``
     - FS
     - 1115.96, 28.40

.. image:: dbf_placed_r2.png
   :width: 600

The logic gathers in the band east of the segment buffer, with the tracking
loop under ``u_trk_ram`` and the detector and output stages toward the east
pins. The west end of the band holds only the input, write and capture
registers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - beam_clk WNS / TNS (ns)
     - +1.331 / 0
     - +0.426 / 0
   * - fabric_clk WNS / TNS (ns)
     - +6.413 / 0
     - +6.413 / 0
   * - cells (without taps) / scan flops
     - 33,307 / 5,575
     - 33,015 / 5,575
   * - utilisation (cells, taps and macros over the core)
     - 45.91%
     - 45.87%

P2's worst beam_clk endpoint is ``scan_out[6]``, whose chain end now has only
2.12 ns inside the block. The worst register-to-register paths are the
segment-buffer word register (+0.57 ns) and the residual's conjugate multiply
(+0.69 ns), as the specification's timing budget expects. The worst
fabric_clk paths run from ``ahb_haddr`` into the read-data register.

From ``report_checks`` of P2::

    ss_100C_1v60 func beam_clk setup wns 0.426 ns tns 0.000 ns
    ss_100C_1v60 func fabric_clk setup wns 6.413 ns tns 0.000 ns
    u_residual.product_qq[25]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.65   10.95    0.69 (MET)

Sign-off's early run on P2's placed DEF
(``signoff run signoff/dbf.toml --early build/dbf/3_place.def``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  constrained  19 of 19 items passed, 49 s
            note: timed by set_max_delay alone, with no port budget: beam_rst_n
    PASS  exceptions   3 of 3 items passed, 50 s
    PASS  sdc          23 of 23 items passed, 50 s
    PASS  placement    2 of 2 items passed, 126 s
    SIGNOFF PARTIAL dbf (not signed off): 5 passed

An earlier early run on the same DEF failed ``sdc`` in 8 of 23 items, because no
port entry of the sign-off configuration named the drivers and loads, the shift
mode's budgets, ``fabric_rst_n`` and the scan ports. Those entries were added
to ``signoff/dbf.toml``.

Not checked at this stage
-------------------------

Hold, clock skew, congestion and routing are not judged before the clock tree
and global routing. Utilisation leaves 2.1 points below 48% for the clock tree
and hold buffers. The setup figures rest on the pre-route layer RC of the
technology set-up, which is not yet fitted to this block's extraction.
