# Hooghly-DBF

Hooghly-DBF is the dual-swath Doppler-compensated beamformer back end of a
multibeam survey sonar's receive processor. It takes one split-aperture pair of
beam samples per cycle from the FFT beam stage, removes each beam's Doppler
phase ramp with a tracking loop, and finds the bottom of each segment by the
interferometric zero crossing. The block `dbf` is implemented flat on sky130hd
at 80 MHz, with about 36,000 placed cells and seven SRAM macros, on a die of
2,538.24 x 1,700.76 um.

![Routed layout of dbf](runs/dbf_routed.png)

## Release 1.0

Release 1.0 is built from commit dd73788 and tagged `v1.0`. From a clean
checkout of that commit, `make signoff THREADS=8 SIGNOFF_FLAGS=--release` (run
R7) rebuilt every stage and ran sign-off's whole run with the release bars,
which ended `SIGNOFF PASS dbf: 30 passed`. Every own check, every negative case
and the hand-off views passed (`14 passed, 0 failed`). R7's layout is the same,
DEF for DEF, as that of runs R5 and R6, from which the committed pictures and
`runs/signoff.csv` come. The figures below are R7's on commit dd73788. Later
commits change only documents and run records (`runs/release-1.0.rst`).

The block is **signed off**. Nothing is on the pending list. The RTL is frozen
at commit 091abf0.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, both clocks, both modes, every corner | 12.5 ns and 20 ns | worst slack +0.180 ns | R7 sign-off |
| Hold, both modes, every corner | 0.05 ns uncertainty | worst slack +0.138 ns | R7 sign-off |
| Throughput | 80 M pairs/s | 80.00 M pairs/s | R7, bench `workload` |
| Tracking loop latency | 15 cycles or fewer | 14 cycles (N = 12) | bench `loop` |
| Size | about 35,000 cells | 32,876 synthesized, 35,916 placed | R7 |
| Die area (goal) | 4.26 to 4.33 mm2 | 4.317 mm2 | R7 sign-off |
| Utilisation | 48%, about 1.5:1 | 48.01%, core 2,518 x 1,679 um | R7, `check-clocks` |
| Clock skew | 3% of the period | 0.265 ns beam, 0.040 ns fabric at ss | R7, `check-clocks` |
| Scan | full scan, 8 chains | 8 chains shift, domains apart | R7, `check-scan` |
| Static IR drop | 3% per rail (54 mV) | 0.9 mV (0.05%), estimate | R7 sign-off |
| Power | | 81.6 mW on the workload, estimate | R7 sign-off |
| DRC, LVS, antennas | clean | clean | R7 sign-off |
| Equivalence, RTL check, gate-level runs | pass | pass | R7 sign-off |
| Coverage | sign-off's bars | pass | R7 sign-off |
| Mutants caught | 85% of all, 70% of control | 96.7% (29 of 30), 85% (17 of 20) | R7 sign-off |
| Pre-route layer R and C | within 5% of the routed extraction | worst 2.0% | R7, `check-rc` |
| Stage setup margins | 95% of endpoints within margin | synthesis 96.3%, placement 99.3%, clock tree 97.5% | R7, `margins` |
| Hand-off timing models | within 20 ps of flat timing | within 5 ps at ss, tt, ff | R7, `handoff` |
| Control outputs after reset | never unknown | none unknown | R7, `check-xprop` |

Both correlation figures, the layer R and C and the stage margins, hold on the
same run as `SIGNOFF PASS`. Power and IR drop rest on the SRAMs' typical-only
views and 4 mW per macro, so they are estimates; so are the timing of paths
through the SRAMs and the timing models' minimum periods. The level is flat,
so flat timing across a hierarchy does not apply.

Known weaknesses:

- Four mutants survive. Analysis finds each equivalent to the RTL in every
  behaviour that the specification defines: `dbf_input` `frame_valid`
  without reset and `dbf_estimate_cordic` `busy` without reset (the reset
  synchroniser flushes both, and a stale value lands only in the clear sweep),
  `dbf_residual` `entry_mantissa` loaded on the inverted condition (the same
  value is held for all 256 pairs of a segment), and `dbf_state`
  `pending_track[1]` stuck at 0 (the detector's write-back, from the same
  pair through a pipeline of equal length, lands in the same cycle).
- The bench checks that `in_ready` is 1 whenever fewer than 512 pairs are
  held, exactly, but bounds its fall only within 48 pairs, because the
  specification does not define when a pair stops being held.
- The endpoints within a tenth of the period at sign-off hold their placement
  and clock tree margins at 82.7% (75 endpoints); the bar is on all endpoints
  (specification, Stage margins).
- The bench has not been run by its own runner on a gate-level netlist, since
  the kit's cell models race in Verilator; sign-off's gate-level runs pass on
  the synthesized and final netlists.

## Tools

Sign-off is the installed command `signoff`, which this project needs and does
not contain; only its verdict `SIGNOFF PASS` signs the block off. The team's
synthesis, layout, simulation and equivalence tools are described, with their
versions and the step that each runs, in `tools/README.rst`. Extraction runs in
OpenROAD, the GDS merge in KLayout, and the hand-off read-back in OpenSTA.

## Test

The test command, which `.ci/run` calls:

    make ci

It runs the sign-off groups that need only the sources (lock, design, bench,
coverage, mutants), the flow through placement, the equivalence proof of the
placed netlist, sign-off's early run on the placed DEF, and the floorplan check
with its negative case. It needs `signoff`, the four team tools, Verilator,
OpenROAD and OpenSTA. In a clean clone of commit 144f148 with an empty home
folder, `.ci/run` passed (`6 passed, 0 failed`) in 4 minutes 39 seconds.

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
| `make signoff` | the layout, the whole sign-off run, every own check and the hand-off views |
| `make check-scan`, `check-xprop`, `check-rc`, `check-clocks`, `margins`, `handoff` | own checks, each with a `-bad` negative case |
| `make fit-rc` | a new layer RC fit from the routed extraction (`flow/layer_rc_fitted.tcl`) |

Stages are redone when their inputs' content changes. Set `THREADS` to pin the
thread count (default 4) and `BUILD` for another build folder. `SIGNOFF_FLAGS`
passes `--release` or `--record` to sign-off's whole run.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes, flow library guide |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and bit-exact reference model |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/` | technology set-up, layout stages, ECO, extraction, checks and hand-off views |
| `tests/` | scan shift and four-state benches; `tests/cases` holds the edits that make each negative case (no test file is taken from elsewhere, so there is no `tests/fixtures`) |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, pictures and recorded sign-off figures |
