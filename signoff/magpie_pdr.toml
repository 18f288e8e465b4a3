# ---------------------------------------------------------------
# magpie_pdr.toml   Sign-off configuration of the flat block
# ---------------------------------------------------------------
# Release 1.4 as built by the flow. The settings that the metal-only
# ECO's configuration shares are in magpie_pdr.common.toml.
include = ["signoff/magpie_pdr.limits.toml", "signoff/magpie_pdr.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ---------------------------------------------------------------
# Probe bench
# ---------------------------------------------------------------
# The main bench may not reach inside the design, and it already holds
# twelve runs. Runs with the probes of the macro pins and root clock
# gates, and the runs from a random start of every register, form a
# second bench of the same files and the probes.
[[extra_bench]]
top      = "magpie_pdr_tb"
files    = ["tb/magpie_ref_pkg.sv", "tb/magpie_stim_pkg.sv", "tb/magpie_axil_master.sv", "tb/magpie_pdr_tb.sv",
            "tb/magpie_probes.sv"]
plusargs = ["+test=mbist +probes",
            "+test=idle +probes",
            "+test=resets +probes",
            "+test=random +seed=1 +probes",
            "+test=power_up +probes +verilator+rand+reset+2 +verilator+seed+11",
            "+test=power_up +probes +verilator+rand+reset+2 +verilator+seed+12",
            "+test=power_up +probes +verilator+rand+reset+2 +verilator+seed+13"]

# ---------------------------------------------------------------
# Power
# ---------------------------------------------------------------
# The IR drop limit is set at the full-load power: the one-beat phase
# of the workload run, over all 256 streams with both digests, whose
# bounds the run prints.
[power]
from_ns = "full_load_from_ns"
to_ns   = "full_load_to_ns"
