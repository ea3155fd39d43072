include = "signoff/hampi_cpd.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/hampi_cpd/1_synth.v"
odb = "build/hampi_cpd/final.odb"
gds = "build/hampi_cpd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
