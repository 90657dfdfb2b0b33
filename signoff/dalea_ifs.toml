include = "signoff/dalea_ifs.limits.toml"
# The flat block has about 100,000 cells after the tree, so every tool gets three times its
# usual time.
patience = 3
design = "design.json"

[files]
synth = "build/flow/results/asap7/dalea_ifs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dalea_ifs/base/6_final.odb"
gds = "build/flow/results/asap7/dalea_ifs/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the reset from the pin"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "outside reset pin, synchronized by two flops for both assertion and release"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]
