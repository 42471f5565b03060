# Row of three engines in mode func (ps, fF)

set clock_period 941
source constraints/clock.sdc
set_case_analysis 0 [get_ports scan_en]
if {$row_clock_propagated} {
  set_propagated_clock [get_clocks clk]
}

# The row's ends get the engine's own budgets. They count from the mean clock arrival
# at the registers, which the Liberty views cannot show, so the timing script gives it
# as row_latency, the insertion delay measured when the views were written.
set chain_inputs [get_ports {ring_in[*] res_in[*]}]
set chain_outputs [get_ports {ring_out[*] res_out[*]}]
set_input_delay -clock clk -max [expr {$row_latency + 330}] $chain_inputs
set_input_delay -clock clk -min $row_latency $chain_inputs
set_output_delay -clock clk -max [expr {330 - $row_latency}] $chain_outputs
set_output_delay -clock clk -min [expr {-$row_latency}] $chain_outputs

# reset and scan
set test_inputs [get_ports {rst_n scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay -clock clk -max [expr {$row_latency + 470}] $test_inputs
set_input_delay -clock clk -min $row_latency $test_inputs
set_output_delay -clock clk -max [expr {470 - $row_latency}] $test_outputs
set_output_delay -clock clk -min [expr {-$row_latency}] $test_outputs
