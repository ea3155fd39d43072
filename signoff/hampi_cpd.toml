include = ["signoff/hampi_cpd.limits.toml", "signoff/power_sources.toml", "signoff/hampi_cpd.design.toml"]
design = "design.json"

[files]
synth = "build/hampi_cpd/1_synth.v"
odb = "build/hampi_cpd/final.odb"
gds = "build/hampi_cpd/final.gds"

