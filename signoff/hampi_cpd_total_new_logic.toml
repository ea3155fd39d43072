# Mutants of release 1.2 drawn only from the modules that the ECO changed: the peak units, the
# register unit and the top. Every other module is simulated as written.
include = ["signoff/hampi_cpd_total.toml"]
name = "hampi_cpd_total_new_logic"

[[mutants.keep]]
module = "hcpd_clock_gate"
reason = "unchanged by release 1.2"

[[mutants.keep]]
module = "hcpd_ingress"
reason = "unchanged by release 1.2"

[[mutants.keep]]
module = "hcpd_delay_line"
reason = "unchanged by release 1.2"

[[mutants.keep]]
module = "hcpd_correlator"
reason = "unchanged by release 1.2"

[[mutants.keep]]
module = "hcpd_moving_sum"
reason = "unchanged by release 1.2"

[[mutants.keep]]
module = "hcpd_cordic"
reason = "unchanged by release 1.2"

[[mutants.keep]]
module = "hcpd_lag_accum"
reason = "unchanged by release 1.2"

[[mutants.keep]]
module = "hcpd_offset_accum"
reason = "unchanged by release 1.2"

[[mutants.keep]]
module = "hcpd_sequencer"
reason = "unchanged by release 1.2"
