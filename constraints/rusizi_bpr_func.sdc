# Rusizi-BPR functional mode

# Clocks
create_clock -name core_clk -period 842 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Hold scan_en low so that only the functional paths through the scan flops are timed
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rusizi_bpr_common.sdc]

# Fill port
set fill_inputs [get_ports {fill_tvalid fill_tdata[*] fill_tlast fill_tuser[*]}]
port_budget set_input_delay core_clk max 340 $fill_inputs
port_budget set_input_delay core_clk min 0 $fill_inputs
port_budget set_output_delay core_clk max 340 [get_ports fill_tready]
port_budget set_output_delay core_clk min 0 [get_ports fill_tready]

# Job and result ports, pixel clock phase
set job_inputs [get_ports {pixel_phase job_valid job_data[*] result_ready}]
set job_outputs [get_ports {job_ready result_valid result_data[*]}]
port_budget set_input_delay core_clk max 420 $job_inputs
port_budget set_input_delay core_clk min 0 $job_inputs
port_budget set_output_delay core_clk max 420 $job_outputs
port_budget set_output_delay core_clk min 0 $job_outputs

# Register ring
port_budget set_input_delay ring_clk max 5000 $ring_inputs
port_budget set_input_delay ring_clk min 0 $ring_inputs
port_budget set_output_delay ring_clk max 5000 $ring_outputs
port_budget set_output_delay ring_clk min 0 $ring_outputs

# Scan ports, idle in this mode
port_budget set_input_delay core_clk max 420 $core_scan_inputs
port_budget set_input_delay core_clk min 0 $core_scan_inputs
port_budget set_output_delay core_clk max 420 $core_scan_outputs
port_budget set_output_delay core_clk min 0 $core_scan_outputs
port_budget set_input_delay ring_clk max 5000 $ring_scan_inputs
port_budget set_input_delay ring_clk min 0 $ring_scan_inputs
port_budget set_output_delay ring_clk max 5000 $ring_scan_outputs
port_budget set_output_delay ring_clk min 0 $ring_scan_outputs

source [file join [file dirname [info script]] rusizi_bpr_crossings.sdc]
