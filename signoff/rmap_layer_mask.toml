include = "signoff/rmap.limits.toml"
design = "build/eco/rmap_layer_mask/design.json"

[files]
synth = "build/eco/rmap_layer_mask/synth.v"
def = "build/eco/rmap_layer_mask/final.def"
gds = "build/eco/rmap_layer_mask/final.gds"

# made on the routed base, whose ports, clock tree, pins and outline stay
[frozen]
start = "build/rmap/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["*layer_mask*"]
reason = "the revision's new registers (LAYER_MASK) are new sinks on existing ungated leaves of the frozen core_clk tree; no tree cell, place or other sink may change"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# run-time copy with antenna gate area on the inputs, which the layout is built with
lef = "build/rmap/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rmap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmap_shift.sdc"]

# SRAM pins that no cell can drive within the view's own limit
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no sky130hd cell meets at the slow corner; they are held to the SDC's design limit of 1.5 ns, the cells' own, while layout keeps them within 0.5 ns and the project's SRAM pin slew check holds them to the specification's 0.75 ns"

# scan ports
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.4, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.2, 5.6]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# resets in shift, where the synchronizer bypass makes them data
[[timing.port]]
name = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 16.0]

# functional ports in shift
[[timing.port]]
name = "obj_*"
modes = ["shift"]
input_ns = [0.4, 5.0]

[[timing.port]]
name = "req_*"
modes = ["shift"]
output_ns = [0.2, 5.6]

[[timing.port]]
name = ["ring_in_*", "ring_id*"]
modes = ["shift"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 22.0]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.ring_request_level", "u_ring_bridge.ring_confirm_level", "u_ring_bridge.ring_framing_level", "u_ring_bridge.ring_refused_level", "u_control.core_acknowledge_level"]
reason = "two-phase handshake levels, each through its own four-stage level synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.ring_request_write", "u_ring_bridge.ring_request_address", "u_ring_bridge.ring_request_lane", "u_ring_bridge.ring_request_data"]
reason = "held request fields, taken by the core only after the request level has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.core_read_data", "u_control.core_acknowledge_refused"]
reason = "held read data and outcome, taken by the bridge only after the acknowledge level has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each caught by a reset synchronizer in both domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and the tester holds both resets still while it shifts"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; functional mode holds both scan controls at 0, and scan_mode only opens clock gates and bypasses reset synchronizers for the tester"

# power from the sustained workload, over its traffic window only; the supplies
# are fed at the block pins, which are the met5 straps' ends on the west and
# east edges
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# the requirements' bound on an ECO: at most 250 instances added or moved
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 250

# power at tt over the sustained window: 5% under release 1.1's 113.32 mW
# (Tatoosh-RMAP specification, section Power)
[[goal]]
figure = "power_mw"
max = 107.6
