# Dalea-IFS

Dalea-IFS is the AV1 switchable interpolation filter search unit of the
transcoding chip's encoder pipelines. For each 8x8 luma block and motion
vector it builds all nine regular, smooth and sharp dual-filter predictions,
transforms, quantizes and reconstructs each one exactly as the AV1 decoder
would, prices it by 256·D + λ·R, and sends the winner's levels and
reconstruction to mode decision. It is implemented as one flat ASAP7 hard
macro, `dalea_ifs`, with seven SRAM macros, at 833 ps (1.2 GHz) at SS.

![Routed layout of R13: units in colour, macros named](runs/r13_routed.png)

The picture is the routed design of R13 (`runs/runs.rst`), drawn by
`flow/route_image.tcl` without wires, straps or fill: intake (green) and
interpolator (yellow) in the west half and along the edges, the forward
transform (cyan) around the register file (magenta) in the centre cluster,
the inverse path (red) and rate and select (dark green) in the east. The
black area inside the cluster's outline is the empty region that the centre
fence left at 45% density; since R14 the fence is at 50%.

## Targets

Nothing is signed off, and no run of the current RTL and flow has reached
sign-off yet. R14b (`runs/r14b_no_split.rst`) is the latest: R14's synthesis
and placement of the registered-enable RTL, taken on with the flow of
`8afb27e`. Its global route ended at -154.8 ps setup at SS by the stage's
own last report (85 ps of that path's uncertainty came from a flow SDC line
that is now gone), and its detailed route stopped converging at 119
violations in the register file's centre, where it was stopped.

The table therefore still gives the last run that reached sign-off, R13
(`runs/r13_first_frozen_signoff.rst`), which is older than the RTL change.
R13 ran `make signoff` in a clean clone of commit `84db198`: synthesis,
placement, scan, clock tree, routing, GDS, the hand-off views, `signoff run
signoff/dalea_ifs.toml --record` in every mode at every corner, and the
project's own checks with their bad cases, in 178 minutes. Its verdict was
SIGNOFF FAIL, with 22 checks passed. Its setup, hold, data slew and
`regfile_write` misses have their fixes in and no longer stand in
`signoff/pending`, which now holds only the clock slew; a run must still
show them met. The figures below come from R13 unless the row names another
run, and its recorded figures are in `runs/signoff.csv`.

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup at SS with OCV, `func` | 0 ps slack | -71.8 ps (58 endpoints, -1.06 ns), all on register-file entry clock-gate enables; +0.020 ps at global route after repair | R13 sign-off |
| setup at TT and FF, `func` | 0 ps slack | +111.0 ps, +144.8 ps | R13 sign-off |
| setup, `shift` and `capture` | 0 ps slack | +3,568 ps | R13 sign-off |
| hold at SS, TT and FF, every mode | 0 ps slack | +15.3 ps SS, +4.4 ps TT, -7.0 ps FF (7 endpoints, register-file scan inputs) | R13 sign-off |
| port-register skew | 41.65 ps at SS | 33.2 ps (0 of 489 registers over) | R13 sign-off |
| clock slew | 60 ps at TT | 111.75 ps on 273 of 13,715 register-file entry clock pins | R13 sign-off |
| data slew | 320 ps | 384.5 ps at SS on 112 pins, all in the register file | R13 sign-off |
| throughput | 308 cycles a block at `LANES` = 2 | 289 | bench `workload`, R13 sign-off |
| latency, last residual to first result word | 40 cycles | 36 | bench `workload`, R13 sign-off |
| register-file read, registered address to data | one cycle | every port met after routing, worst R3 +68.1 ps setup at SS; the write paths miss setup by 71.8 ps (the clock-gate enables above), hold +3.2 ps at FF | R13, `make check-regfile` |
| `ref_` port paths (R9) | 0 ps slack | +29.2 ps setup and +30.4 ps hold at SS, +136.4 ps and +11.6 ps at FF; `ref_ready` +89.9 ps setup at SS | R13, `make stage-review` |
| static IR drop | 2% per rail | 1.69% VDD, 1.63% VSS, at `u_recon_mem` | R13 sign-off |
| power on the workload | none | 77.5 mW at TT (macros 47.2 mW, clock 10.0 mW) | R13 sign-off |
| SLVT share | 35% of cells | 12.8% | R13, `make check-slvt` |
| hold buffers | 8% of cell area | 1.76% (3,297 buffers) | R13, `make check-hold-buffers` |
| utilization after routing | 62% (own) | 56.9% from 54% at the floorplan | R13, `make check-utilization` |
| macro clock pins against the flop mean | 30 ps (own) | -12.9 ps worst | R13, `make check-clock-tree` |
| cells (estimate 50,000) | 150,000 synthesized (lock) | 89,667 synthesized (89,660 by sign-off's count); 93,475 routed | R13 |
| DRC, LVS, routing | clean | DRC 0 (50,469 stock markers not judged), LVS pass, 0 router violations, 0 opens | R13 sign-off |
| bench | every run bit-exact | 15 of 15 items pass, also on the synthesized and final netlists | R13 sign-off, CI |
| coverage | 90% of lines and branches | 99.9% of lines, 99.8% of branches | R13 sign-off, CI (`make coverage`) |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | R13 sign-off, CI (`make mutants`) |
| no unknown control output after reset | none | none, from an all-X start in Icarus | `make reset-x` (CI) |
| scan shift through every chain | every flop in its place | 13,715 flops in 8 chains pass | R13, `make check-scan-shift` |

`LANES` is 2. The first synthesis gave 106,500 cells at four lanes and 93,336 at
two (R01), and the lane count whose count lies nearest the specification's
estimate of 50,000 was taken. One unit then serves 4K30, so a 4K60 stream
needs two units or the four-lane build, which measured 152 cycles a block in
the bench before the lane count was set.

R13's routed density map is `runs/r13_routed_density.png`, and R14's
placement density `runs/r14_placement_density.png`.

## RTL freeze

The RTL was frozen at commit `7520371`, with `LANES` = 2, 89,667 cells at
synthesis and an outline derived in `doc/plan.rst` from that netlist at 54%
utilization and 1.4:1: a core of 198.72 x 140.40 um in a die of
203.04 x 144.72 um (29,384 um2). The outline is now a constant of
`flow/floorplan.py`, and `make check-floorplan` fails on any other die or
core, so a netlist change cannot move it. Coverage of lines and branches runs
in CI (`make coverage`).

One RTL change has been made since, each part with its reason:

- The register-file entry clock-gate enables are decoded a cycle ahead and
  registered beside each gate (commit `6f8981a`, review R17). R13's sign-off
  read -71.8 ps at SS on 58 of these enables, which were a decode after the
  write-port registers while the gate's clock arrives about 144 ps early. It
  adds 128 flops: 90,354 cells at synthesis.
- The RTL assertions wait for the first control reset (`6f8981a`, `b45ed76`,
  review R18), because a simulation started from random values fired them
  at time 0 before the synchronizer had acted. `make assert-random-start`
  shows none firing now and its bad case shows the old guard firing, and
  `make assert-fault` shows the new entry-enable assertion firing on a
  planted decode fault.

The bench still passes bit-exact with the same latency (36 cycles) and
throughput (289 cycles a block), and coverage and mutants pass.

## Test command

```
make ci
```

This runs the model's tests, `signoff run signoff/dalea_ifs.toml --only
lock,design,bench`, the coverage and mutant checks, the four-state reset run,
the flow through placement with its own checks, `signoff run --early` on the
placed database, and the floorplan and scan check. `.ci/run` calls it on a
clean checkout.

The tests run one after another beside the flow. Once placement is done, the
four SDC checks, the early sign-off run and the floorplan checks run side by
side (`make -j8`, output grouped by target, so a long step prints only when it
ends). In CI the flow skips the ORFS metric reports, which changes none of its
databases. A failing test ends CI only after the flow step running beside it.
A clean-clone run with an empty HOME took 19.2 minutes (`runs/runs.rst`, CI
time).

`make signoff` rebuilds the block from a clean checkout to GDS, with the ECO
stage (`make eco`) between detailed routing and the final report, writes the
hand-off views (`make views`: GDS, LEF, Liberty and SPEF at SS and FF,
netlist, scan chains and the SDC of each mode at each corner), runs `signoff run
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

R13 is the last run that reached sign-off. Since then the RTL registers the
entry clock-gate enables, the repair margins follow R13's correlation
(`runs/r13_correlation.rst`), the slew margin follows its routed data slew
(`runs/r13_data_slew.rst`), the centre fence is at 50%, and the ECO stage
runs in every build. R14 tried the one-round clock leaf split with these and
was stopped at global route (`runs/r14_split_at_global_route.rst`). R14b,
the same placement without the split, was stopped in detailed routing
(`runs/r14b_no_split.rst`). Each open class has a row in `signoff/pending`
where it is known to miss.

- The register file's centre is crowded. Nearly every entry's flops centre
  on the register file's middle, so 129 of the 132 gates and about 340
  clock buffers stand in a 30 x 40 um box there. R14b also put the 128
  enable registers in it, and global route detoured the entry clock nets
  and the write-data decode nets (one of 81.5 fF) through it; detailed
  route's last 119 violations are all there. Since then the enable
  registers stay where the placer puts them (`GATE_PLACE_ENABLES` = 0), and
  the flow SDC no longer puts 85 ps of setup uncertainty on every entry
  flop. The 15 ps hold margin doubled the hold buffers after the tree
  (5,623 against R13's 2,798), mostly on scan hops outside the register
  file. A registered port select per entry, which would keep the
  write-data decode local, is not made.

- Clock slew on the register-file entry leaves: 111.75 ps at TT against
  60 ps on 273 pins in R13. An entry's 16 flops span about 57 x 35 um,
  because each bit sits with its read trees, so the tree's two leaves per
  entry are long. Three attempts have missed: two rounds of a leaf split
  after the tree (R13b, routed: every pin under 60 ps, but hold -37.0 ps at
  FF), one round with the gates placed at their flops (R13g, global route:
  2 pins over 60 ps at TT, hold buffers doubled), and one round on the
  registered-enable netlist (R14, global route: the split copies' root nets
  detoured up to 381 um, hold -147 ps before repair). The split is off.
  Tree settings were then judged at global route on R14b's placement
  (`runs/r14b_cts_cluster_trial.rst`): TritonCTS's clustering options do
  not reach the 16-flop entry nets, and a fanout limit of 8 while the tree
  is built (`CTS_LEAF_FANOUT`, off) cut the pins over 60 ps at TT from 293
  to 16 but cost 36 ps of hold and 59 ps of setup before repair. Untried: a
  step after the tree that gives each half entry its own buffer, a
  global-route rule for the entry clock nets, or a gate per half entry in
  the RTL.
- Setup on the entry gate enables (R13 -71.8 ps at SS), hold at FF on
  register-file scan inputs (R13 -7.0 ps), data slew in the register file
  (R13 384.5 ps at SS on 112 pins) and the `regfile_write` own check: the
  fixes are in, and no run since them has reached sign-off.
- The ECO stage is part of `make signoff`. On R13's routed database it
  copies the database unchanged in two minutes when nothing misses, and its
  edits run: `repair_timing` took the extracted misses to +6.0 ps setup and
  +5.0 ps hold by its own estimate, and the explicit delay-cell chains took
  every hold endpoint to a 60 ps test margin. Its detailed route of the
  changes has not yet completed on any database: on R13 it worked as a
  second route of the whole block and was stopped at 38 GB a fifth of the
  way through its first pass (`runs/r13_eco_trials.rst`).
- The timing models miss the routed block at their ports by up to 13.2 ps at
  SS and 7.7 ps at FF (R13), with a late and an early model per corner and
  the model underated at the top. A clock insertion error of about 6.5 ps at
  SS is common to nearly every port, so `make check-views` fails on them
  (`doc/integration.rst`, Views).
- The abstract's M9 supply pins are the middle 0.6 um of the block's 1.6 um
  straps, and M9 is obstructed only beyond 1.2 um of them, so that pdngen
  runs a chip's M9 straps across the block (`make chip-grid-check` passes on
  R13's abstract). The rest of each strap is only in the GDS
  (`doc/integration.rst`, Supply).
- One mutant survives: the forward unit's `slot_parity` condition inverted. It
  is equivalent at `LANES` = 2 and no bench run can catch it. A tile's last
  register-file access comes 29 cycles after its first write, and the next
  tile of its number writes 32 or more cycles after, so two pairs that share
  a half of the register file never overlap in it (`doc/plan.rst`, costing
  chain). It matters only at four lanes, which the bench cannot select.
- Release 1.0 is not made: it needs a SIGNOFF PASS from a clean clone.
