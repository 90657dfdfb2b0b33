# Dalea-IFS

Dalea-IFS is the AV1 switchable interpolation filter search unit of the
transcoding chip's encoder pipelines. For each 8x8 luma block and motion
vector it builds all nine regular, smooth and sharp dual-filter predictions,
transforms, quantizes and reconstructs each one exactly as the AV1 decoder
would, prices it by 256·D + λ·R, and sends the winner's levels and
reconstruction to mode decision. It is implemented as one flat ASAP7 hard
macro, `dalea_ifs`, with seven SRAM macros, at 833 ps (1.2 GHz) at SS.

![Placed layout: units in colour, macros on the edges](runs/placement.png)

The picture is the placed design of run R04b (`runs/runs.rst`), units in
colour: interpolator and intake in the west half, the register-file fence in
the middle, inverse path and rate and select in the east. The register file's
cells crowd the corners of its fence, which is the cause of the open read
paths (`runs/r04_register_file_reads.rst`).

## Targets

Figures come from commit `6a40dbb`, in a clean-checkout run of `.ci/run`,
unless a row names a run. Runs are recorded in `runs/`. Nothing is signed off yet: the design has been taken
through placement only.

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup at SS with OCV, `func` | 0 ps slack | -150.5 ps at placement, ideal clocks | R04b |
| setup, `shift` and `capture` | 0 ps slack | not yet | |
| hold at SS and FF | 0 ps slack | not yet (no clock tree) | |
| throughput | 308 cycles a block at `LANES` = 2 | 289 | bench `workload` |
| latency, last residual to first result word | 40 cycles | 36 | bench `workload` |
| register-file read, registered address to data | one cycle | -150.5 ps slack at placement | R04b |
| SLVT share | 35% of cells | 12.3% at placement | R04b |
| hold buffers | 8% of cell area | not yet | |
| static IR drop | 2% per rail | not yet | |
| cells (estimate 50,000) | 150,000 synthesized (lock) | 88,528 synthesized, 85,647 placed | R04b |
| bench | every run bit-exact | 11 of 11 runs pass | `signoff --only bench` |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | `signoff --only mutants` |
| DRC, LVS, antennas, routing | clean | not yet | |

`LANES` is 2. The first synthesis gave 106,500 cells at four lanes and 93,336 at
two (R01), and the lane count whose count lies nearest the specification's
estimate of 50,000 was taken. One unit then serves 4K30, so a 4K60 stream
needs two units or the four-lane build, which measured 152 cycles a block in
the bench before the lane count was set.

## Test command

```
make ci
```

This runs the model's tests, `signoff run signoff/dalea_ifs.toml --only
lock,design,bench` and the mutant check, the flow through placement with its
own checks, `signoff run --early` on the placed database, and the floorplan and
scan check. `.ci/run` calls it on a clean checkout.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with
read_slang, OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
Only SIGNOFF PASS counts as signed off.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | plan, interface specification, design review |
| `model/` | bit-exact Python model, its tests, the vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, behavioural models of the two SRAM kinds |
| `tests/cases/` | vectors written by `model/gen_vectors.py`, and the floorplan check's bad cases |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration, hooks, floorplan generator, scan scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records, layout pictures |

## Open

- Placed setup in `func` at SS is -150.5 ps, against the -42 ps that the
  trial netlist must reach before the clock tree, and 0 at sign-off. The
  limiting paths are the register-file reads (R04). The best placement so far
  was -68.2 ps (R03), and a timing repair at placement, tried by hand, reached
  -15.1 ps. The planned fixes are listed in the R04 record.
- The register-file fence is not less dense than the rest of the core
  (`floorplan_regfile_density` in `signoff/pending`).
- No clock tree, routing, GDS or whole sign-off run yet, so hold, IR drop, hold
  buffers, DRC, LVS and the `shift` and `capture` timing are not measured.
- Coverage is not yet in CI, and there is no RTL freeze.
- Mutant survivors of the last run: the reference bank's `ce_in` stuck at 1
  (power only), one term of the slot accounting (costs throughput only, within
  the two-lane bound), the forward unit's `slot_parity` toggle condition (not
  yet analysed), and a one-cycle `ref_ready` bubble (acceptance order is free).
- RTL assertions can fire before reset in a random-start RTL simulation.
- Integration notes and hand-off views (LEF, Liberty, netlist, SPEF) do not
  exist yet.
