# Dalea-IFS

Dalea-IFS is the AV1 switchable interpolation filter search unit of the
transcoding chip's encoder pipelines. For each 8x8 luma block and motion
vector it builds all nine regular, smooth and sharp dual-filter predictions,
transforms, quantizes and reconstructs each one exactly as the AV1 decoder
would, prices it by 256·D + λ·R, and sends the winner's levels and
reconstruction to mode decision. It is implemented as one flat ASAP7 hard
macro, `dalea_ifs`, with seven SRAM macros, at 833 ps (1.2 GHz) at SS.

![Routed layout of R33: units in colour, macros named](runs/r33_routed.png)

The picture is the routed design of R33 (`runs/r33_clean_clone.rst`), drawn
by `flow/route_image.tcl` without wires, straps or fill: intake (green) and
interpolator (yellow) in the west half and along the edges, the forward
transform (cyan) around the register file (magenta) in the centre cluster,
the inverse path (red) and rate and select (dark green) in the east.

## Targets

**Release 1.1 is signed off.** Release 1.1 is the design and flow of
`708c198`: release 1.0 (`a0cb1a8`) with its three faults mended (Faults in
release 1.0, below) and an ECO stage that adds and routes buffers after
detailed routing. R33 (`runs/r33_clean_clone.rst`) built it from a clean
clone with the locked limits beside it, as CI places its checkout: `make
route NUM_CORES=14` in a clean clone of `5dde3fe`, then, in the same clone
checked out at `708c198`, `make signoff SIGNOFF_ARGS=--record NUM_CORES=14`.
Between the two commits only the ECO stage's scripts and recipe, comment
lines of `flow/config.mk` and one record differ, so every stage up to
detailed route has the same inputs at both, and `make` redid none of them;
the ECO stage, the final report, the views, sign-off, the own checks and all
their bad cases ran at `708c198`. No `make signoff` has run in a clean clone
of `708c198` itself, and commits after it change only documents and
records. R33's verdict is `SIGNOFF PASS dalea_ifs: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`, with `lock`
judged and passed, every own check passed and every bad case failed, and
`signoff/pending` empty. `signoff run signoff/dalea_ifs.toml --release` on
the same build gave `SIGNOFF PASS dalea_ifs: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`, with nothing open.
`runs/signoff.csv` is R33's `--record`, and the figures below are R33's.

The flow ends the global-route stage with three passes of a new route of the
whole design and a repair, the later two at a 50% slew margin, a BUFx4
repeater beside each flop clock pin that the estimate reads over 50 ps at
the slow corner, and finishing rounds. Its ECO stage after detailed routing
swaps cells to SLVT for setup and, where needed, the drivers of slow clock
leaves and slow nets; splits nets still over the slew limit; gives the
capture clock of registers still short of setup one or two BUFx4 levels;
routes the nets it changed; and judges every register clock pin on its
routed result, splitting a leaf that the ECO routed again or slowed past
55 ps at SS. In R33 that judgement found R31c's failing pin again (89.8 ps
at SS) and two more on two leaf nets, and one round of leaf splits brought
them under.

| target | limit | measured (R33) | source |
| --- | --- | --- | --- |
| setup at SS with OCV, `func` | 0 ps slack | +9.6 ps, after 15 Vt swaps and 92 buffers in the ECO stage (-47.7 ps before) | sign-off |
| setup at TT and FF, `func` | 0 ps slack | +101.0 ps, +134.5 ps | sign-off |
| setup, `shift` and `capture` | 0 ps slack | +3,549 ps or more | sign-off |
| hold at SS, TT and FF, every mode | 0 ps slack | +23.9 ps, +16.6 ps, +8.6 ps | sign-off |
| port-register skew | 41.65 ps at SS | 22.0 ps | sign-off |
| clock slew | 60 ps at TT | 51.26 ps, no register clock pin of 13,950 over | sign-off |
| data slew | 320 ps | pass at SS, TT and FF, no pin over, worst 283.5 ps at FF | sign-off |
| routing, DRC, LVS | clean | pass; detailed route and both ECO routes ended with 0 violations | sign-off |
| throughput | 308 cycles a block at `LANES` = 2 | 289 | bench `workload`, sign-off |
| latency, last residual to first result word | 40 cycles | 36 | bench `workload`, sign-off |
| register-file read, registered address to data | one cycle | every port met, worst R0 +91.4 ps setup at SS; writes +9.6 ps setup at SS, +13.8 ps hold at FF | `make check-regfile` |
| static IR drop | 2% per rail | 1.69% (11.8 mV) on VDD, 1.63% on VSS | sign-off |
| power on the workload | none | 81.40 mW at TT (macros 47.2 mW, clock 12.6 mW), sign-off; 77.8 mW at SS, own | sign-off, `make power-corner` |
| SLVT share | 35% of cells | 16.7% | `make check-slvt` |
| hold buffers | 8% of cell area | 3.83% (7,772 buffers) | `make check-hold-buffers` |
| utilization after routing | 62% (own) | 61.4% from 54% at the floorplan | `make check-utilization` |
| macro clock pins against the flop mean | 30 ps (own) | -15.5 ps worst | `make check-clock-tree` |
| cells (estimate 50,000) | 150,000 synthesized (lock) | 90,608 synthesized, 102,879 routed | sign-off, `make check-slvt` |
| bench | every run bit-exact | 15 of 15 items, also on the synthesized and final netlists (gatesim 24 of 24) | sign-off, CI |
| coverage | 90% of lines and branches | 99.9% of lines, 99.8% of branches | sign-off, CI |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | sign-off, CI |
| no unknown control output after reset | none | none, from an all-X start in Icarus | `make reset-x` (CI) |
| scan shift through every chain | every flop in its place | 13,950 flops in 8 chains pass | `make check-scan-shift` |
| hand-off views | each check passes, each bad case fails | every check passes and every bad case fails; models within 3.03 ps of the routed block at SS and 1.76 ps at FF | `make check-views`, `make chip-grid-check` |

`LANES` is 2. The first synthesis gave 106,500 cells at four lanes and 93,336 at
two (R01), and the lane count whose count lies nearest the specification's
estimate of 50,000 was taken. One unit then serves 4K30, so a 4K60 stream
needs two units or the four-lane build, which measured 152 cycles a block in
the bench before the lane count was set.

R33's routed density map is `runs/r33_routed_density.png`.

## RTL freeze

The RTL was frozen at commit `7520371`, with `LANES` = 2, 89,667 cells at
synthesis and an outline derived in `doc/plan.rst` from that netlist at 54%
utilization and 1.4:1: a core of 198.72 x 140.40 um in a die of
203.04 x 144.72 um (29,384 um2). The outline is now a constant of
`flow/floorplan.py`, and `make check-floorplan` fails on any other die or
core, so a netlist change cannot move it. Coverage of lines and branches runs
in CI (`make coverage`).

Two RTL changes have been made since, each part with its reason. The
first:

- The register-file entry clock-gate enables are decoded a cycle ahead and
  registered (commit `6f8981a`, review R17). R13's sign-off
  read -71.8 ps at SS on 58 of these enables, which were a decode after the
  write-port registers while the gate's clock arrives about 144 ps early. It
  adds 128 flops: 90,354 cells at synthesis.
- The RTL assertions wait for the first control reset (`6f8981a`, `b45ed76`,
  review R18), because a simulation started from random values fired them
  at time 0 before the synchronizer had acted. `make assert-random-start`
  shows none firing now and its bad case shows the old guard firing, and
  `make assert-fault` shows the new entry-enable assertion firing on a
  planted decode fault.

The second change mends two faults of release 1.0:

- The result packet queue holds four packets, not three (commit
  `4f342b2`). A packet's level slot is freed at the read of its word 17 and
  its queue entry at word 25, so a `res_ready` stall between the two let a
  fourth block be decided into a full queue, whose count wrapped and lost
  that block's result. Synthesis gives 91,015 cells against 90,579, and the
  tree 13,957 register clock pins against 13,843 (R28).
- A window whose tag is exactly 32,768 ahead of the oldest block packet is
  dropped, as the interface states (`4f342b2`). Intake dropped the block.
  `make bench-stall` and `make bench-four-lanes` run both cases, which fail
  on the RTL before the change.

The bench still passes bit-exact with the same latency (36 cycles) and
throughput (289 cycles a block, 152 at four lanes), and coverage and
mutants pass.

The packet queue's cost field is declared as a packed array (commit
`cba888b`). As an unpacked array of four words, synthesis merged it into two
words of 80 bits, whose register names no longer matched the RTL's, and
sign-off's `rtl` class failed on them in R29. Function is unchanged:
synthesis gives 90,615 cells (`runs/r30_queue_names.rst`).

## Test command

```
make ci
```

This runs the model's tests, `signoff run signoff/dalea_ifs.toml --only
lock,design,bench`, the bench runs `result_stall` and `tag_half_range`
(`make bench-stall`), the same two and `workload` on a bench built with
`LANES` = 4 (`make bench-four-lanes`), the coverage and mutant checks, the
four-state reset run,
the flow through placement with its own checks, `signoff run --early` on the
placed database, and the floorplan and scan check. `.ci/run` calls it on a
clean checkout.

The tests run one after another beside the flow. Once placement is done, the
four SDC checks, the early sign-off run and the floorplan checks run side by
side (`make -j8`, output grouped by target, so a long step prints only when it
ends). In CI the flow skips the ORFS metric reports, which changes none of its
databases. A failing test ends CI only after the flow step running beside it.
A clean-clone run with an empty HOME took 36.6 minutes at `6d7ad22` on an
otherwise idle machine (36.9 minutes at `c07fd89`, 37.0 minutes at
`6201eba`, 38.6 minutes at `6ccd357` and 31.2 minutes at `5cdb21f`, beside
layout runs; 18.3 minutes at `708c198`, beside R33's global route, on a
faster machine).

`make signoff` rebuilds the block from a clean checkout to GDS, with the ECO
stage (`make eco`) between detailed routing and the final report, writes the
hand-off views (`make views`: GDS, LEF, Liberty and SPEF at SS and FF,
netlist, scan chains and the SDC of each mode at each corner), runs `signoff run
signoff/dalea_ifs.toml` and the project's own checks in `scripts/` (SLVT share,
hold buffers, utilization, macro clock balance, register-file reads from the
routed timing, a scan shift simulation through every chain), the view checks
(`make check-views`) and the chip grid check (`make chip-grid-check`), with
all their bad cases, and fails when any of them fails. It takes hours (about
4.3 in R33 at fourteen threads) and runs outside CI. `make eco-clock-bad`
runs the ECO's clock pin judgement at a 20 ps limit on the ECO's result,
where it must fail.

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
| `flow/` | ORFS configuration and hooks by stage, floorplan generator, scan scripts, ECO scripts, hand-off views |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records, layout pictures, the scripts behind the records |

No build or CI step runs `runs/scripts/`: its probes, trials and earlier
ECO edits (the clock leaf split of `clock_split.tcl`, for one) ran on the
databases that the records naming them describe, at the commits of those
runs, and release 1.1's layout needs none of them. `runs/flow_history.rst`
lists the flow scripts that were taken out and the commits that still have
them.

## Open

`signoff/pending` is empty and every class of sign-off passes in R33. What is
left:

- One clean-clone run of a single commit. R33 ran synthesis to detailed
  route in a clean clone of `5dde3fe` and the rest at `708c198`, whose
  differences reach only the ECO stage (Targets, above). A `make signoff`
  in a clean clone of `708c198` alone has not run; on this machine it takes
  about 4.3 hours to the verdict (R33).
- Hold cells. R33 ends with 7,772 hold buffers (3.83% of cell area against
  8%), R25 with 7,840. The rise from R16's 3,175 that earlier records reported never
  happened: rebuilt from `3c19012`, R16's tree holds 6,572 hold buffers, and
  its repair's message counted only those after a reset of its counter
  (`runs/r26_hold_buffers.rst`). Scan hops between clock leaves take most
  of them. Two tree-stage changes, the scan chains regrouped by clock leaf
  after the tree (`SCAN_ORDER_BY_LEAF`) and the kit's delay cells for hold
  repair (`HOLD_DELAY_CELLS`), took the hold cells at the end of global
  route from 7,840 to 3,716 on R25's placement, but left 46 pins over the
  slew limit and setup at -16.5 ps after the stage's last pass. Both are
  off, and no whole run has used them.
- Power. 81.40 mW at TT (R33), of which sign-off's clock group takes
  12.6 mW. By part, on R25, the ungated trunk and
  leaf buffers took 10.2 mW and the register-file entry gates with their
  copies about 1.0 mW (`runs/r26_hold_buffers.rst`). No recovery of clock
  power or of SLVT cells has been made yet.
- The ECO stage's buffer edits (`flow/eco.tcl`, `flow/eco_apply.tcl`) are
  chosen on the extracted routed database, but the new nets have no
  extracted wire until they are routed, so the selection's figures after the
  edits are estimates. Its hold rules for the capture clock skew count a
  chain's first level at 35 ps and a scan-input BUFx2 at 10 ps, R31's routed
  delays at FF, and no hold repair follows in the stage
  (`runs/r31_routed_eco.rst`). Its second route after DRT-1231
  (`flow/eco_route.tcl`) has not been needed since it was restored. The
  leaf nets that its skew buffers change are routed again as whole nets,
  and in R33 three of their register clock pins came out at 56 to 90 ps at
  SS against 24 to 26 ps before; the clock pin judgement
  (`flow/eco_clock.tcl`) catches and splits such leaves after the route, at
  the cost of a second detailed route (16 minutes in R33), but the cause of
  the slow routes was not found.
- Detailed route repeated R24's result in R25 at fourteen threads (0
  violations, the same wire length and ECO swaps), and R30's in R33 (693,122
  um of wire, the same ECO edits), but R20's first pass had
  left 40,932 violations where R19's, from the same global route, left
  40,923, so repeatability is not shown in general.
- The clock leaf repeaters judge the global-route estimate, which read
  R23's worst pin about a tenth under its routed slew at SS. A leaf that
  detailed routing detours further than its guides would not be caught
  before the ECO stage, whose SLVT swap gains only a few picoseconds, and
  the ECO's own judgement holds a leaf that it did not route to what it read
  before. R33's worst pin, 51.26 ps at TT on a leaf that the ECO did not
  route, leaves 8.7 ps to the limit.
- One mutant survives: the forward unit's `slot_parity` condition inverted. It
  is equivalent at `LANES` = 2 and no bench run can catch it. A tile's last
  register-file access comes 29 cycles after its first write, and the next
  tile of its number writes 32 or more cycles after, so two pairs that share
  a half of the register file never overlap in it (`doc/plan.rst`, costing
  chain). It matters only at four lanes, which the sign-off bench does not select.

## Release 1.1

Release 1.1 is commit `708c198`, signed off by R33
(`runs/r33_clean_clone.rst`): `make signoff` gave `SIGNOFF PASS`, and
`signoff run signoff/dalea_ifs.toml --release` on its build gave
`SIGNOFF PASS dalea_ifs: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`, with nothing open. R33's clone was checked out at
`708c198` after its detailed route, as Targets (above) states. `make views` at `708c198` builds its
hand-off views (GDS, LEF, netlist, SPEF at SS and FF, Liberty at SS and FF,
late and early, an SDC per mode and corner), and in R33 every view check
passed and every bad case failed. The integration notes
(`doc/integration.rst`) give R33's clock insertion, reference arrivals,
interface margins, power and IR drop. Against release 1.0 it mends the three
faults below; its block keeps the outline of release 1.0, which `make
check-floorplan` fixes, and has 13,950 scan flops against 13,843.

## Release 1.0

Release 1.0 is commit `a0cb1a8`, signed off by R25 (`runs/r25_release.rst`):
`make signoff` in a clean clone of that commit gave `SIGNOFF PASS`, and
`signoff run signoff/dalea_ifs.toml --release` on its build gave `SIGNOFF
PASS dalea_ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`. `make views` at `a0cb1a8` builds its hand-off
views (GDS, LEF, netlist, SPEF at SS and FF, Liberty at SS and FF, late and
early, an SDC per mode and corner), and in R25 every view check passed and
every bad case failed. Its figures are in `runs/r25_release.rst`; the
integration notes now give release 1.1's. The earlier release candidates, R18 and R19, which were not signed off,
are recorded with their release verdicts in `runs/r18_release.rst` and
`runs/r19_release.rst`.

Up to `672f725`, later commits changed the flow's scripts without changing
what `make signoff` builds: the settings, branches and targets that it did not use were removed
(`runs/flow_history.rst`), and a clean-clone run of the result repeated R25's
reports and stage logs up to global route line for line. The hold changes of
`runs/r26_hold_buffers.rst` are in the flow but off. From `4f342b2` on, the
RTL and the flow SDC differ from release 1.0.

## Faults in release 1.0

Three faults of release 1.0 were found after its sign-off. Each is mended in
release 1.1, and `runs/r27_release_faults.rst` records the mends and their
tests; the layout runs of the mended design are R29 to R33
(`runs/runs.rst`).

- Result queue overflow. If `res_ready` falls after 14 to 21 words of a
  result packet have been taken while three more blocks follow, release 1.0
  decides a fourth block into its full three-packet queue and loses that
  block's result, and the packets after it are corrupt. A stall before word
  14 or after word 21 of a packet, or with fewer than three blocks behind it,
  gives correct results. The queue now holds four packets (`4f342b2`), and
  `doc/interface.rst` states how many blocks wait in a stall.
- Tags exactly 32,768 apart. Release 1.0 drops the block packet where the
  interface drops the window (`4f342b2`). Senders whose numbers never drift
  32,768 apart do not meet it.
- Reset bound in the flow. The flow's SDC timed `rst_n` as a tester input,
  so only sign-off held the pin to first-stage path to 400 ps. Release 1.0's
  layout meets it. The flow SDC now carries the bound (`7ac3d0d`,
  `60a9d84`), and times the first stage's hold from the tester's early
  input delay, as the test modes do.

`make bench-stall` and `make bench-four-lanes` run the two RTL cases at two
and four lanes. Both fail on the RTL of release 1.0 and pass on release 1.1.
