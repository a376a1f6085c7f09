include = "signoff/dla_top.limits.toml"
design = "design.json"

[files]
synth = "build/dla_top/1_synth.v"
def = "build/dla_top/final.def"
gds = "build/dla_top/final.gds"

# Modes, all on one routed database
[[mode]]
name = "func_full"
sdc = ["constraints/dla_top_func_full.sdc"]

[[mode]]
name = "func_half"
sdc = ["constraints/dla_top_func_half.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dla_top_scan_shift.sdc"]

# Delay-line SRAM: the kit's views, with a typical timing view only, which
# the SDC derates by 10%, and the project's model
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Link partition, hardened on its own
[[macro]]
name = "dla_link"
lef = "build/dla_link/7_views/dla_link.lef"
gds = "build/dla_link/final.gds"
lib = { slow = "build/dla_link/7_views/dla_link_ss.lib", typical = "build/dla_link/7_views/dla_link_tt.lib", fast = "build/dla_link/7_views/dla_link_ff.lib" }

# Scan shift: every data pin against scan_clk
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [1.0, 3.0]
output_ns = [0.0, 3.0]

# Register crossings between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_req_q*", "u_regs.status_ack_q*"]
reason = "four-phase request and acknowledge from the AHB side, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs_core.config_ack_q*", "u_regs_core.config_need_q*", "u_regs_core.status_req_q*"]
reason = "four-phase acknowledge and requests from the core side, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_hold_q*"]
reason = "configuration bundle, held while the request is high and loaded once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs_core.status_hold_q*"]
reason = "status snapshot, held while the request is high and loaded once the synchronized request arrives"

# Asynchronous resets
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.u_ready"]
reason = "hreadyout must read high throughout hresetn, so its flop is set directly; the synchronized reset holds its input low for two edges after release"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n"]
to = ["u_link*"]
reason = "reset pins of the partitions, which synchronize them inside, as the partition's own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
reason = "asynchronous reset pins, synchronized in each domain that uses them"

# Input pins that no register uses
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "NONSEQ and SEQ transfers are treated alike, and no register field lies above bit 19"

# Scan, inserted in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan, and the chains are stitched after global placement"
