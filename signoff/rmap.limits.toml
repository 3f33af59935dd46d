# Tatoosh-RMAP limits, from the customer's requirements

kind = "block"
kit = "sky130hd"

# planned size of about 37,000 cells, as a ceiling at twice that
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

# hub interface
[[timing.port]]
name = "obj_*"
modes = ["func"]
input_ns = [0.4, 5.0]

[[timing.port]]
name = "req_*"
modes = ["func"]
output_ns = [0.2, 5.6]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_id*"]
modes = ["func"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 22.0]

# every port, every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30.0

# throughput and latency, from the testbench's sustained workload
[[goal]]
figure = "bench_cycles_per_request"
max = 2.0

[[goal]]
figure = "slot_use"
value = "bench_objects_per_cycle / bench_slots"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 10

# outline at RTL freeze: 5:2 at 44% starting utilization, 3304.80 x 1321.92 um
[[goal]]
figure = "die_area_um2"
max = 4368682
