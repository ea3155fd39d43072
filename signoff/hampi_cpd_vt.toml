include = ["signoff/hampi_cpd.limits.toml", "signoff/power_sources.toml", "signoff/hampi_cpd.design.toml"]
design = "design.json"

[files]
synth = "build/hampi_cpd/1_synth.v"
odb = "build/hampi_cpd_vt/final.odb"
gds = "build/hampi_cpd_vt/final.gds"

# Release 1.0.1 is the start. A threshold swap keeps every cell's footprint, pins and metal, so
# only the masters' names may differ.
[frozen]
start = "build/hampi_cpd/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "logic cells swapped from LVT to their RVT twins of the same footprint, with no cell moved and no wire touched"

# Release 1.1 targets that are figures of this run
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 87.32

# The committed views are those of the newest release, and its configuration lists them as rebuilt.
# The views of release 1.1 stay in the history at its release commit.
