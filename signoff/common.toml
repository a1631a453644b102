# Modes, macros, inserted logic, structure allowances and crossings of the design, shared
# by the base layout's configuration and its ECOs'.
[[mode]]
name = "func"
sdc = ["constraints/reproject_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reproject_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched into chains after global placement; scan_en is 0 in functional operation"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axr_arburst", "axr_arcache", "axr_arid", "axr_arprot", "axr_arsize", "axw_awburst", "axw_awcache", "axw_awid", "axw_awprot", "axw_awsize"]
reason = "fixed burst attributes: one ID, INCR bursts of 32-byte beats, normal non-cacheable data access"

[[allow]]
what = "constant_output"
names = ["axr_araddr[0]", "axr_araddr[1]", "axr_araddr[2]", "axr_araddr[3]", "axr_araddr[4]", "axr_arlen[3]", "axr_arlen[4]", "axr_arlen[5]", "axr_arlen[6]", "axr_arlen[7]", "axw_awaddr[0]", "axw_awaddr[1]", "axw_awlen[1]", "axw_awlen[2]", "axw_awlen[3]", "axw_awlen[4]", "axw_awlen[5]", "axw_awlen[6]", "axw_awlen[7]"]
reason = "read bursts start on a 32-byte beat and are at most 5 beats long; writes start on a 4-byte word and are 1 or 2 beats long"

[[allow]]
what = "constant_output"
names = ["axw_wdata[30]", "axw_wdata[31]", "axw_wdata[62]", "axw_wdata[63]", "axw_wdata[94]", "axw_wdata[95]", "axw_wdata[126]", "axw_wdata[127]", "axw_wdata[158]", "axw_wdata[159]", "axw_wdata[190]", "axw_wdata[191]", "axw_wdata[222]", "axw_wdata[223]", "axw_wdata[254]", "axw_wdata[255]"]
reason = "bits 31:30 of every output pixel are written as zero (the specification, section Pixels and frames)"

[[allow]]
what = "unread_input"
names = ["axr_rdata[30]", "axr_rdata[31]", "axr_rdata[62]", "axr_rdata[63]", "axr_rdata[94]", "axr_rdata[95]", "axr_rdata[126]", "axr_rdata[127]", "axr_rdata[158]", "axr_rdata[159]", "axr_rdata[190]", "axr_rdata[191]", "axr_rdata[222]", "axr_rdata[223]", "axr_rdata[254]", "axr_rdata[255]"]
reason = "bits 31:30 of every input pixel are ignored (the specification, section Pixels and frames)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "axr_rid", "axr_rlast", "axw_bid"]
reason = "registers are word aligned; with one ID the responses come in order, and the engine counts the beats of each burst itself"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request_q", "u_config_crossing.acknowledge_q", "u_config_crossing.fresh_q", "u_status_crossing.snapshot_request_q", "u_status_crossing.snapshot_acknowledge_q", "u_status_crossing.status_q"]
reason = "handshake and status levels, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.*", "u_config_crossing.open_value", "u_config_crossing.open_select"]
to = ["u_config_crossing.pending_cfg", "u_config_crossing.value_q", "u_config_crossing.select_q"]
reason = "shadow registers and command data stay still while a command is open; the core copies them through a clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.replay_q"]
to = ["u_config_crossing.answer_q", "u_config_crossing.execute_q", "u_config_crossing.take_q", "u_config_crossing.u_core_command_gate.u_cell.ENA"]
reason = "the replay mark changes only at the pclk edge where the request rises, and the core reads it only while the synchronized request is high, two clk cycles or more later"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.counters_q", "u_status_crossing.latency_min_q", "u_status_crossing.latency_max_q"]
to = ["u_status_crossing.apb_counters", "u_status_crossing.apb_latency_min", "u_status_crossing.apb_latency_max"]
reason = "the core holds its snapshot until the snapshot handshake closes; the APB side copies it once the synchronized request arrives"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.release_q"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through three flip-flops of clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.release_q"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through three flip-flops of pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_core_apb_reset.release_q"]
modes = ["func"]
reason = "APB reset in the clk domain, asserted asynchronously and released through three flip-flops of clk; while it is asserted the core takes the command request and the snapshot acknowledge as low"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "the assertion passes the reset synchronizer's asynchronous clear to the registers that take the synchronized reset, and to u_config_crossing.apb_reset_q and u_status_crossing.apb_reset_q, which sample the clk copy of the APB reset; it lasts at least 8 clk or 4 pclk cycles, so a register that samples it a cycle late is still reset, and the release is synchronous"
