# CLOCKS
create_clock -name clk -period 666.6 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
set_case_analysis 0 [get_ports scan_en] ;# no scan shift in functional operation
set_case_analysis 0 [get_ports test_mode] ;# reset synchronizers in use, no test bypass

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk rst_n presetn}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {axr_* axw_* apb_* scan_* test_mode}]
set_load 4 [get_ports -filter "direction == output" {axr_* axw_*}]
set_load 10 [get_ports -filter "direction == output" {apb_* irq scan_*}]

source constraints/derates.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# AXI read and write
set axi_inputs [get_ports -filter "direction == input" {axr_* axw_*}]
set axi_outputs [get_ports -filter "direction == output" {axr_* axw_*}]
set_input_delay {*}$core_clock -max 300 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 270 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Interrupt
set_output_delay {*}$core_clock -max 330 [get_ports irq]
set_output_delay {*}$core_clock -min 0 [get_ports irq]

# Scan, at 40% of the period of the chain's clock (chain 15 holds the pclk domain)
set scan_core_inputs [get_ports {scan_en test_mode}]
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend scan_core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 266.64 $scan_core_inputs
set_input_delay {*}$core_clock -min 0 $scan_core_inputs
set_output_delay {*}$core_clock -max 266.64 $scan_core_outputs
set_output_delay {*}$core_clock -min 0 $scan_core_outputs
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
set crossing_bound 666.6
source constraints/crossings.sdc

# ASYNCHRONOUS RESETS
# rst_n and presetn assert asynchronously and are released through the reset
# synchronizers, so their wires only get a bound like a crossing and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $crossing_bound ;# bounds the asynchronous assertion
set_false_path -hold -from [get_ports {rst_n presetn}] ;# asynchronous assertion, release is synchronized
# presetn also forces apb_pready and apb_prdata low while it is asserted. That assertion must
# reach the requester within one pclk period, 4.5 ns of which lie outside the block.
set_max_delay -ignore_clock_latency -from [get_ports presetn] -to [get_ports -filter "direction == output" apb_*] 10000 ;# reset assertion to the APB outputs
