# CLOCKS
# Both clocks run at the scan shift rate.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
set_case_analysis 1 [get_ports scan_en] ;# the scan chains shift
set_case_analysis 1 [get_ports test_mode] ;# reset synchronizers bypassed

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input"]
set_load 4 [all_outputs]

source constraints/derates.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Chain 15 and the APB port belong to pclk, the rest to clk. The reset synchronizers are
# bypassed in this mode, so both resets are timed as ordinary inputs.
set core_inputs [get_ports -filter "direction == input" {axr_* axw_* rst_n scan_en test_mode}]
set core_outputs [get_ports -filter "direction == output" {axr_* axw_* irq}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set apb_inputs [get_ports -filter "direction == input" {apb_* presetn scan_in[15]}]
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[15]}]

set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$apb_clock -max 2000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs
# presetn also clears the clk synchronizer of the APB reset, whose removal is timed on clk
set_input_delay {*}$core_clock -max 2000 -add_delay [get_ports presetn]
set_input_delay {*}$core_clock -min 0 -add_delay [get_ports presetn]

# CROSSINGS
set crossing_bound 5000
source constraints/crossings.sdc
