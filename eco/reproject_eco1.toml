include = ["signoff/reproject.limits.toml", "signoff/common.toml"]
name = "reproject-eco1"
design = "build/eco/design.json"
patience = 3

[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth/reproject.v"
def = "$flow/eco1/reproject.def"
gds = "$flow/eco1/reproject.gds"

# ECO 1
# A metal-only change on the base's final layout: spare gates are rewired and only the nets
# that changed are routed, on the lowest layers. Its design.json names the patched RTL.
[frozen]
start = "$flow/final/reproject.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "ECO 1 rewires spare cells in metal alone, and its wiring keeps to M1 to M3 and the vias between them, so every mask from V3 up stays as it is"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 19                           # the ECO's plan: 11 nets routed anew and 8 that gain a branch

# BENCH
# Directed cases beyond the twelve runs that design.json allows.
[[extra_bench]]
top = "reproject_tb"
files = ["tb/bench_pkg.sv", "tb/reproject_ref_pkg.sv", "tb/frame_check_pkg.sv", "tb/apb_driver.sv", "tb/axi_read_memory.sv", "tb/axi_write_slave.sv", "tb/model_vector_check.sv", "tb/reproject_tb.sv"]
plusargs = ["+test=split_row", "+test=tracker_head"]

# Cases for the logic of the area ECOs: orientation extremes, a full burst tracker, skid and
# write buffers, and write back-pressure. Bench files outside tb/, which is locked.
[[extra_bench]]
top = "reproject_eco_tb"
files = ["tb/bench_pkg.sv", "tb/reproject_ref_pkg.sv", "tb/frame_check_pkg.sv", "tb/apb_driver.sv", "tb/axi_read_memory.sv", "tb/axi_write_slave.sv", "$eco/src/tests/bench/axi_stall_gate.sv", "$eco/src/tests/bench/axi_port_monitor.sv", "$eco/src/tests/bench/reproject_eco_tb.sv"]
plusargs = ["+test=rot_erp", "+test=rot_eac", "+test=rot_chain +seed=2", "+test=tracker_full +read_burst_limit=64", "+test=skid_full", "+test=write_full", "+test=commit_full", "+test=read_only"]
