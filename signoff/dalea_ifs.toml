include = "signoff/dalea_ifs.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/dalea_ifs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dalea_ifs/base/6_final.odb"
gds = "build/flow/results/asap7/dalea_ifs/base/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]
