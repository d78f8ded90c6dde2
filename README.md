# Hooghly-DBF

Hooghly-DBF is the dual-swath Doppler-compensated beamformer back end of a
multibeam survey sonar's receive processor. It takes one split-aperture pair of
beam samples per cycle from the FFT beam stage, removes each beam's Doppler
phase ramp with a tracking loop, and finds the bottom of each segment by the
interferometric zero crossing. The block `dbf` is implemented flat on sky130hd
at 80 MHz, with about 36,000 placed cells and seven SRAM macros, on a die of
2,538.24 x 1,700.76 um. Its derivative `dbf512`, for 512 beams a swath, is
built from the same RTL units and flow library, with ten SRAM macros on a die
of 3,045.24 x 2,038.76 um (section dbf512). Its speed grade `dbf512-90`
closes the same design at 90 MHz as a drop-in for `dbf512` at each release,
with its outline and pins, and is released (section dbf512-90). Release 1.5
of `dbf` and release 1.1 of `dbf512` and `dbf512-90` read STATUS bit 0 as
the interface specification gives it, so a read right after a COMMIT shows
the set pending.

| Routed layout (releases 1.0 and 1.1) | Release 1.3, spare clusters in green over the decap fill | Release 1.4, used spares in green and their new nets in yellow |
|---|---|---|
| ![Routed layout of dbf](runs/dbf_routed.png) | ![Release 1.3 with the spare clusters marked](runs/dbf-1.3_spares.png) | ![Release 1.4 with the used spares and new nets marked](runs/dbf-1.4_metal.png) |

## Sign-off

Every release of the three blocks is **signed off** by run U1: a clean
checkout of commit 1105f32 with an empty home folder and the locked limits in
place, `make signoff THREADS=8 SIGNOFF_FLAGS=--release`, from 08:24 to 13:32
UTC on 2026-12-25 (309 minutes). Commits after 2d0084e, from which the newest
releases are built, change only documents and run records. The run built every
release's layout with its ECOs, ran sign-off's whole run with the release bars
on each release one at a time, and ran every own check, negative case and
hand-off step of the three blocks: `172 passed, 0 failed`. Each final DEF
equals the release's checksum in the table. Nothing is on the pending list.
The run record is `runs/signoff-3.rst`.

| Release | Sign-off verdict | Final DEF checksum |
|---|---|---|
| `dbf` 1.0 | `SIGNOFF PASS dbf: 30 passed` | 6c2e9872140b2ded148eb64ca9df6caf |
| `dbf` 1.1 | `SIGNOFF PASS dbf-1.1: 31 passed` | 74102e71eb050cd314c6aa21f6b9f083 |
| `dbf` 1.3 | `SIGNOFF PASS dbf-1.3: 31 passed` | b02ab2021e775a592806fd094dfe0364 |
| `dbf` 1.4 | `SIGNOFF PASS dbf-1.4: 31 passed` | f2b3986293120325f434f5a4b57edbe3 |
| `dbf` 1.5 | `SIGNOFF PASS dbf-1.5: 31 passed` | f69e48fef4795885e142ed7f2187b0ae |
| `dbf512` 1.0 | `SIGNOFF PASS dbf512: 30 passed` | c5d4b4044193df214a0ff58446cfde8b |
| `dbf512` 1.1 | `SIGNOFF PASS dbf512-1.1: 31 passed` | cc97c82c45035a148e70c34347107961 |
| `dbf512-90` 1.0 | `SIGNOFF PASS dbf512-90: 31 passed` | b8d6b7918a68f8e34e2036d395162683 |
| `dbf512-90` 1.1 | `SIGNOFF PASS dbf512-90-1.1: 32 passed` | e96a3b0777c2993d85c0fcf353ab7ec1 |

## Releases

| Release | Built from | Change |
|---|---|---|
| 1.0 | commit dd73788 | first release |
| 1.1 | commit 54f74f4 | DISCARDS stops at 0xFFFF until a beam reset, as a functional ECO on 1.0's routed layout |
| 1.2 | commit 323734b | flow library split into library, kit and block files; layouts and views of 1.0 and 1.1 unchanged |
| 1.3 | commit 1f26f7d | 22 clusters of spare cells and decap fill added to 1.1's routed layout, no cell of 1.1 moved |
| 1.4 | commit ed554f0 | commit replaced flag in STATUS bit 2 and ID 0x0DBF0101, as a metal revision of 1.3 on its spares: no cell added, removed or moved, via3 to met5 unchanged |
| 1.5 | commit 2d0084e | STATUS bit 0 read with a COMMIT in the same cycle, so a read right after a COMMIT shows it pending, and ID 0x0DBF0201, as a metal revision of 1.4 on two more spares: no cell added, removed or moved, via3 to met5 unchanged |
| `dbf512` 1.0 | commit 44d584c | first release of the 512-beam derivative, ID 0xD5120001 (section dbf512) |
| `dbf512-90` 1.0 | commit 1b12a4f | first release of the 90 MHz speed grade of `dbf512`, a drop-in with `dbf512` 1.0's outline and pins (section dbf512-90) |
| `dbf512` 1.1 | commit 2d0084e | the STATUS read of release 1.5 and ID 0xD5120101, as a metal revision of `dbf512` 1.0 on nine of its spares |
| `dbf512-90` 1.1 | commit 2d0084e | the STATUS read of release 1.5 and ID 0xD5120101, as a metal revision of the grade's 1.0 on nine of its spares, a drop-in for `dbf512` 1.1 |

Release 1.0 stays buildable as it was. Its RTL, bench and constraints are
unchanged, and `make layout` rebuilds its `6_final.def` with the same checksum
as the release 1.0 run R7 (runs E1, F2 and L1). Release 1.1 is the patches in
`eco/1.1` applied to a copy of the sources, and the functional ECO of
`flow/functional_eco.tcl` on 1.0's final database (flow library guide,
section Functional ECO). The repository carries no release tag, so each
release is named by its commit.

Release 1.2 changes no design. The flow library in `flow/` names nothing of
`dbf` and serves the next sky130hd block unchanged. All that the kit decides
stands in `flow/kits/sky130hd.tcl`, and `dbf`'s settings, floorplan, pins,
power grid, clock tree, timing ECO and block-specific check parts stand in
`blocks/dbf` (flow library guide). The functional ECO stage now compares every
functional pin of each changed register before it edits the database.

Release 1.3 adds 22 clusters of 13 spare gates, a spare flip-flop and a tie
cell each (330 cells), and decaps on 98.6% of the free sites, to release 1.1's
final database, so that a later fix can be made in metal alone. Its function,
pins, abstract and clock trees are 1.1's. The spare ECO of
`flow/spare_eco.tcl` runs in `build/dbf-1.3`, and the release chain of the
root `Makefile` builds 1.0, then 1.1, then 1.3 (flow library guide, sections
How make finds the block and Spare ECO). The mix, the 400 um distance bound
and the count are derived in the Hooghly-DBF specification, section Spare
cells, and
the run record of D2 and M1 holds the figures (`runs/release-1.3.rst`).

Release 1.4 adds the commit replaced flag in STATUS bit 2 (write 1 to clear)
and the identifier 0x0DBF0101 as a metal revision of 1.3: the metal ECO of
`flow/metal_eco.tcl` maps the patched RTL's changed cones onto 23 of 1.3's
spares, `flow/metal_route.tcl` routes the 45 changed nets on met1 to met3
with every other net held, and no cell is added, removed, moved or resized.
The masks of via3, met4, via4 and met5 and every base layer are 1.3's, so
the revision changes li1 to met3 and their cuts only (flow library guide,
section Metal ECO; run record `runs/release-1.4.rst`). The flag is set by a
COMMIT that finds STATUS bit 0 set, also in the one cycle in which the
pending set is loaded for sending (Hooghly-DBF specification, section Commit
replaced flag, gives the reason and the case). The release chain builds 1.0,
1.1, 1.3 and then 1.4.

Release 1.5 reads STATUS bit 0 as the interface specification gives it: a
read returns bits 0 and 1 as they stand in its address phase, with bit 0
also set by a COMMIT whose data phase is that cycle, so the read in the
transfer right after a COMMIT shows the set pending (section Configuration
and commit). Releases 1.0 to 1.4 show bit 0 clear in that read, and a
segment started on it could take the old set. Its ID is 0x0DBF0201, the
second metal revision on 1.3's base layers. It is a metal revision of 1.4:
the metal ECO pairs 1.4's flag flip-flop with its register, takes the
release's directions in `eco/1.5/metal.txt`, and binds two spares, a NAND2
that gives pending or commit to the STATUS term of the read and an XOR2 as
the inverter in front of it, while 1.4's patch of ID bit 8 now serves bit 9.
Ten nets are routed again below via3, and no cell is added, removed, moved or
resized (flow library guide, section Metal ECO; run record
`runs/release-1.5.rst`). The bench's new test `commit_status` fails on 1.4
on ID and on STATUS bit 0 (`eco-bench-release`). The release chain builds
1.0, 1.1, 1.3, 1.4 and then 1.5.

![Release 1.5, used spares in green and their new nets in yellow](runs/dbf-1.5_metal.png)

In release 1.5's whole run with the release bars (T9, final DEF f69e48fe...),
`[frozen]` held 1.4's ports, pins, pin order, outline, placement, base layers,
clock tree and every shape of via3, met4, via4 and met5.

The figures of 1.0, 1.1 and 1.3 in the table below come from run M1, those of
1.4 from M2 and those of 1.5 from T8 and T9. Run U1 gave the same worst setup
and hold slack, power, IR drop, DRC count and coverage for each release, and
the same mutant figures except the control mutants of 1.1, 1.3 and 1.4: U1's
draws of these took `dbf_state` `pending_track[1]` stuck at 0, a known
survivor, so they caught 85% (17 of 20) where M1 and M2 caught 90%. Release
1.2's run L1, a clean checkout of commit 323734b, built GDS layouts and
hand-off views equal to those of B1, a clean build of commit c422d76, apart
from date stamps (`runs/release-1.2.rst`).

Every release of `dbf` is **signed off** by run U1 (section Sign-off), and
release 1.2 rebuilds 1.0 and 1.1 unchanged. Nothing of `dbf`, `dbf512` or
`dbf512-90` is on the pending list. The RTL of 1.0 is frozen at commit
091abf0.

| Target | Specification | 1.0 | 1.1 | 1.3 | 1.4 | 1.5 | Run |
|---|---|---|---|---|---|---|---|
| Setup, both clocks, both modes, every corner | 12.5 ns and 20 ns | worst slack +0.180 ns | +0.180 ns | +0.180 ns | +0.168 ns | +0.168 ns | M1, M2, T8 and T9 sign-off |
| Hold, both modes, every corner | 0.05 ns uncertainty | worst slack +0.138 ns | +0.138 ns | +0.138 ns | +0.138 ns | +0.138 ns | M1, M2, T8 and T9 sign-off |
| Throughput | 80 M pairs/s | 80.00 M pairs/s | 80.00 M pairs/s | 80.00 M pairs/s | 80.00 M pairs/s | 80.00 M pairs/s | M1, M2, T8 and T9, bench `workload` |
| Tracking loop latency | 15 cycles or fewer | 14 cycles (N = 12) | unchanged | unchanged | unchanged | unchanged | bench `loop` |
| Size | about 35,000 cells | 32,876 synthesized, 35,916 placed | 32,453 synthesized, 35,920 placed | 36,250 placed (330 spares and ties) | 36,250 placed, 23 spares now used | 36,250 placed, 25 spares now used | M1 and T7 |
| Die area (goal) | 4.26 to 4.33 mm2 | 4.317 mm2 | 4.317 mm2 | 4.317 mm2 | 4.317 mm2 | 4.317 mm2 | M1, M2, T8 and T9 sign-off |
| Utilisation | 48%, about 1.5:1 | 48.01%, core 2,518 x 1,679 um | 48.01% | 48.08%, decaps aside | 48.08%, decaps aside | 48.08%, decaps aside | M1, M2 and T8, `check-clocks` |
| Clock skew | 3% of the period | 0.265 ns beam, 0.040 ns fabric at ss | 0.265 ns beam, 0.039 ns fabric | 0.265 ns beam, 0.039 ns fabric | 0.265 ns beam, 0.054 ns fabric | 0.265 ns beam, 0.054 ns fabric | M1, M2 and T8, `check-clocks` |
| Scan | full scan, 8 chains | 8 chains shift, domains apart | the same chains | the same chains; the spare flip-flops `spare_00_flop_0` to `spare_21_flop_0` are the only flip-flops outside them | the same chains; the used spare `spare_17_flop_0`, which holds the flag, is outside them and untested by scan | the same chains; `spare_17_flop_0` still outside them | M1, M2 and T8, `check-scan` |
| Static IR drop | 3% per rail (54 mV) | 0.9 mV (0.05%), estimate | 0.9 mV, estimate | 0.9 mV, estimate | 0.9 mV, estimate | 0.9 mV, estimate | M1, M2, T8 and T9 sign-off |
| Power | | 81.6 mW on the workload, estimate | 81.599 mW, estimate | 81.601 mW, estimate (leakage +0.53 uW) | 81.607 mW, estimate | 81.607 mW, estimate | M1, M2, T8 and T9 sign-off |
| DRC, LVS, antennas | clean | clean | clean | clean, decaps included | clean | clean | M1, M2, T8 and T9 sign-off |
| Equivalence, RTL check, gate-level runs | pass | pass | pass, against the patched RTL | pass, against the patched RTL | pass, against the patched RTL | pass, against the patched RTL | M1, M2, T8 and T9 sign-off |
| Coverage | sign-off's bars | pass | pass | pass | pass | pass | M1, M2, T8 and T9 sign-off |
| Mutants caught | 85% of all, 70% of control | 96.7% (29 of 30), 85% (17 of 20) | 96.7% (29 of 30), 90% (18 of 20) | 96.7% (29 of 30), 90% (18 of 20) | 96.7% (29 of 30), 90% (18 of 20) | 96.7% (29 of 30), 85% (17 of 20) | M1, M2, T8 and T9 sign-off |
| Pre-route layer R and C | within 5% of the routed extraction | worst 2.0% | worst 2.0% | worst 2.0% | worst 2.0% | worst 2.0% | M1, M2 and T8, `check-rc` |
| Stage setup margins | 95% of endpoints within margin | synthesis 96.3%, placement 99.3%, clock tree 97.5% | no stages of its own | no stages of its own | no stages of its own | no stages of its own | M1, M2 and T8, `margins` |
| Hand-off timing models | within 20 ps of flat timing | within 5 ps at ss, tt, ff | within 5 ps at ss, tt, ff | within 5 ps at ss, tt, ff | within 4.4 ps at ss, tt, ff | within 4.4 ps at ss, tt, ff | M1, M2 and T8, `handoff` |
| Hand-off abstract | | | equal to 1.0's, byte for byte | equal to 1.1's, byte for byte | equal to 1.3's, with the pins in name order | equal to 1.4's, byte for byte | M1, M2 and T8, `next-eco-abstract` and `cmp` |
| Control outputs after reset | never unknown | none unknown | none unknown | none unknown | none unknown, STATUS known, on the RTL and both netlists | none unknown, STATUS known, on the RTL and both netlists | M1, M2 and T8, `check-xprop` |
| ECO: cells moved (goal) | 0 | | 0 | 0 | 0 | 0 | M1, M2, T8 and T9 sign-off, `frozen` |
| ECO: cells added (goal) | 1.1: the cone; 1.3: the clusters; 1.4 and 1.5: none | | 39 of at most 39 (35 removed) | 330 of at most 330 (none removed) | 0 of at most 0 (none removed or resized) | 0 of at most 0 (none removed or resized) | M1, M2, T8 and T9 sign-off |
| ECO: nets routed again (goal) | 1.1 and 1.3: at most 110; 1.4 and 1.5: their change lists | | 101 | 76 (22 tie nets, 54 neighbours) | 45 of at most 45 (the change list) | 10 of at most 10 (the change list) | M1, M2, T8 and T9 sign-off |
| Spares | about 1% of the placed cells, every flip-flop within 400 um of each master | | | 330 cells (0.92%), farthest flip-flop 333.9 um | 23 used (22 as gates, one buffer), 285 free | 25 used, 283 free | M1, M2 and T8, `next-eco-check-spares` |
| Decap fill | decaps wherever one fits | | | 162,166 decaps on 98.6% of the free sites | unchanged | unchanged | M1, M2 and T8, `reports/spare_eco.txt` |

Both correlation figures, the layer R and C and the stage margins, hold on the
same run as `SIGNOFF PASS`. Power and IR drop rest on the SRAMs' typical-only
views and 4 mW per macro, so they are estimates; so are the timing of paths
through the SRAMs and the timing models' minimum periods. The level is flat,
so flat timing across a hierarchy does not apply. The ECO's bounds are derived
in the run record of E1, 1.3's in that of D2 and M1, and 1.4's in
`runs/release-1.4.rst`.

Known weaknesses:

- Mutants survive in both releases. Analysis finds each equivalent to the RTL
  in every behaviour that the specification defines: `dbf_input`
  `frame_valid` without reset and `dbf_estimate_cordic` `busy` without reset
  (the reset synchroniser flushes both, and a stale value lands only in the
  clear sweep), `dbf_residual` `entry_mantissa` loaded on the inverted
  condition (the same value is held for all 256 pairs of a segment), and, in
  the draws that take it (1.0's and 1.5's, and 1.1's, 1.3's and 1.4's in run
  U1), `dbf_state` `pending_track[1]` stuck at 0 (the detector's
  write-back, from the same pair through a pipeline of equal length, lands in
  the same cycle).
- The bench checks that `in_ready` is 1 whenever fewer than 512 pairs are
  held, exactly, but bounds its fall only within 48 pairs. The interface
  specification now says when a pair stops being held (section Beam input),
  and the bench has not been tightened to it.
- The endpoints within a tenth of the period at sign-off hold their placement
  and clock tree margins at 82.7% (75 endpoints); the bar is on all endpoints
  (specification, Stage margins).
- The bench has not been run by its own runner on a gate-level netlist, since
  the kit's cell models race in Verilator; sign-off's gate-level runs pass on
  the synthesized and final netlists of both releases.
- The ECO's router moved the wires of ten nets that the patch did not touch,
  one of them a clock leaf, where the new wires needed their tracks. Sign-off
  counts them in `nets_rerouted`, and the clock tree's cells and sinks are
  unchanged.
- Wrapping SEGMENTS takes 16.8 million pairs, so it is the long test `wrap`
  (about a minute in the simulator, in CI and `make signoff`) rather than one
  of sign-off's twelve runs. It uses constant data on seeded segments only.
- The bench reads DISCARDS during traffic against any count of the last 40
  fabric cycles, four times the snapshot's refresh interval.
- The functional ECO's pin comparison compares a logic gate between a
  register's control pin and its source (such as the reset's scan-mode
  multiplexer) by its function and the source on each of its input pins. A
  correct ECO whose synthesis builds that logic differently, or whose router
  swapped the inputs of such a gate, stops the stage with a mismatch. `make eco-registers-bad` covers another kind of flip-flop. A
  control pin moved to another source was shown to stop the stage only by
  hand, on two edited netlists, and has no make target.
- The flow library has served one block. The guide's procedure for the next
  block has not been run on a second one.
- Release 1.4 reached the NAND, NOR, inverter, AOI, OAI, multiplexer,
  buffer and flip-flop spares in metal alone, with `base_layers` held; no
  XOR spare served in it. Release 1.5 used an XOR spare as an inverter, its
  B pin on the cluster's tie-high net, so an XOR spare has not yet served as
  an XOR.
- The spare distance bound takes the mean drive of the mix's gates at their
  slower edge (9.6 kOhm at ss). Release 1.4 measured it: delay holds (the
  worst path through a spare keeps 3.45 ns at ss), but the transition limit
  binds first. The NOR, AOI and OAI spares drive about 17 kOhm rising and
  the tapped layout cells 12 to 35 kOhm, so branches of 300 to 400 um
  reached up to 2.6 ns of slew against 1.2 ns until the binding estimated
  slew, used stand-ins and one spare buffer (`runs/release-1.4.rst`).
- Near `u_ahb` only cluster 17 lies within about 100 um of the logic, and
  release 1.4's fix of 23 spares had to reach clusters 13 and 16, 200 to
  340 um away. The slew estimate (`metal_slew_factor`) is a fit to this
  block's first routed 1.4 layout and has served one change.
- The metal stage matches nets and chooses patches by simulation on sample
  words, with a second set of samples as a check; only the equivalence
  proof of the final netlist decides. A wrong patch from another bit's cone
  passed the first set and was caught by the proof, and then by the second
  set (run W5).
- Release 1.4's cone holds two inverters of the same layout net where one
  would serve, since each changed read bit's patch makes its own.
- The flag also reports a replacement when a COMMIT meets the cycle in which
  the pending set is loaded for sending. The exact rule did not fit the
  spares within the bound (specification, section Commit replaced flag).
- The scan chains neither load nor observe the flag's flip-flop
  `spare_17_flop_0`; no fault simulation has counted what that costs.
- The worst beam-domain endpoint, the same scan-input port path as in 1.3,
  lost 12 ps in 1.4 without a changed net on it; the cause was not traced.
- 1.4's abstract lists the pins in another order than 1.3's, since its
  database is read back from DEF; `eco-abstract` compares it with the PIN
  blocks in name order.
- The kit's views give the decaps no capacitance, so their decoupling is not
  measured; sign-off's IR check is static. Their leakage is as the kit's
  typical Liberty gives it (0.0032 nW a cell).
- The spare stage's own report counts 55 nets whose wire length changed;
  sign-off counts 76 rerouted nets, which a comparison of the DEFs confirms.
- `dont_touch` on the spares is set in the database only; the DEF that the
  checks read does not carry it. Set on a flip-flop, it would stop a clock
  tree builder, which no later stage of this flow runs.
- The spare check's negative case takes the core as centred in the die.
- The release chain has been run with one functional, one spare and two
  metal releases, the second on the first.
- The metal stage's random samples missed the change of STATUS bit 0 in
  every start at 16,384 samples and in two of three at 131,072 (runs T2 and
  T3), since it shows only where a STATUS read meets a COMMIT's data phase. Each release names that
  case in its directions as directed samples. Release 1.5's moves and rewire
  name nets and cells of 1.4's netlist and hold for that start alone; the
  stage's comparison of every register and the equivalence proof of the
  final netlist check them.
- Of the spares within 200 um of the slave only one XOR2 was free for
  release 1.5, so its NAND2 stands 329 um from the read's `nand3_1` and its inputs come from two
  `inv_1` cells over 430 to 490 um of wire. Their slews reach 1.10 and
  1.07 ns at ss against the limit of 1.2 ns.
- The slew estimate does not see the four-high stack of an `a2111oi_1`,
  whose net reached 1.46 ns against 1.2 ns in `dbf512` 1.1's first routed
  run (T4). The release's directions keep spare inputs off such drivers; the
  estimate itself is unchanged.

## dbf512

`dbf512` is the 512-beam derivative of `dbf`: the function of release 1.4
in its release 1.0 and that of release 1.5 from its release 1.1, with 512
beams in each swath (`in_beam[8:0]`, `cb_beam[8:0]`), an 18-bit segment tag,
beam bit 8 in detection bit 50, 1,024 beam states in six banked 512 x 32
macros (ten macros in all), ID 0xD5120001 in release 1.0 and 0xD5120101 in
release 1.1, and the commit replaced flag under the exact rule, clear in a load cycle (Hooghly-DBF specification
and interface specification, parts Derivative dbf512). It is built from the
same RTL units as `dbf`, shared by parameters, with the register file and
crossings in `units` (flow library guide, section Shared RTL), and from its
own block folder `blocks/dbf512` through the same flow library.

| Routed layout, run C4 | Global-route congestion of C4 (red is full; the macros read full) |
|---|---|
| ![Routed layout of dbf512, run C4](runs/dbf512_routed.png) | ![Routing congestion of dbf512, run C4](runs/dbf512_congestion.png) |

Its RTL is frozen at commit f0077bf, and the outline is derived from the
measured routed area (specification, section RTL freeze of dbf512): core
3,025 x 2,017 um, die 3,045.24 x 2,038.76 um = 6.209 mm2, which the locked
limits hold to 6.157 to 6.260 mm2 (47.6% to 48.4% utilisation). The runs are
recorded in `runs/dbf512-1.rst` (first pass and freeze) and
`runs/dbf512-2.rst` (closure and release).

Both releases of `dbf512` are **signed off** by run U1 (section Sign-off).
Release 1.0 is built from commit 44d584c. Its figures come from the closure
layout C4 (final DEF c5d4b4044193df214a0ff58446cfde8b) and sign-off's whole
runs R1 (`--record`) and R2 (`--release`) on it. Nothing is on the pending
list.

Release 1.1 of `dbf512` takes the STATUS read of `dbf` release 1.5 and ID
0xD5120101, as a metal revision of 1.0 on nine spares of clusters 62 and 63,
with 18 nets routed again below via3 (run record `runs/release-1.5.rst`).
Its patches in `eco/dbf512/1.1` switch the block to the shared register
unit, whose copy of release 1.0 stays in `rtl/dbf512-1.0`, so 1.0 still
rebuilds to c5d4b404. Its directions keep spare inputs off `a2111oi_1`
drivers, whose slew the stage's estimate understates.

![dbf512 release 1.1, used spares in green and their new nets in yellow](runs/dbf512-1.1_metal.png)

Release 1.1's figures come from run T8 and from T9, its whole run with the
release bars (final DEF cc97c82c45035a148e70c34347107961): hand-off models
within 8.7, 3.7 and 1.2 ps of the flat block at ss, tt and ff, the abstract
equal to 1.0's with the pins in name order, setup at ss +0.436 ns, hold at ff
+0.136 ns and power 102.46 mW (estimate), as in 1.0. Run U1 gave the same
sign-off setup, hold, power and IR drop for both releases.

The closure layout C4 differs from the first pass (N6) in five ways, each
taken to its cause in `runs/dbf512-2.rst`:

- Synthesis runs with a setup margin of 1.85 ns and the clock tree stage
  with 0.40 ns, derived from the stage margin report (1.60 ns held 94.1% of
  endpoints on N6, and 1.75 ns moved the netlist).
- Each scan chain's ports stand on the south edge by the chain: the longest
  distance from a chain end to its port fell from 2,895 to 1,262 um.
- The library's clock tree stage builds both trees with a skew bound of
  0.375 ns. At 0.15 ns the builder's own reserve took the whole bound and it
  padded every branch: the beam-clock insertion at ss fell from 3.383 to
  3.033 ns and the skew from 0.297 to 0.202 ns.
- The timing ECO buffers input ports before it repairs, not after.
- The placement stage derives the spare count from the grid.

The hand-off read-back had missed by 55 ps on N6. The hand-off constraints
had been written with the SPEF read after the SDC, so the port budgets named
a reference register chosen on unextracted latencies, and the read-back
compared an output path in the layout tool with an input path in the timer.
The two tools price an output budget's reference register differently (the
layout tool at its early latency with the shared clock path credited, the
timer and sign-off at its late latency), which shows only where the worst
path is an output, as the far scan ports made it in `dbf512`. The read-back
now compares register endpoints by slack and outputs by arrival, within the
same 50 ps, and lists both output slacks. The fix also gives the hand-off
constraints of `dbf`'s releases other reference registers; their layouts are
unchanged. The layout tool's worst setup at ss
against sign-off's is +0.182 against +0.180 ns for `dbf` and +0.437 against
+0.436 ns for `dbf512` (C4).

Known weaknesses of `dbf512`:

- Power is 102.5 mW on the workload (estimate), above the plan's 90 to
  95 mW. The ten SRAMs take 59.6 mW of it, 40 mW as the fixed 4 mW per macro
  of the limits; the difference from the plan and from `dbf` lies in the
  three added macros and the wider state logic (specification, section Power
  of dbf512).
- Chains 1 and 6 keep ends 1,069 to 1,262 um from their ports. Chain 1's
  nearest free stretch of the south edge is the clock channel, which no other
  pin may share, and chain 6's U ends high in the east of the band. The scan
  check now reports each end's distance beside the least that its slice
  allows (worst 883.5 um beyond it on `dbf512`, 869.7 um on `dbf`'s
  releases) but bounds it only for `dbf512-90`, since the released layouts
  keep their chain order and checksums.
- The slice centres that choose each scan chain's stretch of the south edge
  are taken from placed chains and written into `blocks/dbf512/pins.tcl`, so a
  change that moves the placement much needs them again.
- The SRAMs' falling clock edge, which launches their read data, sets the
  routed beam-clock skew (0.202 ns at ss), and the tree builder balances only
  the rising edge.
- The congestion picture comes from a global route of the clock tree
  database by the drawing tool with the route stage's layers and
  adjustments, since the router's guides carry no usage; its usage is 1 to 8%
  off the router's per layer (per-gcell correlation 0.94 to 0.97).
- The layout tool and sign-off price an output budget's reference register
  differently, by up to 0.2 ns at ss; the timing ECO steers by the layout
  tool's, the lower figure.
- Decaps go in at the timing ECO, before detailed routing, not at
  placement, because a fill there would take the sites that the clock tree
  and repair need (specification, section Spare cells and decaps of dbf512).
- Code repeats where a frozen release keeps its own copy: `units` against
  release 1.0's register file and crossings (held in step by `make in-step`),
  and `dbf512`'s top, bench, scan harness and four-state bench against
  `dbf`'s.
- The registered interlock delays a fetch that a write-back held by one
  cycle; an assertion holds its safety, not a proof.

| Target | Specification | dbf512 release 1.0 | Run |
|---|---|---|---|
| Setup, both clocks, both modes, every corner | 12.5 ns and 20 ns | worst slack +0.436 ns (layout tool +0.437 ns) | R1 and R2 sign-off |
| Hold, both modes, every corner | 0.05 ns uncertainty | worst slack +0.136 ns | R1 and R2 sign-off |
| Placed setup at ss | within about 5% of the period | +0.614 ns with the fitted layer RC (N2's +0.70 ns had no layer RC) | C4, `reports/3_place_timing.rpt` |
| Throughput | 80 M pairs/s | 80.00 M pairs/s | R1, bench `workload` |
| Rated load with random stalls | bit exact at 76.8 M pairs/s | bit exact | R1, bench `rate` |
| Size | about 38,000 placed cells | 33,352 synthesized, 37,677 placed (1,577 spare and tie cells), 38,312 routed | C4 |
| Utilisation | 48%, about 1.5:1 | 47.75% placed, 47.94% routed | C4, `check-floorplan`, `check-clocks` |
| Die area (goal) | 6.157 to 6.260 mm2 | 6.209 mm2 | R1 and R2 sign-off |
| Spares | every flip-flop within 230 um of each kind | 83 clusters (count derived by the stage), farthest 183.0 um | C4, `check-spares` |
| Decap fill | decaps wherever one fits | 228,840 decaps, placed by the timing ECO | C4, `check-spares` |
| Pre-route layer R and C | within 5% of the routed extraction | fitted to N4, worst 1.3% on C4 | C4, `check-rc` |
| Clock skew | 3% of the period | 0.202 ns beam, 0.074 ns fabric at ss; beam insertion 3.033 ns | C4, `check-clocks` |
| Scan | full scan, 8 chains, domains apart | 8 chains shift 256 bits each; chain ends at most 1,262 um from their ports | C4, `check-scan` |
| Control outputs after reset | never unknown | none unknown, RTL and netlists | C4, `check-xprop` |
| Stage setup margins | 95% of endpoints within margin | synthesis 97.0% (1.85 ns), placement 95.7% (0.65 ns), clock tree 99.2% (0.40 ns) | C4 and R1, `margins` |
| Hand-off timing models | within 20 ps of flat timing | within 10.0 ps at ss, 3.7 ps at tt, 1.8 ps at ff | C4, `handoff` |
| Hand-off read-back | within 50 ps of the layout tool | register slacks within 1 ps, output arrivals within 2 ps | C4, `handoff` |
| Static IR drop | 3% per rail (54 mV) | 0.89 mV (0.05%), estimate | R1 sign-off |
| Power | | 102.5 mW on the workload, estimate | R1 sign-off |
| Coverage | sign-off's bars | 99.8% of lines, 99.1% of branches | R1 sign-off |
| Mutants caught | 85% of all, 70% of control | 96.7% (29 of 30), 90% (18 of 20); the survivors are those of `dbf`, judged equivalent | R1 sign-off |
| DRC, LVS, antennas | clean | clean | R1 and R2 sign-off |

## dbf512-90

`dbf512-90` is the 90 MHz speed grade of `dbf512`: the same function, ports,
register map and ID at each release (0xD5120001 in 1.0, 0xD5120101 in 1.1), bit exact on the same model and bench, with
the beam clock at 11.11 ns and 0.333 ns setup uncertainty. It takes 90 M
pairs/s at one pair a cycle and is rated for 86.4 M pairs/s, 84.4 kS/s a
beam (Hooghly-DBF specification, part Speed grade dbf512-90; interface
specification, section Speed grade dbf512-90). It is a drop-in for `dbf512`
at the same release: the same outline, macro places and pins, to the nanometre. Its
block folder `blocks/dbf512-90` sources `dbf512`'s settings, floorplan and
grid and sets what differs: the functional constraints
`constraints/dbf512-90_func.sdc`, the stage margins, the tree builder's skew
bound, the RTL package file that turns `READY_FROM_STATE` on, the pins from
the table of 1.0's abstract and the chains' ends at their ports (flow
library guide, sections A speed grade of a block and Pins of another block).
Build it with `make BLOCK=dbf512-90 TARGET`.

![Routed layout of dbf512-90 release 1.0, run G5](runs/dbf512-90-1.0_routed.png)

**Closed:** releases 1.0 and 1.1, both **signed off** by run U1 (section
Sign-off). Release 1.0 is built from commit 1b12a4f on the RTL frozen at
82333a6. Its release layout is run G5 (final DEF
b8d6b7918a68f8e34e2036d395162683), and its figures come from G5R1
(`--record`, every own check and negative case among its steps) and G5R2,
sign-off's whole run with `--release` on the same build. Nothing is on the
pending list. The runs are recorded in `runs/dbf512-90-1.rst` (first step to
first full pass) and `runs/dbf512-90-2.rst` (closure and release).

- Pins: every signal pin takes the layer and rectangle of `dbf512` release
  1.0's from `blocks/dbf512-90/dbf512-1.0_pins.txt`, a table of 1.0's
  abstract written by `make BLOCK=dbf512-90 pin-reference`. `make
  check-pins` compares the grade's abstract with it pin by pin and the
  outline (all 321 pins equal on G5, against 74 on the first full pass G4),
  `check-pins-bad` moves one pin by one track and is caught, and
  `check-pins-reference` compares the table with `dbf512`'s own abstract.
- Scan: each chain begins and ends at the flip-flops of its slice nearest its
  ports (setting `scan_ends_at_ports`), and the scan check bounds each end at
  100 um beyond the least distance that its slice allows: worst 11.0 um on
  G5, against 976.5 um on G4; the chains in the old order are caught.
- Stage margins derived again on G5: synthesis 2.0 ns holds 96.9% (spare
  0.293 ns), placement 0.65 ns 96.4% (spare 0.083 ns), clock tree 0.40 ns
  99.1% (spare 0.120 ns).
- Synthesized and placed at 11.11 ns (run G1, release 1.0's RTL), every group
  of paths met, the tracking loop's stages by more than 1.4 ns placed, so
  the loop kept its 14 stages unchanged. One RTL change, a parameter of the
  shared input unit taken from the grade's package: `in_ready` is formed
  from the held count and a registered enable, so it depends on registered
  state alone and is 1 in the same cycles as in `dbf512` (specification,
  section RTL for 90 MHz).
- Hand-off views from `make BLOCK=dbf512-90 handoff`: abstract, GDS, Liberty
  models at ss, tt and ff (within 8.6, 3.5 and 3.2 ps of the flat block),
  netlists, parasitics and constraints; the integration notes' section Speed
  grade dbf512-90 says what differs for the top (clock, rates, `in_ready`'s
  timing, insertion delay, power).

Release 1.1 of the grade takes the same patches (`ECO_DIR := eco/dbf512`)
and is a metal revision of the grade's 1.0 on nine spares of clusters 68, 69
and 83, with 22 nets routed again below via3. It keeps 1.0's outline and
pins, so it is a drop-in for `dbf512` 1.1 as 1.0 is for `dbf512` 1.0.

![dbf512-90 release 1.1, used spares in green and their new nets in yellow](runs/dbf512-90-1.1_metal.png)

Release 1.1's figures come from run T8 and from T9, its whole run with the
release bars (final DEF e96a3b0777c2993d85c0fcf353ab7ec1): hand-off models
within 6.0, 2.7 and 1.6 ps of the flat block, setup at ss +0.915 ns, hold at
ff +0.135 ns and power 110.53 mW (estimate), as in 1.0. Its faults check
plants the grade's count fault in 1.1's own copy of the sources. Run U1 gave
the same sign-off setup, hold, power and IR drop for both releases.

**Open:** the held count still takes `in_valid` through its adder (it meets
with +1.088 ns routed); the synthesized cell count moves by several percent
with small changes (34,125 to 35,857 cells over G2 to G4); the beam chains'
ends lie 497 to 978 um from their pins, the least that their slices allow,
since the south macro row stands between the pins and the logic; power is
110.5 mW (estimate), 8% above `dbf512`'s; `in_ready` leaves the block about
0.5 ns later than in `dbf512` (integration notes). `make margins` judges
whatever sign-off run the build folder holds, so its verdict counts only
after sign-off's whole run on the same layout, as `make signoff` orders it.
The hand-off's SPEF copies keep their sources' times cut to whole seconds, so
make takes the views for out of date and writes them again, with the same
content, before each later step that reads them (`handoff-bad`,
`handoff-readback-bad`, `check-pins`, `check-pins-bad`); this holds for
every block and costs about 20 s a step.

| Target | Specification | dbf512-90 release 1.0 | Run |
|---|---|---|---|
| Setup, both clocks, both modes, every corner | 11.11 ns and 20 ns | worst slack +0.915 ns (func ss), +2.961 ns (shift ss) | G5R1 |
| Hold, both modes, every corner | 0.05 ns uncertainty | worst slack +0.135 ns | G5R1 |
| Placed setup at ss | within about 5% of the period | +1.372 ns | G5, `reports/3_place_timing.rpt` |
| Throughput | 90.0 M pairs/s | 90.01 M pairs/s | G5R1, bench `workload` at 11.11 ns |
| Tracking loop latency | 14 cycles | 14 cycles, loop stages +0.914 ns or more routed | G5R1, bench `loop`, `make groups` |
| Size | about 39,000 placed cells, at most 78,000 | 35,190 synthesized, 39,832 placed, 40,698 routed | G5 |
| Outline | die area 6.166 to 6.269 mm2 | 3,045.24 x 2,038.76 um, 6.209 mm2, `dbf512` 1.0's | G5R1, `check-pins` |
| Pins | a drop-in for `dbf512` 1.0 | all 321 pins equal to 1.0's | G5R1 steps, `check-pins` |
| Utilisation | 48%, about 1.5:1 | 47.93% placed, 48.09% routed | G5, `check-floorplan`, `check-clocks` |
| Clock skew | 3% of the period, 0.333 ns | 0.240 ns beam, 0.097 ns fabric at ss | G5, `check-clocks` |
| Clock insertion | 30% of the period, 3.33 ns | 2.978 ns beam at ss | G5, `check-clocks` |
| Stage setup margins | 95% of endpoints within margin | synthesis 96.9% (2.0 ns), placement 96.4% (0.65 ns), clock tree 99.1% (0.40 ns) | G5R1, `margins` |
| Scan | full scan, 8 chains, domains apart, ends near their ports | 8 chains shift 256 bits each; ends at most 11.0 um beyond their least distance, bound 100 um | G5R1, `check-scan` |
| Spares | every flip-flop within 230 um of each kind | 84 clusters, farthest 184.2 um | G5R1, `check-spares` |
| Pre-route layer R and C | within 5% of the routed extraction | `dbf512`'s fit, worst 1.3% on G5 | G5R1, `check-rc` |
| Hand-off timing models | within 20 ps of flat timing | within 8.6 ps at ss, 3.5 ps at tt, 3.2 ps at ff | G5R1, `handoff` |
| Static IR drop | 3% per rail (54 mV) | 0.93 mV, estimate | G5R1 sign-off |
| Power | about 110 mW | 110.53 mW on the workload, estimate | G5R1 sign-off |
| Coverage | sign-off's bars | 99.8% of lines, 99.1% of branches | G5R1 sign-off |
| Mutants caught | 85% of all, 70% of control | 96.7% (29 of 30), 90% (18 of 20) | G5R1 sign-off |
| DRC, LVS, antennas | clean | clean | G5R1 sign-off |

## Tools

Sign-off is the installed command `signoff`, which this project needs and does
not contain; only its verdict `SIGNOFF PASS` signs the block off. The team's
synthesis, layout, simulation and equivalence tools are described, with their
versions and the step that each runs, in Team tools, in the `tools` folder.
Extraction runs in OpenROAD, the GDS merge in KLayout, and the hand-off
read-back in OpenSTA.

## Test

The test command, which `.ci/run` calls:

    make ci

It runs the steps of the three blocks `dbf`, `dbf512` and `dbf512-90` side
by side, with each line marked by its block, and closes with one count. For
each block it runs the sign-off groups that need only the sources (lock,
design, bench, coverage and mutants), the flow
through placement, the equivalence proof of the placed
netlist, sign-off's early run on the placed DEF, and the floorplan and scan
check with its negative case. For `dbf` it also proves its shared register
and crossing units equal to release 1.5's copies (`make in-step`) and shows
the proof failing against release 1.0's (`make in-step-bad`). For release 1.1
it applies the patches and runs sign-off's lock, design and bench on the
patched copy, the new `discards` test on 1.0's RTL, which must fail on
DISCARDS, and the long `wrap` test. For release 1.3 it copies 1.1's sources
and runs sign-off's lock, design and bench on them. For release 1.4 it
applies its patches to 1.3's sources, runs sign-off's lock, design and bench
on them, and the new `replaced` test on 1.3's RTL, which must fail on ID and
STATUS bit 2. For release 1.5 it does the same on 1.4's sources, with the new
`commit_status` test on 1.4's RTL, which must fail on ID and STATUS bit 0.
For release 1.1 of `dbf512` and of `dbf512-90` it applies the patches of
`eco/dbf512/1.1` to 1.0's sources, runs sign-off's lock, design and bench on
them, and `commit_status` on 1.0's RTL at the block's beam clock. It needs `signoff`, the four team tools, Verilator, OpenROAD,
OpenSTA and `patch`. In a clean clone of commit 6a13b36 with an empty home
folder, `.ci/run` passed (`32 passed, 0 failed`: 16 steps of `dbf`, 8 of
`dbf512`, 8 of `dbf512-90`) in 14 minutes 12 seconds, with run U1 beside it
on the same machine.

## Build

| Target | Result |
|---|---|
| `make tech` | run-time copies of the kit's views, cell lists and layer RC under `build/dbf/tech` |
| `make synth` | `1_synth.v` and per-unit cell counts |
| `make floorplan` | `2_floorplan.odb` and `.def` |
| `make place` | `3_place.odb`, `.def`, `.v` and the scan chain list |
| `make cts` | `4_cts.odb` and `.def` |
| `make route` | `5_route.odb` and `.def`, and the extraction at ss, tt and ff |
| `make eco` | `5_eco.odb` and `.def`, the timing ECO on the routed extraction |
| `make final`, `make layout` | `6_final.odb`, `.def`, `.v`, `.gds` and the final timing report |
| `make picture`, `make picture-final` | the placed and routed layout as PNG |
| `make equivalence` | proof of `3_place.v` against the RTL |
| `make check-floorplan` | the floorplan and scan targets held to the placed DEF |
| `make handoff` | GDS, LEF abstract, Liberty models at ss, tt and ff, netlists, SPEF, SDC of each mode, read back and compared (`build/dbf/handoff`) |
| `make signoff` | every block: `dbf`'s releases 1.0, 1.1, 1.3, 1.4 and 1.5, `dbf512` 1.0 and 1.1 and `dbf512-90` 1.0 and 1.1, the layouts side by side, then the whole sign-off runs one at a time, every own check and the hand-off views, with one count |
| `make BLOCK=dbf512 TARGET` | any target on `dbf512` in `build/dbf512` (`make BLOCK=dbf512 check-spares` holds its spares and decaps) |
| `make BLOCK=dbf512-90 TARGET` | any target on the speed grade `dbf512-90` in `build/dbf512-90` |
| `make groups`, `make paths PATHS_TO='PIN ...'` | worst setup slack by register group, placed and final; the worst placed path to each named endpoint |
| `make in-step`, `in-step-bad` | `dbf`'s shared register and crossing units proved equal to release 1.5's copies, and shown to differ from release 1.0's |
| `make eco-registers-bad` | release 1.1: the functional ECO stage stopped by a changed register mapped to another kind of flip-flop |
| `make eco-layout` | release 1.1: the patched copy in `build/dbf-1.1/src`, its synthesis and the functional ECO on 1.0's `6_final.odb`, with `6_final.odb`, `.def`, `.v`, `.gds` in `build/dbf-1.1` and the change list in `reports/functional_eco.txt` |
| `make signoff-eco-full`, `eco-equivalence` | release 1.1's whole sign-off run and the equivalence proof of its final netlist |
| `make eco-check-scan` and the other `eco-` checks, `eco-handoff` | own checks and hand-off views of release 1.1, each with its `-bad` negative case |
| `make eco-bench-release`, `eco-wrap`, `eco-picture` | the new test on 1.0's RTL, the long wrap test, and the ECO's new cells as PNG |
| `make next-eco-layout` | release 1.3: the copied sources, their synthesis and the spare ECO on 1.1's `6_final.odb`, in `build/dbf-1.3`, with the cluster and decap list in `reports/spare_eco.txt` |
| `make next-signoff-eco-full`, `next-eco-equivalence` | release 1.3's whole sign-off run and the equivalence proof of its final netlist |
| `make next-eco-check-spares`, `next-eco-check-floorplan` and the other `next-eco-` checks, `next-eco-handoff`, `next-eco-abstract` | own checks and hand-off views of release 1.3, each with its `-bad` negative case, and the comparison of its abstract with 1.1's |
| `make next-eco-picture` | release 1.3 with the spare clusters marked, as PNG |
| `make next-next-eco-layout` | release 1.4: the patched copy in `build/dbf-1.4/src`, its synthesis and spare-kind synthesis, and the metal ECO on 1.3's `6_final.odb`, with the spares used in `reports/metal_eco.txt`, the change list in `reports/metal_changes.txt` and the counts and mask list in `reports/metal_finish.txt` |
| `make next-next-signoff-eco-full`, `next-next-eco-equivalence` | release 1.4's whole sign-off run and the equivalence proof of its final netlist |
| `make next-next-eco-check-metal`, `next-next-eco-metal-bad` | timing through 1.4's used spares, and the metal ECO stopped by a cone that needs more XOR spares than the design holds |
| `make next-next-eco-check-spares` and the other `next-next-eco-` checks, `next-next-eco-handoff`, `next-next-eco-abstract`, `next-next-eco-bench-release`, `next-next-eco-picture` | own checks and hand-off views of release 1.4, each with its negative case, the comparison of its abstract with 1.3's, the new test on 1.3's RTL, and the picture |
| `make next-next-next-eco-layout` and the other `next-next-next-eco-` targets | release 1.5: the patched copy in `build/dbf-1.5/src` and the metal ECO on 1.4's `6_final.odb` with the directions of `eco/1.5/metal.txt`, its whole sign-off run, equivalence proof, own checks, hand-off views, abstract comparison, `commit_status` on 1.4's RTL and picture, as for 1.4 |
| `make BLOCK=dbf512 eco-layout` and the other `eco-` targets, also with `BLOCK=dbf512-90` | release 1.1 of the block: the patched copy in `build/dbf512-1.1/src` (`build/dbf512-90-1.1/src`) and the metal ECO on 1.0's `6_final.odb`, and the same steps as for `dbf` 1.5 |
| `make check-scan`, `check-xprop`, `check-rc`, `check-clocks`, `margins`, `handoff` | own checks, each with a `-bad` negative case |
| `make BLOCK=dbf512-90 check-pins`, `check-pins-bad`, `check-pins-reference`, `pin-reference` | the grade's abstract against the table of `dbf512` 1.0's pins and outline, its negative case with one pin moved by a track, the table against `dbf512`'s own abstract, and the table written again from it |
| `make fit-rc` | a new layer RC fit from the routed extraction (`blocks/dbf/layer_rc_fitted.tcl`) |

The root `Makefile` names the blocks, each block's `block.mk` its build
folder, design file and releases with the kind of each ECO, and the root
includes the flow library's `flow/blocks.mk` and `flow/flow.mk`. `BLOCK`
picks the block, `dbf` by default. Each release's make
runs the targets of the release after it with the prefix `eco-`, and those of
later ones with `next-`. Stages are redone when their inputs' content changes. Set
`THREADS` to pin the thread count (default 4) and `BUILD` for another build
folder. `SIGNOFF_FLAGS`
passes `--release` or `--record` to sign-off's whole run.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes, flow library guide |
| `rtl/` | SystemVerilog, one module or package per file: the units shared by both blocks, parameterized, `dbf`'s top and release 1.0's register file and crossings, `dbf512`'s top and its grade package of release 1.0, and in `rtl/dbf512-1.0` the register file that `dbf512` 1.0 and `dbf512-90` 1.0 were built with |
| `units/` | shared forms of the register file and crossings with release 1.5's function, which release 1.1 of `dbf512` and `dbf512-90` uses |
| `tb/` | self-checking testbenches and bit-exact reference models of both blocks |
| `constraints/` | constraints of the `func` and `shift` modes, which both blocks use, and the speed grade's `func` constraints |
| `flow/` | the flow library: technology set-up, layout stages, functional and spare ECOs, extraction, checks and hand-off views; the sky130hd kit file in `flow/kits` |
| `blocks/dbf512-90/` | the speed grade's design file, make settings, settings, RTL package file, floorplan and grid that source `dbf512`'s, its pins and the table of `dbf512` 1.0's pins that they take |
| `blocks/dbf512/` | `dbf512`'s design file, make settings, settings, macro placement, pins, power grid, clock tree, floorplan rules, layer RC fit, scan harness and four-state bench |
| `blocks/dbf/` | `dbf`'s make settings, settings, macro placement, pins, power grid, clock tree, timing ECO, floorplan rules, layer RC fit, scan harness and four-state bench |
| `tests/` | the scan shift bench; `tests/cases` holds the edits that make each negative case (no test file is taken from elsewhere, so there is no `tests/fixtures`) |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations of `dbf`'s releases, of `dbf512` and of `dbf512-90`, their locked limits, pending items |
| `eco/` | each release's patches against the sources before it, with a functional ECO's list of changed registers, a metal ECO's directions (`metal.txt`) and its own tests (release 1.3 takes none); `eco/dbf512/1.1` serves `dbf512` and `dbf512-90` |
| `runs/` | run table, run records, pictures and recorded sign-off figures |
