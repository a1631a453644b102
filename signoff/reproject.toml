include = ["signoff/reproject.limits.toml", "signoff/common.toml"]
design = "design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/reproject.v"
def = "$flow/final/reproject.def"
gds = "$flow/final/reproject.gds"

# BENCH
# Directed cases beyond the twelve runs that design.json allows, and the runs of the power-up
# command, the half-resolution sample centre and the phase step.
[[extra_bench]]
top = "reproject_tb"
files = ["tb/bench_pkg.sv", "tb/reproject_ref_pkg.sv", "tb/frame_check_pkg.sv", "tb/apb_driver.sv", "tb/axi_read_memory.sv", "tb/axi_write_slave.sv", "tb/model_vector_check.sv", "tb/reproject_tb.sv"]
plusargs = ["+test=split_row", "+test=tracker_head", "+test=power_up_early +pclk_edge_ns=9.0 +verilator+rand+reset+2 +verilator+seed+45", "+test=power_up_middle +pclk_edge_ns=9.5 +verilator+rand+reset+2 +verilator+seed+8", "+test=power_up_late +pclk_edge_ns=10.0 +verilator+rand+reset+2 +verilator+seed+38", "+test=half_centre", "+test=phase_drift"]

# Cases for the logic of the area ECOs (orientation extremes, a full burst tracker, skid and
# write buffers, write back-pressure) and writes to read-only registers. Bench files outside
# tb/, which is locked.
[[extra_bench]]
top = "reproject_eco_tb"
files = ["tb/bench_pkg.sv", "tb/reproject_ref_pkg.sv", "tb/frame_check_pkg.sv", "tb/apb_driver.sv", "tb/axi_read_memory.sv", "tb/axi_write_slave.sv", "tests/bench/axi_stall_gate.sv", "tests/bench/axi_port_monitor.sv", "tests/bench/reproject_eco_tb.sv"]
plusargs = ["+test=rot_erp", "+test=rot_eac", "+test=rot_chain +seed=2", "+test=tracker_full +read_burst_limit=64", "+test=skid_full", "+test=write_full", "+test=commit_full", "+test=read_only"]
