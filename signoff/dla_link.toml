include = "signoff/dla_link.limits.toml"
design = "designs/dla_link.json"

# Release 1.4: the partition of release 1.2, unchanged. Sign-off reads the
# hand-off copies (make handoff), and [frozen] holds them to the routed
# database of release 1.2's build, written again as DEF by release 1.3's
# build, which flow/eco.mk runs. Its netlist from synthesis is release
# 1.1's, which release 1.2 kept.
[files]
synth = "build/release-1.3/build/release-1.2/build/release-1.1/build/dla_link/1_synth.v"
def = "build/handoff/dla_link/final.def"
gds = "build/handoff/dla_link/final.gds"

# The partition of release 1.2 stands as it was: the same cells, fill and
# connections in the same places, and no net routed again
[frozen]
start = "build/release-1.3/build/metal/dla_link/release.def"
keep = ["netlist", "base_layers", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "releases 1.3 and 1.4 change only the top; the partition is release 1.2's layout"

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Modes, all on one routed database
[[mode]]
name = "func_full"
sdc = ["constraints/dla_link_func_full.sdc"]

[[mode]]
name = "func_half"
sdc = ["constraints/dla_link_func_half.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dla_link_scan_shift.sdc"]

# Delay-line SRAM, needed by the top's testbench that tests this partition
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Lane inputs, timed to the PHY clock at the pin as at the top
[[timing.port]]
name = ["lane_data*"]
modes = ["func_full"]
input_ns = [0.2, 0.4]
against = "pin"

[[timing.port]]
name = ["lane_data*"]
modes = ["func_half"]
input_ns = [0.2, 0.8]
against = "pin"

# Core side pins, each a register at the edge, and the chain outputs:
# 70% of the cycle outside
[[timing.port]]
name = ["ctl_*"]
modes = ["func_full", "func_half"]
input_ns = [0.0, 0.66]

[[timing.port]]
name = ["eb_*", "sts_*", "scan_out*"]
modes = ["func_full", "func_half"]
output_ns = [0.0, 0.66]

# Scan shift: every data pin against scan_clk
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, as at the top's ports
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Crossings from the rx tree to the core tree
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.wr_gray*", "u_elastic_buffer.overflow_rx*", "u_elastic_buffer.u_arm_sync.q*", "u_lane_deskew.lock*"]
reason = "Gray write count, sticky overflow flag, arm echo and deskew lock, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.gen_entry*"]
reason = "elastic-buffer entries are read only once the synchronized write count shows them written"

# Crossings from the core tree to the rx tree
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.rd_gray*", "u_link_ctrl.armed*"]
reason = "Gray read count and the arm request, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rate_half_q*"]
to = ["u_rx_clock_mux.u_full_en1*", "u_rx_clock_mux.u_half_en1*"]
reason = "rate select into the first enable register of each leg of the glitch-free clock mux"

[[crossing]]
scheme = "static"
from = ["rate_half_q*", "frame_k_q*"]
to = ["frame_penultimate*"]
reason = "rate and frame length change only while the write side is held in reset, when the clock mux holds the rx tree stopped"

[[crossing]]
scheme = "reset"
from = ["wr_run_q*"]
reason = "write-side reset request, an asynchronous clear of the rx reset synchronizer and the clock mux enables"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
reason = "asynchronous reset pins, synchronized in each domain that uses them"

# Scan, inserted in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan, and the chains are stitched after global placement"

# Coverage exclusions
# Branches that the testbench's runs do not reach, each with its reason
[[coverage.exclude]]
module = "dla_lane_deskew"
text = "end else if ((|read_marker) && !(&read_marker)) begin"
reason = "each lane's marker comes from its aligner's frame counter, which keeps its phase while the lane is locked, so the markers read in lockstep cannot part; a lane that slips loses its own lock first, which clears the deskew lock"
