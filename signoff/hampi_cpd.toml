include = ["signoff/hampi_cpd.limits.toml", "signoff/power_sources.toml", "signoff/hampi_cpd.design.toml"]

[files]
synth = "build/hampi_cpd/1_synth.v"
odb = "build/hampi_cpd/final.odb"
gds = "build/hampi_cpd/final.gds"

[[rebuilt]]
committed = "views/*.lef"
built = "build/hampi_cpd/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/hampi_cpd/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/hampi_cpd/views/*.sdc"
