# sqm_array scan mode: shift and capture at 20 MHz

source constraints/shared.sdc

# Core clock, 20 MHz from the tester
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test mode: clk also clocks the register-port domain through the clock mux,
# and both reset synchronizers are bypassed. scan_en stays free, so that shift
# and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Scan ports
set_input_delay {*}$core_clock -max 10.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Functional ports keep their budgets, now all against clk
set_input_delay {*}$core_clock -max 5.5 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core_clock -max 6.5 [get_ports epoch_strobe]
set_input_delay {*}$core_clock -min 0.0 [get_ports epoch_strobe]
set_output_delay {*}$core_clock -max 6.0 [get_ports irq]
set_output_delay {*}$core_clock -min 0.0 [get_ports irq]
set_input_delay {*}$core_clock -max 20.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$core_clock -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# reg_clk stops at the clock mux in test mode; it gets the scan ports' budget so that
# the port stays constrained
set_input_delay {*}$core_clock -max 10.0 [get_ports reg_clk]
set_input_delay {*}$core_clock -min 0.0 [get_ports reg_clk]

# Resets
set_input_delay {*}$core_clock 0.0 [get_ports {rst_n reg_rst_n}]

# With the synchronizers bypassed, both resets reach the asynchronous clear
# of the registers directly. They still come from the tester with no relation
# to clk, so they are bounded by the period and have no hold check.
set_max_delay -ignore_clock_latency 50.0 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
