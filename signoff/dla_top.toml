include = ["signoff/dla_top.limits.toml", "signoff/dla_top_power.toml"]
design = "design.json"

# The top is the largest run: give every tool three times its time-out
patience = 3

# The partition of release 1.2, which release 1.4 keeps. The early check
# in make ci reads the flow's own partition views instead
# (-D link=build/dla_link).
[vars]
link = "build/release-1.3/build/release-1.2/build/eco/dla_link"

# Release 1.4: the configuration transfer across a core reset, the sync
# check's K and the tracker's close syncs, as an ECO of the routed top of
# release 1.3 (flow/eco.mk). files.synth is the synthesis of the current
# RTL.
[files]
synth = "build/eco/dla_top/1_synth.v"
def = "build/eco/dla_top/final.def"
gds = "build/eco/dla_top/final.gds"

# The ECO adds cells and moves, resizes or removes none but the cells that
# fed only the changed registers before the change, which it sweeps. The
# list of those is written by make frozen-except from the ECO stage's
# report, and make signoff checks it against the report.
[frozen]
start = "build/release-1.3/build/metal/dla_top/final.def"
keep = ["placement", "pins", "pin_order", "outline"]
# frozen-except begin
except = []
# frozen-except end
reason = "the cells that fed only the changed registers before the change, swept once their registers took the new cones; build/eco/dla_top/reports/eco_swept.txt lists the same names from the ECO stage"

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
lef = "$link/7_views/dla_link.lef"
gds = "$link/final.gds"
lib = { slow = "$link/7_views/dla_link_ss.lib", typical = "$link/7_views/dla_link_tt.lib", fast = "$link/7_views/dla_link_ff.lib" }
report = "build/signoff/dla_link/report.json"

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

# Coverage exclusions
# Branches that the testbench's runs do not reach, each with its reason
[[coverage.exclude]]
module = "dla_lane_deskew"
text = "end else if ((|read_marker) && !(&read_marker)) begin"
reason = "each lane's marker comes from its aligner's frame counter, which keeps its phase while the lane is locked, so the markers read in lockstep cannot part; a lane that slips loses its own lock first, which clears the deskew lock"

[[coverage.exclude]]
module = "dla_sync_dist"
text = "end else if (period_count_q != '1) begin"
reason = "the period counter saturates after 8191 core cycles (7.7 us) without a sync; the runs stop sync_in for shorter gaps, since all runs together must stay within the testbench's time budget, and OFF_PERIOD is raised at the first missing sync"

[[coverage.exclude]]
module = "dla_skew_tracker"
text = "period_short[link] = (period_q[link][12:10] != 3'd0)"
reason = "the tracker's period copy reaches 1024 only at a training with FRAME.K of 61 or more, a sync period of 1037 cycles or more; each run keeps the K of its transmitter and syncs (4, 6 or 40), all twelve runs are in use, and a training at K = 61 lasts OPEN.SYNCS periods of about 1 us each"

# Deliberate bugs in LINK_DOWN, each to be caught by the testbench
# Each patch breaks the RTL that the bench reads.
[[fault]]
name = "link_down_inverted"
patch = "tests/cases/faults/link_down_inverted.patch"
fails = "bench"

[[fault]]
name = "link_down_clear_ignored"
patch = "tests/cases/faults/link_down_clear_ignored.patch"
fails = "bench"

[[fault]]
name = "link_down_clear_wins"
patch = "tests/cases/faults/link_down_clear_wins.patch"
fails = "bench"

[[fault]]
name = "link_down_enable_ignored"
patch = "tests/cases/faults/link_down_enable_ignored.patch"
fails = "bench"

[[fault]]
name = "link_down_enable_dropped"
patch = "tests/cases/faults/link_down_enable_dropped.patch"
fails = "bench"

[[fault]]
name = "link_down_wrong_link"
patch = "tests/cases/faults/link_down_wrong_link.patch"
fails = "bench"

[[fault]]
name = "link_down_kept_through_hresetn"
patch = "tests/cases/faults/link_down_kept_through_hresetn.patch"
fails = "bench"

[[fault]]
name = "link_down_from_lock"
patch = "tests/cases/faults/link_down_from_lock.patch"
fails = "bench"

# Deliberate bugs in the gating of LINK_DOWN by CTRL.EN and CTRL.LINK_EN
[[fault]]
name = "link_down_ungated"
patch = "tests/cases/faults/link_down_ungated.patch"
fails = "bench"

[[fault]]
name = "link_down_other_link_enable"
patch = "tests/cases/faults/link_down_other_link_enable.patch"
fails = "bench"

[[fault]]
name = "link_down_ctrl_en_ignored"
patch = "tests/cases/faults/link_down_ctrl_en_ignored.patch"
fails = "bench"

[[fault]]
name = "link_down_written_ctrl"
patch = "tests/cases/faults/link_down_written_ctrl.patch"
fails = "bench"

# Deliberate bugs in the configuration transfer across a core reset, the
# sync check's K and the tracker's close syncs
[[fault]]
name = "config_in_flight_kept"
patch = "tests/cases/faults/config_in_flight_kept.patch"
fails = "bench"

[[fault]]
name = "sync_check_new_k"
patch = "tests/cases/faults/sync_check_new_k.patch"
fails = "bench"

[[fault]]
name = "sync_check_before_training"
patch = "tests/cases/faults/sync_check_before_training.patch"
fails = "bench"

[[fault]]
name = "tracker_period_new_k"
patch = "tests/cases/faults/tracker_period_new_k.patch"
fails = "bench"

[[fault]]
name = "tracker_close_counted"
patch = "tests/cases/faults/tracker_close_counted.patch"
fails = "bench"

[[fault]]
name = "tracker_close_age_kept"
patch = "tests/cases/faults/tracker_close_age_kept.patch"
fails = "bench"
