# sqm_array: the specification's limits, shared by the base and ECO revisions
kind = "block"
kit = "sky130hd"

# planned size: about 38,000 placed cells
cells = 38000

# corners: the kit's ss_100C_1v60 (setup), tt_025C_1v80 and ff_n40C_1v95 (hold)

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

# core clock, 81.84 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.218
uncertainty_ns = [0.05, 0.35]

# register port clock, 20 MHz, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift at 20 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]
optional = true

# samples and valid
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.5]

# epoch strobe from the timebase across the die
[[timing.port]]
name = "epoch_strobe"
modes = ["func"]
input_ns = [0.0, 6.5]

# register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 20.0]

# interrupt
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 6.0]

# sustained input rate that every active slot keeps up with, from the workload run
[[goal]]
figure = "bench_sustained_msps"
min = 16.368

# outline recorded at RTL freeze: a core of 3,252.20 x 2,167.84 um (45% starting utilization of
# standard cells and macros, 1.5:1) in a die of 3,272.44 x 2,189.60 um
[[goal]]
figure = "die_area_um2"
max = 7166000
