# sqm_array functional mode

source constraints/shared.sdc

# Core clock, 81.84 MHz
create_clock -name clk -period 12.218 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register port clock, 20 MHz, asynchronous to clk
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.5 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Test mode is off: the register-port domain runs on reg_clk and both reset
# synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# No scan shift. The flow lifts this to time the shift paths as well.
set_case_analysis 0 [get_ports scan_en]

# The timer's search for clocks at registers passes the clock mux despite the
# case analysis on its select, so clk's arc through it is cut by name too.
set_disable_timing -from A1 -to X [get_cells u_clock_mux/u_cell]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Samples and strobe
set_input_delay {*}$core_clock -max 5.5 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core_clock -max 6.5 [get_ports epoch_strobe]
set_input_delay {*}$core_clock -min 0.0 [get_ports epoch_strobe]

# Interrupt
set_output_delay {*}$core_clock -max 6.0 [get_ports irq]
set_output_delay {*}$core_clock -min 0.0 [get_ports irq]

# Register port
set_input_delay {*}$register_clock -max 20.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_clock -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Outside shift the scan inputs reach only the scan data pins of flops whose
# scan_en is low, so they keep only a nominal 1 ns outside the block
set_input_delay {*}$core_clock -max 1.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]

# scan_en is held low above, and this counts only where the flow lifts that:
# the enable then has the cycle for its tree to every scan flop.
set_input_delay {*}$core_clock -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

# Outside shift, scan_out shows the last flop of its chain and nothing
# samples it, so it keeps only a nominal 1 ns outside the block
set_output_delay {*}$core_clock -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Resets
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$register_clock 0.0 [get_ports reg_rst_n]

# rst_n is sampled on D by the two flops of the core reset synchronizer, and
# reg_rst_n clears the register-port synchronizer asynchronously. Both come
# from outside with no relation to either clock, so each path is bounded by the
# core clock period and has no hold check.
set_max_delay -ignore_clock_latency 12.218 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register-port crossing. Address, data and write flag are held on the reg_clk
# side for the whole transfer and the read data on the clk side, while request
# and acknowledge pass two-flop synchronizers. Bounding every path between the
# domains by the shorter period keeps a held word settled before the
# synchronized request that qualifies it. Hold has no meaning between the
# unrelated clocks.
set_max_delay -ignore_clock_latency 12.218 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 12.218 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
