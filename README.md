# Hooghly-DBF

Hooghly-DBF is the dual-swath Doppler-compensated beamformer back end of a
multibeam survey sonar's receive processor. It takes one split-aperture pair of
beam samples per cycle from the FFT beam stage, removes each beam's Doppler
phase ramp with a tracking loop, and finds the bottom of each segment by the
interferometric zero crossing. The block `dbf` is implemented flat on sky130hd
at 80 MHz, with about 34,000 cells and seven SRAM macros.

![Routed layout of dbf](runs/dbf_routed.png)

## Status

The block is **signed off**: the whole sign-off run R2 on the routed layout
and GDS of commit 92ec82d ended `SIGNOFF PASS dbf: 29 passed`. One target of
the project's own is **open**: the placement stage's setup margin holds 92.3%
of the near-critical endpoints, under the 95% bar (`signoff/pending`). The
RTL is frozen at commit 091abf0. The figures below come from run R2 on commit
92ec82d unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Beam and fabric clocks, setup, all modes and corners | 12.5 ns and 20 ns | worst slack +0.331 ns | R2 sign-off |
| Hold, all modes and corners | 0.05 ns uncertainty | worst slack +0.054 ns | R2 sign-off |
| Throughput | 80 M pairs/s | 80.00 M pairs/s | bench `workload` |
| Tracking loop latency | 15 cycles or fewer | 14 cycles (N = 12) | bench `loop` |
| Size | about 35,000 cells | 30,986 synthesized, 34,355 routed | R2 |
| Utilisation | 48% | 46.18% of the specified core | R2, `check-clocks` |
| Outline | about 1.5:1 | core 2,570 x 1,710 um (1.50:1) | R2 |
| Scan | full scan, 8 chains | 8 chains shift, domains apart | R2, `check-scan` |
| Static IR drop | 3% per rail | pass (estimate: typical SRAM views) | R2 sign-off |
| Power | | 81.9 mW on the workload (estimate) | R2 sign-off |
| DRC, LVS, antennas | clean | clean | R2 sign-off |
| Equivalence, RTL check, gate-level runs | pass | pass | R2 sign-off |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | pass | R2 sign-off |
| Pre-route layer R and C | within 5% of the fit | worst 3.3% | R2, `check-rc` |
| Stage setup margins | 95% of endpoints within margin | synthesis 100%, placement 92.3%, clock tree 99%+ | R2, `margins` |
| Control outputs after reset | never unknown | none unknown | `check-xprop` |

Five mutants of the 30 drawn over all modules and several of the control draw
survive (the sign-off report lists them); each still needs a better test. The
level is flat, so flat timing across a hierarchy does not apply. The power
grid's drop and the power rest on the SRAMs' typical-only views and 4 mW per
macro, so they are estimates.

## Test

The test command, which `.ci/run` calls:

    make ci

It runs the sign-off groups that need only the sources (lock, design, bench,
coverage, mutants), the flow through placement, the equivalence proof of the placed
netlist, sign-off's early run on the placed DEF, and the floorplan check with
its negative case. It needs the sign-off command `signoff`, the four team tools
(see `tools/README.rst`), Verilator, OpenROAD and OpenSTA.

## Build

| Target | Result |
|---|---|
| `make tech` | run-time copies of the kit's views under `build/dbf/tech` |
| `make synth` | `build/dbf/1_synth.v` and per-unit cell counts |
| `make floorplan` | `2_floorplan.odb` and `.def` |
| `make place` | `3_place.odb`, `.def`, `.v` and the scan chain list |
| `make picture` | the placed layout as a PNG |
| `make equivalence` | proof of `3_place.v` against the RTL |
| `make check-floorplan` | the floorplan and scan targets held to the placed DEF |
| `make cts`, `make route`, `make layout` | clock tree, routing, and the final database, netlist and GDS |
| `make signoff` | the layout, the whole sign-off run and every own check |
| `make check-scan`, `check-xprop`, `check-rc`, `check-clocks`, `margins` | own checks, each with a `-bad` negative case |

Stages are redone when their inputs' content changes. Set `THREADS` to pin the
thread count (default 4) and `BUILD` for another build folder.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and bit-exact reference model |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/` | technology set-up, floorplan, pins, power grid, scan, placement, clock tree, routing, GDS, checks |
| `tests/` | scan shift and four-state benches |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
