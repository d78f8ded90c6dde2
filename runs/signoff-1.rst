R1 and R2: first routed layouts and whole sign-off runs
=======================================================

Both runs take the flow through the clock tree, routing, fill and the GDS
merge (``make layout``), then run ``signoff run signoff/dbf.toml`` whole. R2
also wrote ``runs/signoff.csv`` (``--record``).

.. image:: dbf_routed_r2.png
   :width: 600

R1
--

R1 (layout of commit 2036625, with the RTL of 48345c4 and the bench of that
time) ended SIGNOFF FAIL with 20 checks passed. Its failures and their causes:

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause and fix
   * - bench, coverage, mutants, gatesim
     - ``run/test=full_scale: ... expected found 1 ... seen found 0``
     - A full-scale pair that is not rotated gives Re P = 2\ :sup:`23`, which
       wrapped at the detector CORDIC's 20-bit input. The product now enters at
       2\ :sup:`-5` (specification, CORDIC arithmetic).
   * - antenna
     - ``6 nets break an antenna rule: scan_in[4] on met4 ... (ratio 4922.41, at most 2773.88)``
     - The flow read the kit's cell abstract, which has no diffusion areas, and
       repaired against it. The flow now reads the sky130hd abstracts that
       sign-off reads; the same DEF read with them showed the six nets.
   * - drc
     - ``rule/npc.2: 7 of 'npc.2 : min. npc spacing ...'``
     - and2_0 abutting o21ai_0 and o21ai_1. and2_0 is now padded by one site
       at every legalisation, like the tie cell.
   * - electrical
     - ``96 pins over; worst u_dst_ram.u_macro/addr1[1] 0.6746 ns (at most 0.04)``
     - The SRAM views' 0.04 ns pin limit, which no cell meets. The pins are
       listed under ``[[timing.macro_pin]]`` and held to 1.2 ns.
   * - structure
     - ``2 constant outputs``, ``22 unread inputs``
     - The slave's fixed HREADYOUT and HRESP, and the AHB-Lite attributes and
       HWDATA bits that no register uses, listed under ``[[allow]]``.
   * - rtl
     - ``sync/fabric_rst_n: ... resets registers only asynchronously``
     - The design description called the fabric reset synchronous; it is an
       asynchronous reset with a synchronous release, and is now declared so.

The four-state check found ``cb_last`` unknown after reset until the first
pair; its flags are now reset.

R2
--

R2 (commit 92ec82d) ended::

    PASS  antenna      1 of 1 items passed, 168 s
    PASS  electrical   19 of 19 items passed, 253 s
    PASS  slack        48 of 48 items passed, 256 s
    PASS  gatesim      24 of 24 items passed, 307 s
    PASS  mutants      2 of 2 items passed, 496 s
    PASS  ir           2 of 2 items passed, 611 s
    PASS  lvs          11 of 11 items passed, 1102 s
    PASS  drc          3 of 3 items passed, 1902 s
    figures: ... power_mw=81.876 period_ns=12.5 setup_slack_ns=0.33146 hold_slack_ns=0.053681
    SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - setup slack, worst mode and corner (ns)
     - +0.281
     - +0.331
   * - hold slack, worst mode and corner (ns)
     - +0.038
     - +0.054
   * - antenna nets, DRC markers
     - 6, 7
     - 0, 0
   * - power (mW)
     - 81.7
     - 81.9

The project's own checks on R2's build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - PASS, all 8 chains shift 256 bits each; the cut chain fails
   * - ``check-xprop``
     - PASS, no control output unknown in 1,017 beam and 636 fabric cycles
   * - ``check-rc``
     - PASS, every layer's R and C within 5% of a fresh fit, worst 3.3%
   * - ``check-clocks``
     - PASS, utilisation 46.18%, skew and insertion delay within limits
   * - ``margins``
     - FAIL: the placement margin of 0.8 ns holds 92.3% of 377 near-critical
       endpoints (95th percentile of the loss 0.898 ns); bar 95%

Power and IR drop rest on the SRAMs' typical-only views and the 4 mW per
macro of the specification, so they are estimates. The SRAM interiors are
black boxes to DRC and LVS. Sign-off's ``utilisation_pct`` counts the core from
the cut rows (60.99%); the specified core of 2,570 by 1,710 um gives 46.18%.
A placement margin of 0.9 ns was tried once before the RC fit and made the
measured loss larger (95th percentile 1.07 ns); the margin miss stays open.
