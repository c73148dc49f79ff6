# sqm_array: modes, benches, macros, port budgets, crossings and inserted scan, shared by the
# base and eco revisions. $flow names each revision's layout folder.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Host writes with scan_en or test_mode high must not reach the memories. Once the
# chains are stitched, raising scan_en shifts every flop, so this run cannot pass on
# the final netlist and stays out of the design's own bench list.
[[extra_bench]]
top = "sqm_array_tb"
files = ["tb/sqm_array_tb.sv"]
plusargs = ["+test=scan_hold"]

# The flow's copies of the SRAM LEFs give each input pin a gate area for the
# antenna rule; geometry and pins are the kit's
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The SRAMs' address and mask pins carry a 0.04 ns slew limit that no cell meets; the
# flow reads their Liberty without it and the SDC holds every pin to 0.75 ns.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "characterized only up to 0.04 ns of input slew, which no sky130hd cell drives"

# scan ports, against clk in shift (interface document); in func scan_en is
# held low and scan_in and scan_out keep a nominal 1 ns
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

# shift mode keeps the functional budgets on the other ports
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "epoch_strobe"
modes = ["shift"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# reg_clk goes nowhere in test mode, where the clock mux selects clk
[[timing.port]]
name = "reg_clk"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 6.0]

# register port: request and acknowledge levels, each through a sync_bit
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.core_ack"]
reason = "four-phase handshake levels between reg_clk and clk"

# The results macro's read address register loads the host address in every clock, with no
# enable. The address is held from before the request is synchronized until the acknowledge
# returns, so the register has settled two clocks before the synchronized request selects it.
# This entry comes before the qualified one, so that it takes that path.
[[crossing]]
scheme = "other"
from = ["u_register_port.host_addr"]
to = ["u_result_memory.read_address"]
reason = "host address held across the transfer; the register's value is read only after the synchronized request"

# held on the reg_clk side for the whole transfer, used after the synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_register_port.host_write", "u_register_port.host_addr", "u_register_port.host_wdata"]
reason = "address, write data and write flag are held until the acknowledge returns"

# held on the clk side until the request falls, copied after the synchronized acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_hold"]
reason = "read data is held until the request falls"

# core reset, sampled on D by the two flops of its synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized on both edges"

# register-port reset, asserted asynchronously and released through its synchronizer
[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin of the register-port domain"

# Under test_mode both resets bypass their synchronizers and clear the
# registers directly; the tester moves them only with the clock stopped
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "reset bypass of test mode, changed only while clk is stopped"

# scan ports are added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[power]
workload = "test=workload"
