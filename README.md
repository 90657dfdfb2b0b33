# Dalea-IFS

Dalea-IFS is the AV1 switchable interpolation filter search unit of the
transcoding chip's encoder pipelines. For each 8x8 luma block and motion
vector it builds all nine regular, smooth and sharp dual-filter predictions,
transforms, quantizes and reconstructs each one exactly as the AV1 decoder
would, prices it by 256·D + λ·R, and sends the winner's levels and
reconstruction to mode decision. It is implemented as one flat ASAP7 hard
macro, `dalea_ifs`, with seven SRAM macros, at 833 ps (1.2 GHz) at SS.

LAYOUT_PICTURE

## Targets

STATUS_TABLE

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

OPEN_ITEMS
