# Dalea-IFS

Dalea-IFS is the AV1 switchable interpolation filter search unit of the
transcoding chip's encoder pipelines. For each 8x8 luma block and motion
vector it builds all nine regular, smooth and sharp dual-filter predictions,
transforms, quantizes and reconstructs each one exactly as the AV1 decoder
would, prices it by 256·D + λ·R, and sends the winner's levels and
reconstruction to mode decision. It is implemented as one flat ASAP7 hard
macro, `dalea_ifs`, with seven SRAM macros, at 833 ps (1.2 GHz) at SS.

![Placed layout: units in colour, macros on the edges](runs/placement.png)

The picture is the placed design of commit `03815b8` (run R07, `runs/runs.rst`),
units in colour: intake (green) and interpolator (yellow) in the west half
and along the edges, the forward transform (cyan) around the register file
(magenta) in the centre cluster, the inverse path (red) and rate and select
(dark green) in the east.

## Targets

Nothing is signed off. The first whole sign-off run (R10,
`runs/r10_first_signoff.rst`) took the RTL from just before the freeze
(`03815b8`) through routing, GDS, the hand-off views, `signoff run` in every
mode at every corner and the project's own checks, by `make signoff` in a
clean clone. Its verdict is SIGNOFF FAIL with six checks missed, each listed
in `signoff/pending`. No whole run of the frozen RTL exists yet. A row names
the run behind each figure; runs are recorded in `runs/`.

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup at SS with OCV, `func` | 0 ps slack | -41.0 ps (38 endpoints, -0.51 ns); no repair at global route or after routing in that run | R10 sign-off |
| setup, `shift` and `capture` | 0 ps slack | +3,626 ps | R10 sign-off |
| hold at SS, TT and FF, every mode | 0 ps slack | -10.1 ps SS, -18.4 ps TT, -22.7 ps FF (229 endpoints at FF), on register-file scan inputs | R10 sign-off |
| setup at global route after repair | 0 ps slack | -8.6 ps (TNS -0.08 ns), hold -6.8 ps at FF | R11 |
| port-register skew | 41.7 ps at SS | 45.2 ps (2 of 489 registers) | R10 sign-off |
| clock slew | 60 ps at TT | 80.2 ps on 62 register-file clock pins | R10 sign-off |
| throughput | 308 cycles a block at `LANES` = 2 | 289 | bench `workload` |
| latency, last residual to first result word | 40 cycles | 36 | bench `workload` |
| register-file read, registered address to data | one cycle | every port met after routing, worst R3 +54.7 ps setup at SS; the write paths miss by 17.2 ps (setup SS) and 19.8 ps (hold FF) | R10, `make check-regfile` |
| `ref_` port paths (R9) | 0 ps slack | -9.2 ps setup at SS into `ref_write_data`, +25.2 ps hold at FF; `ref_ready` +86.7 ps | R10 |
| static IR drop | 2% per rail | 4.27% VDD, 3.94% VSS, at the register-file macros | R10 sign-off |
| power on the workload | none | 76.8 mW at TT | R10 sign-off |
| SLVT share | 35% of cells | 11.4% | R10, `make check-slvt` |
| hold buffers | 8% of cell area | 6.61% routed (R10); 1.71% after the tree with chains by clock domain (R12) | R10, R12 |
| macro clock pins against the flop mean | 30 ps (own) | +38.8 ps routed (R10); +22.4 ps after the tree with the current flow (R12) | R10, R12 |
| cells (estimate 50,000) | 150,000 synthesized (lock) | 89,667 synthesized at freeze; 102,709 routed (R10) | CI of `365bed1`, R10 |
| DRC, LVS, routing | clean | DRC 0 (43,562 stock markers), LVS pass, 0 router violations | R10 sign-off |
| bench | every run bit-exact | 15 of 15 items pass, also on the synthesized and final netlists | R10 sign-off, CI |
| coverage | 90% of lines and branches | 99.9% of lines, 99.8% of branches | `signoff --only coverage` (CI) |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | `signoff --only mutants` (CI) |
| no unknown control output after reset | none | none, from an all-X start in Icarus | `make reset-x` (CI) |
| scan shift through every chain | every flop in its place | 13,714 flops in 8 chains pass | R10 database, `make check-scan-shift` |

`LANES` is 2. The first synthesis gave 106,500 cells at four lanes and 93,336 at
two (R01), and the lane count whose count lies nearest the specification's
estimate of 50,000 was taken. One unit then serves 4K30, so a 4K60 stream
needs two units or the four-lane build, which measured 152 cycles a block in
the bench before the lane count was set.

![Routed layout of R10](runs/r10_routed.png)

The routed layout of R10: the M8 and M9 supply straps over the signal
routing, and the seven macros on the west, south and east edges.

## RTL freeze

The RTL is frozen at commit `7520371`. Its one change after R10 is the reset
synchronizer, whose first stage fed the port-enable logic (sign-off
`crossings` in R10, review R16). At freeze `LANES` is 2, synthesis gives
89,667 cells (the clean-checkout CI run of `365bed1`, 54.2% at the
floorplan and 13,715 flops in eight chains), and the outline is the
one derived in `doc/plan.rst` from the synthesis area at 54% utilization and
an aspect ratio of 1.4:1: a core of 198.72 x 140.40 um in a die of
203.04 x 144.72 um. A later RTL change needs a reason from a report, a review
or a failing test, and names it in its commit. Coverage of lines and branches
runs in CI (`make coverage`).

## Test command

```
make ci
```

This runs the model's tests, `signoff run signoff/dalea_ifs.toml --only
lock,design,bench`, the coverage and mutant checks, the four-state reset run,
the flow through placement with its own checks, `signoff run --early` on the
placed database, and the floorplan and scan check. `.ci/run` calls it on a
clean checkout.

`make signoff` rebuilds the block from a clean checkout to GDS, writes the
hand-off views (`make views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF,
scan chains and the SDC of each mode), runs `signoff run
signoff/dalea_ifs.toml` and the project's own checks in `scripts/` (SLVT share,
hold buffers, utilization, macro clock balance, register-file reads from the
routed timing, a scan shift simulation through every chain) with their bad
cases, and fails when any of them fails. It takes hours and runs outside CI.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with
read_slang, OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
Only SIGNOFF PASS counts as signed off.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | plan, interface specification, integration notes, design review |
| `model/` | bit-exact Python model, its tests, the vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, behavioural models of the two SRAM kinds, four-state reset run |
| `tests/cases/` | vectors written by `model/gen_vectors.py` and `tb/verify_cases.py`, and the bad cases of the own checks |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration and hooks by stage, floorplan generator, scan scripts, ECO script, hand-off views |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records, layout pictures |

## Open

Every miss of the whole sign-off run stands in `signoff/pending`, with the
project's own check keys (`clock_macro_balance`, `regfile_write`) beside the
sign-off ones.

- No whole run of the frozen RTL. R10 ran `make signoff` on the RTL before
  the freeze (clean clone, its early stages resumed from the CI run and the
  R08 tree), and the flow has changed since in ways that only a new run shows
  at sign-off: repair at global route (R11), macro clock balance (R11, R12)
  and chains by clock domain (R12). A new `make signoff` from a clean
  checkout, with `signoff run --record` to start `runs/signoff.csv`, is
  next; it takes about four hours.
- Timing (R10): setup -41.0 ps at SS and hold -22.7 ps at FF. R11 reached
  -8.6 ps setup and -6.8 ps hold at FF at global route with repair there.
  The ECO stage after routing (`flow/eco.tcl`, `make eco`) does not work yet:
  in one trial its repair met timing by its own estimate, but the detailed
  route that followed rerouted every net over the kept wires (1.15 million
  violations in its first pass) and was stopped; in the two others repair
  stopped on RSZ-0074. It is not part of `make signoff`.
- Static IR drop 4.27% on VDD and 3.94% on VSS against 2% (R10), at the
  register-file macros, whose M4 supply bars reach the grid only through
  the core's M5 straps. The grid needs straps of its own over the macros;
  the change is at the floorplan and needs a new run.
- Clocks (R10): two port registers 45 ps before the mean (limit 41.7 ps),
  80 ps clock slew at TT on 62 register-file entry clock pins (limit 60 ps),
  and macro clock pins up to +38.8 ps from the flop mean after routing. The
  current flow gives +22.4 ps after the tree (R12); the others are not yet
  addressed.
- Electrical (R10): eight data pins up to 6.6 ps over the 320 ps slew limit,
  and no port buffer on the eight `scan_out` ports.
- The register-file write paths miss by 17.2 ps (setup at SS) and 19.8 ps
  (hold at FF) after routing in R10; the reads meet at every port.
- The `ref_` inputs miss setup by 9.2 ps at SS after routing in R10 (R9),
  through the port-register skew above.
- The reset synchronizer fix (R16) passes the bench, the four-state run and
  the mutant run, but has not yet been through a sign-off `crossings` run on
  a netlist.
- The outline of the freeze is derived again from the netlist by
  `flow/floorplan.py` on every run; it is not pinned against a later netlist
  change.
- The abstract LEF obstructs M9 over the whole outline, so a chip grid cannot
  yet run over the block (`doc/integration.rst`).
- One mutant survives: the forward unit's `slot_parity` condition inverted. It
  is equivalent at `LANES` = 2, since pairs start at least 32 cycles apart and
  a tile's life lasts 29, so consecutive pairs never meet in a slot; it
  matters only at four lanes, which the bench cannot select.
- RTL assertions can fire at time 0 in a random-start RTL simulation, before
  the reset synchronizer has acted.
