# Rusizi-BPR scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Hold scan_en high so that every flop shifts
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rusizi_bpr_common.sdc]

# Core domain ports and chains 0 to 7
set core_inputs [concat \
  [get_ports {pixel_phase fill_tvalid fill_tdata[*] fill_tlast fill_tuser[*]}] \
  [get_ports {job_valid job_data[*] result_ready}] $core_scan_inputs]
set core_outputs [concat \
  [get_ports {fill_tready job_ready result_valid result_data[*]}] $core_scan_outputs]
port_budget set_input_delay core_clk max 5000 $core_inputs
port_budget set_input_delay core_clk min 0 $core_inputs
port_budget set_output_delay core_clk max 5000 $core_outputs
port_budget set_output_delay core_clk min 0 $core_outputs

# Ring domain ports and chain 8
set ring_all_inputs [concat $ring_inputs $ring_scan_inputs]
set ring_all_outputs [concat $ring_outputs $ring_scan_outputs]
port_budget set_input_delay ring_clk max 5000 $ring_all_inputs
port_budget set_input_delay ring_clk min 0 $ring_all_inputs
port_budget set_output_delay ring_clk max 5000 $ring_all_outputs
port_budget set_output_delay ring_clk min 0 $ring_all_outputs

source [file join [file dirname [info script]] rusizi_bpr_crossings.sdc]
