include = "signoff/sce.limits.toml"
design = "design.json"

# the specification plans 48,000 cells, so the synthesized netlist may hold 72,000 at most
[limits]
size_ratio = 0.75

[files]
synth = "build/flow/results/asap7/sce/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sce/base/6_final.odb"
gds = "build/flow/results/asap7/sce/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sce_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched after the floorplan; functional mode holds the scan enable and test mode low"
