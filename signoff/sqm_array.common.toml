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
# Feed points that the top level can reach, since met5 is the top layer here: both ends
# of every met5 strap on the die edge (x 0.8 and 3271.64 um), at the strap's centre line
sources.VPWR = [
    ["met5", 0.8, 38.08], ["met5", 3271.64, 38.08], ["met5", 0.8, 65.28], ["met5", 3271.64, 65.28],
    ["met5", 0.8, 92.48], ["met5", 3271.64, 92.48], ["met5", 0.8, 119.68], ["met5", 3271.64, 119.68],
    ["met5", 0.8, 146.88], ["met5", 3271.64, 146.88], ["met5", 0.8, 174.08], ["met5", 3271.64, 174.08],
    ["met5", 0.8, 201.28], ["met5", 3271.64, 201.28], ["met5", 0.8, 228.48], ["met5", 3271.64, 228.48],
    ["met5", 0.8, 255.68], ["met5", 3271.64, 255.68], ["met5", 0.8, 282.88], ["met5", 3271.64, 282.88],
    ["met5", 0.8, 310.08], ["met5", 3271.64, 310.08], ["met5", 0.8, 337.28], ["met5", 3271.64, 337.28],
    ["met5", 0.8, 364.48], ["met5", 3271.64, 364.48], ["met5", 0.8, 391.68], ["met5", 3271.64, 391.68],
    ["met5", 0.8, 418.88], ["met5", 3271.64, 418.88], ["met5", 0.8, 446.08], ["met5", 3271.64, 446.08],
    ["met5", 0.8, 473.28], ["met5", 3271.64, 473.28], ["met5", 0.8, 500.48], ["met5", 3271.64, 500.48],
    ["met5", 0.8, 527.68], ["met5", 3271.64, 527.68], ["met5", 0.8, 554.88], ["met5", 3271.64, 554.88],
    ["met5", 0.8, 582.08], ["met5", 3271.64, 582.08], ["met5", 0.8, 609.28], ["met5", 3271.64, 609.28],
    ["met5", 0.8, 636.48], ["met5", 3271.64, 636.48], ["met5", 0.8, 663.68], ["met5", 3271.64, 663.68],
    ["met5", 0.8, 690.88], ["met5", 3271.64, 690.88], ["met5", 0.8, 718.08], ["met5", 3271.64, 718.08],
    ["met5", 0.8, 745.28], ["met5", 3271.64, 745.28], ["met5", 0.8, 772.48], ["met5", 3271.64, 772.48],
    ["met5", 0.8, 799.68], ["met5", 3271.64, 799.68], ["met5", 0.8, 826.88], ["met5", 3271.64, 826.88],
    ["met5", 0.8, 854.08], ["met5", 3271.64, 854.08], ["met5", 0.8, 881.28], ["met5", 3271.64, 881.28],
    ["met5", 0.8, 908.48], ["met5", 3271.64, 908.48], ["met5", 0.8, 935.68], ["met5", 3271.64, 935.68],
    ["met5", 0.8, 962.88], ["met5", 3271.64, 962.88], ["met5", 0.8, 990.08], ["met5", 3271.64, 990.08],
    ["met5", 0.8, 1017.28], ["met5", 3271.64, 1017.28], ["met5", 0.8, 1044.48], ["met5", 3271.64, 1044.48],
    ["met5", 0.8, 1071.68], ["met5", 3271.64, 1071.68], ["met5", 0.8, 1098.88], ["met5", 3271.64, 1098.88],
    ["met5", 0.8, 1126.08], ["met5", 3271.64, 1126.08], ["met5", 0.8, 1153.28], ["met5", 3271.64, 1153.28],
    ["met5", 0.8, 1180.48], ["met5", 3271.64, 1180.48], ["met5", 0.8, 1207.68], ["met5", 3271.64, 1207.68],
    ["met5", 0.8, 1234.88], ["met5", 3271.64, 1234.88], ["met5", 0.8, 1262.08], ["met5", 3271.64, 1262.08],
    ["met5", 0.8, 1289.28], ["met5", 3271.64, 1289.28], ["met5", 0.8, 1316.48], ["met5", 3271.64, 1316.48],
    ["met5", 0.8, 1343.68], ["met5", 3271.64, 1343.68], ["met5", 0.8, 1370.88], ["met5", 3271.64, 1370.88],
    ["met5", 0.8, 1398.08], ["met5", 3271.64, 1398.08], ["met5", 0.8, 1425.28], ["met5", 3271.64, 1425.28],
    ["met5", 0.8, 1452.48], ["met5", 3271.64, 1452.48], ["met5", 0.8, 1479.68], ["met5", 3271.64, 1479.68],
    ["met5", 0.8, 1506.88], ["met5", 3271.64, 1506.88], ["met5", 0.8, 1534.08], ["met5", 3271.64, 1534.08],
    ["met5", 0.8, 1561.28], ["met5", 3271.64, 1561.28], ["met5", 0.8, 1588.48], ["met5", 3271.64, 1588.48],
    ["met5", 0.8, 1615.68], ["met5", 3271.64, 1615.68], ["met5", 0.8, 1642.88], ["met5", 3271.64, 1642.88],
    ["met5", 0.8, 1670.08], ["met5", 3271.64, 1670.08], ["met5", 0.8, 1697.28], ["met5", 3271.64, 1697.28],
    ["met5", 0.8, 1724.48], ["met5", 3271.64, 1724.48], ["met5", 0.8, 1751.68], ["met5", 3271.64, 1751.68],
    ["met5", 0.8, 1778.88], ["met5", 3271.64, 1778.88], ["met5", 0.8, 1806.08], ["met5", 3271.64, 1806.08],
    ["met5", 0.8, 1833.28], ["met5", 3271.64, 1833.28], ["met5", 0.8, 1860.48], ["met5", 3271.64, 1860.48],
    ["met5", 0.8, 1887.68], ["met5", 3271.64, 1887.68], ["met5", 0.8, 1914.88], ["met5", 3271.64, 1914.88],
    ["met5", 0.8, 1942.08], ["met5", 3271.64, 1942.08], ["met5", 0.8, 1969.28], ["met5", 3271.64, 1969.28],
    ["met5", 0.8, 1996.48], ["met5", 3271.64, 1996.48], ["met5", 0.8, 2023.68], ["met5", 3271.64, 2023.68],
    ["met5", 0.8, 2050.88], ["met5", 3271.64, 2050.88], ["met5", 0.8, 2078.08], ["met5", 3271.64, 2078.08],
    ["met5", 0.8, 2105.28], ["met5", 3271.64, 2105.28], ["met5", 0.8, 2132.48], ["met5", 3271.64, 2132.48],
    ["met5", 0.8, 2159.68], ["met5", 3271.64, 2159.68],
]
sources.VGND = [
    ["met5", 0.8, 24.48], ["met5", 3271.64, 24.48], ["met5", 0.8, 51.68], ["met5", 3271.64, 51.68],
    ["met5", 0.8, 78.88], ["met5", 3271.64, 78.88], ["met5", 0.8, 106.08], ["met5", 3271.64, 106.08],
    ["met5", 0.8, 133.28], ["met5", 3271.64, 133.28], ["met5", 0.8, 160.48], ["met5", 3271.64, 160.48],
    ["met5", 0.8, 187.68], ["met5", 3271.64, 187.68], ["met5", 0.8, 214.88], ["met5", 3271.64, 214.88],
    ["met5", 0.8, 242.08], ["met5", 3271.64, 242.08], ["met5", 0.8, 269.28], ["met5", 3271.64, 269.28],
    ["met5", 0.8, 296.48], ["met5", 3271.64, 296.48], ["met5", 0.8, 323.68], ["met5", 3271.64, 323.68],
    ["met5", 0.8, 350.88], ["met5", 3271.64, 350.88], ["met5", 0.8, 378.08], ["met5", 3271.64, 378.08],
    ["met5", 0.8, 405.28], ["met5", 3271.64, 405.28], ["met5", 0.8, 432.48], ["met5", 3271.64, 432.48],
    ["met5", 0.8, 459.68], ["met5", 3271.64, 459.68], ["met5", 0.8, 486.88], ["met5", 3271.64, 486.88],
    ["met5", 0.8, 514.08], ["met5", 3271.64, 514.08], ["met5", 0.8, 541.28], ["met5", 3271.64, 541.28],
    ["met5", 0.8, 568.48], ["met5", 3271.64, 568.48], ["met5", 0.8, 595.68], ["met5", 3271.64, 595.68],
    ["met5", 0.8, 622.88], ["met5", 3271.64, 622.88], ["met5", 0.8, 650.08], ["met5", 3271.64, 650.08],
    ["met5", 0.8, 677.28], ["met5", 3271.64, 677.28], ["met5", 0.8, 704.48], ["met5", 3271.64, 704.48],
    ["met5", 0.8, 731.68], ["met5", 3271.64, 731.68], ["met5", 0.8, 758.88], ["met5", 3271.64, 758.88],
    ["met5", 0.8, 786.08], ["met5", 3271.64, 786.08], ["met5", 0.8, 813.28], ["met5", 3271.64, 813.28],
    ["met5", 0.8, 840.48], ["met5", 3271.64, 840.48], ["met5", 0.8, 867.68], ["met5", 3271.64, 867.68],
    ["met5", 0.8, 894.88], ["met5", 3271.64, 894.88], ["met5", 0.8, 922.08], ["met5", 3271.64, 922.08],
    ["met5", 0.8, 949.28], ["met5", 3271.64, 949.28], ["met5", 0.8, 976.48], ["met5", 3271.64, 976.48],
    ["met5", 0.8, 1003.68], ["met5", 3271.64, 1003.68], ["met5", 0.8, 1030.88], ["met5", 3271.64, 1030.88],
    ["met5", 0.8, 1058.08], ["met5", 3271.64, 1058.08], ["met5", 0.8, 1085.28], ["met5", 3271.64, 1085.28],
    ["met5", 0.8, 1112.48], ["met5", 3271.64, 1112.48], ["met5", 0.8, 1139.68], ["met5", 3271.64, 1139.68],
    ["met5", 0.8, 1166.88], ["met5", 3271.64, 1166.88], ["met5", 0.8, 1194.08], ["met5", 3271.64, 1194.08],
    ["met5", 0.8, 1221.28], ["met5", 3271.64, 1221.28], ["met5", 0.8, 1248.48], ["met5", 3271.64, 1248.48],
    ["met5", 0.8, 1275.68], ["met5", 3271.64, 1275.68], ["met5", 0.8, 1302.88], ["met5", 3271.64, 1302.88],
    ["met5", 0.8, 1330.08], ["met5", 3271.64, 1330.08], ["met5", 0.8, 1357.28], ["met5", 3271.64, 1357.28],
    ["met5", 0.8, 1384.48], ["met5", 3271.64, 1384.48], ["met5", 0.8, 1411.68], ["met5", 3271.64, 1411.68],
    ["met5", 0.8, 1438.88], ["met5", 3271.64, 1438.88], ["met5", 0.8, 1466.08], ["met5", 3271.64, 1466.08],
    ["met5", 0.8, 1493.28], ["met5", 3271.64, 1493.28], ["met5", 0.8, 1520.48], ["met5", 3271.64, 1520.48],
    ["met5", 0.8, 1547.68], ["met5", 3271.64, 1547.68], ["met5", 0.8, 1574.88], ["met5", 3271.64, 1574.88],
    ["met5", 0.8, 1602.08], ["met5", 3271.64, 1602.08], ["met5", 0.8, 1629.28], ["met5", 3271.64, 1629.28],
    ["met5", 0.8, 1656.48], ["met5", 3271.64, 1656.48], ["met5", 0.8, 1683.68], ["met5", 3271.64, 1683.68],
    ["met5", 0.8, 1710.88], ["met5", 3271.64, 1710.88], ["met5", 0.8, 1738.08], ["met5", 3271.64, 1738.08],
    ["met5", 0.8, 1765.28], ["met5", 3271.64, 1765.28], ["met5", 0.8, 1792.48], ["met5", 3271.64, 1792.48],
    ["met5", 0.8, 1819.68], ["met5", 3271.64, 1819.68], ["met5", 0.8, 1846.88], ["met5", 3271.64, 1846.88],
    ["met5", 0.8, 1874.08], ["met5", 3271.64, 1874.08], ["met5", 0.8, 1901.28], ["met5", 3271.64, 1901.28],
    ["met5", 0.8, 1928.48], ["met5", 3271.64, 1928.48], ["met5", 0.8, 1955.68], ["met5", 3271.64, 1955.68],
    ["met5", 0.8, 1982.88], ["met5", 3271.64, 1982.88], ["met5", 0.8, 2010.08], ["met5", 3271.64, 2010.08],
    ["met5", 0.8, 2037.28], ["met5", 3271.64, 2037.28], ["met5", 0.8, 2064.48], ["met5", 3271.64, 2064.48],
    ["met5", 0.8, 2091.68], ["met5", 3271.64, 2091.68], ["met5", 0.8, 2118.88], ["met5", 3271.64, 2118.88],
    ["met5", 0.8, 2146.08], ["met5", 3271.64, 2146.08], ["met5", 0.8, 2173.28], ["met5", 3271.64, 2173.28],
]
