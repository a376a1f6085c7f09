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
except = [
  "_22286_", "_22287_", "_22288_", "_22289_", "_22290_", "_22674_",
  "_22675_", "_22676_", "_22677_", "_22678_", "_22679_", "_22680_",
  "_22681_", "_22682_", "_22683_", "_22684_", "_22685_", "_22686_",
  "_22687_", "_22688_", "_22689_", "_22690_", "_22691_", "_22692_",
  "_22693_", "_22695_", "_22696_", "_22697_", "_22698_", "_22699_",
  "_22700_", "_22701_", "_22702_", "_22703_", "_22704_", "_22705_",
  "_22706_", "_22707_", "_22708_", "_22709_", "_22710_", "_22711_",
  "_22712_", "_22713_", "_22714_", "_22715_", "_22716_", "_22717_",
  "_22718_", "_22719_", "_22720_", "_22721_", "_22722_", "_22723_",
  "_22724_", "_22725_", "_22726_", "_22727_", "_22728_", "_22729_",
  "_22730_", "_22731_", "_22732_", "_22733_", "_22734_", "_22735_",
  "_22736_", "_22737_", "_22738_", "_22739_", "_22740_", "_22741_",
  "_22742_", "_22743_", "_22744_", "_22745_", "_22746_", "_22747_",
  "_22748_", "_22749_", "_22750_", "_22751_", "_22752_", "_22842_",
  "_22843_", "_22844_", "_22845_", "_22846_", "_22847_", "_22848_",
  "_22849_", "_22850_", "_22851_", "_22852_", "_22853_", "_22854_",
  "_22855_", "_22856_", "_22857_", "_22858_", "_22859_", "_22860_",
  "_22861_", "_22862_", "_22863_", "_22864_", "_22865_", "_22866_",
  "_22867_", "_22868_", "_22869_", "_22870_", "_22871_", "_22872_",
  "_22873_", "_22874_", "_22875_", "_22876_", "_22877_", "_22878_",
  "_22879_", "_22880_", "_22881_", "_22882_", "_22883_", "_22884_",
  "_22885_", "_22886_", "_22887_", "_22888_", "_22889_", "_22890_",
  "_22891_", "_22892_", "_22893_", "_22894_", "_22895_", "_22896_",
  "_22897_", "_22898_", "_22899_", "_22900_", "_22901_", "_22902_",
  "_22903_", "_22904_", "_22905_", "_22906_", "_22907_", "_22908_",
  "_22909_", "_22910_", "_22911_", "_22912_", "_22913_", "_22914_",
  "_22915_", "_22916_", "_22917_", "_22918_", "_22919_", "_22920_",
  "_22921_", "_22922_", "_22923_", "_22924_", "_22925_", "_23015_",
  "_23016_", "_23017_", "_23018_", "_23020_", "_23021_", "_23022_",
  "_23023_", "_23024_", "_23025_", "_23026_", "_23027_", "_23029_",
  "_23030_", "_23031_", "_23032_", "_23033_", "_23034_", "_23035_",
  "_23036_", "_23037_", "_23038_", "_23039_", "_23040_", "_23041_",
  "_23042_", "_23043_", "_23044_", "_23045_", "_23046_", "_23047_",
  "_23048_", "_23049_", "_23050_", "_23051_", "_23052_", "_23053_",
  "_23054_", "_23055_", "_23056_", "_23057_", "_23058_", "_23059_",
  "_23060_", "_23061_", "_23062_", "_23063_", "_23064_", "_23065_",
  "_23066_", "_23067_", "_23068_", "_23069_", "_23070_", "_23071_",
  "_23072_", "_23073_", "_23074_", "_23075_", "_23076_", "_23077_",
  "_23078_", "_23079_", "_23080_", "_23081_", "_23082_", "_23083_",
  "_23084_", "_23085_", "_23086_", "_23087_", "_23088_", "_23089_",
  "_23090_", "_23091_", "_23092_", "_23093_", "_23094_", "_23095_",
  "_23096_", "_23097_", "_23187_", "_23188_", "_23189_", "_23190_",
  "_23191_", "_23192_", "_23194_", "_23195_", "_23196_", "_23197_",
  "_23198_", "_23199_", "_23200_", "_23201_", "_23202_", "_23203_",
  "_23205_", "_23206_", "_23207_", "_23208_", "_23209_", "_23210_",
  "_23211_", "_23212_", "_23213_", "_23214_", "_23215_", "_23216_",
  "_23217_", "_23218_", "_23219_", "_23220_", "_23221_", "_23222_",
  "_23223_", "_23224_", "_23225_", "_23226_", "_23227_", "_23228_",
  "_23229_", "_23230_", "_23231_", "_23232_", "_23233_", "_23234_",
  "_23235_", "_23236_", "_23237_", "_23238_", "_23239_", "_23240_",
  "_23241_", "_23242_", "_23243_", "_23244_", "_23245_", "_23246_",
  "_23247_", "_23248_", "_23249_", "_23250_", "_23251_", "_23252_",
  "_23253_", "_23254_", "_23255_", "_23256_", "_23257_", "_23258_",
  "_23259_", "_23260_", "_23261_", "_23262_", "_23263_", "_23264_",
  "_23265_", "_23266_", "_23267_", "_23268_", "_23269_", "_23270_",
  "_23271_", "_23272_", "_23273_", "_23274_", "_23275_", "_23276_",
  "_23277_", "_23278_", "_23414_", "_23415_", "_23416_", "_23417_",
  "_23418_", "_23419_", "_23420_", "_23421_", "_23422_", "_23423_",
  "_23424_", "_23425_", "_23426_", "_24216_", "_24217_", "_24218_",
  "_24219_", "_24220_", "_24221_", "_24222_", "_24223_", "_24224_",
  "_24225_", "_24226_", "_24227_", "_24228_", "_24229_", "_24230_",
  "_24231_", "_24232_", "_24233_", "_24234_", "_24235_", "_24236_",
  "_24237_", "_24238_", "_24239_", "_24240_", "_24241_", "_24242_",
  "_24243_", "_24244_", "_24245_", "_24246_", "_24247_", "_24248_",
  "_24249_", "_24250_", "_24251_", "_24252_", "_24253_", "_24254_",
  "_24255_", "_24256_", "_24257_", "_24258_", "_24259_", "_24260_",
  "_24261_", "_24262_", "_24263_", "_24264_", "_24265_", "_24266_",
  "_24267_", "_24268_", "_24269_", "_24270_", "_24271_", "_24272_",
  "_24273_", "_24274_", "_24275_", "_24276_", "_24277_", "_24278_",
  "_24279_", "_24280_", "_24281_", "_24282_", "_24283_", "_24284_",
  "_24285_", "_24286_", "_30583_", "_30584_", "_30585_", "_30586_",
  "_30587_", "_30588_", "_30589_", "_30590_", "_30591_", "_30592_",
  "_30593_", "_30594_", "_30595_", "_30596_", "_30597_", "_30598_",
  "_30599_", "_30600_", "_30601_", "_30602_", "_30603_", "_30604_",
  "_30605_", "_30606_", "_30607_", "_30608_", "_30609_", "_30610_",
  "_30611_", "_30612_", "_30613_", "_30614_", "_30615_", "_30616_",
  "_30617_", "_30618_", "_30619_", "_30620_", "_30621_", "_30622_",
  "_30623_", "_30624_", "_30625_", "_30626_", "_30627_", "_30628_",
  "_30629_", "_30630_", "_30631_", "_30632_", "_30633_", "_30634_",
  "_30635_", "_30636_", "_30637_", "_30638_", "_30639_", "_30640_",
  "_30641_", "_30642_", "_30643_", "_30644_", "_30645_", "_30646_",
  "_30647_", "_30648_", "_30649_", "_30650_", "_30651_", "_30652_",
  "_30653_", "_30654_", "_30655_", "_30656_", "_30657_", "_30658_",
  "_30659_", "_30660_", "_30661_", "_30662_", "_30663_", "_30664_",
  "_30665_", "_30666_", "_30667_", "_30668_", "_30669_", "_30670_",
  "_30671_", "_30672_", "_30673_", "_30674_", "_30675_", "_30676_",
  "_30677_", "_30678_", "_30679_", "_30680_", "_30681_", "_30682_",
  "_30683_", "_30684_", "_30685_", "_30686_", "_30687_", "_30688_",
  "_30689_", "_30690_", "_30691_", "_30692_", "_30693_", "_30694_",
  "_30695_", "_30696_", "_30697_", "_30698_", "_30699_", "_30700_",
  "_30701_", "_30702_", "_30703_", "_30704_", "_30705_", "_30706_",
  "_30707_", "_30708_", "_30709_", "_30710_", "_30711_", "_30712_",
  "_30713_", "_30714_", "_30715_", "_30716_", "_30717_", "_30718_",
  "_30719_", "_30720_", "_30721_", "_30722_", "_30791_", "_30792_",
  "_30794_", "_30795_", "_30796_", "_30806_", "_30807_", "_30808_",
  "_30809_", "_30810_", "_30811_", "_30812_", "_30813_", "_30814_",
  "_30815_", "_30816_", "_30817_", "_30818_", "_30819_", "_30820_",
  "_30821_", "_30822_", "_30823_", "load_slew2310", "load_slew2812",
  "load_slew2813", "load_slew2829", "load_slew2830", "load_slew3835",
  "load_slew4054", "load_slew4055", "load_slew4057", "load_slew4075",
  "load_slew4076", "load_slew4077", "load_slew4670", "load_slew4834",
  "load_slew4835", "load_slew4836", "load_slew4837", "load_slew4838",
  "load_slew4839", "load_slew4840", "load_slew4841", "load_slew5302",
  "load_slew5385", "load_slew5432", "load_slew5443", "load_slew5446",
  "load_slew5481", "load_slew5482", "load_slew5520", "load_slew5525",
  "load_slew5581", "load_slew5635", "load_slew5638", "load_slew5665",
  "load_slew5666", "load_slew5681", "load_slew5686", "load_slew5800",
  "load_slew5801", "load_slew5802", "max_length2819",
]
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
# sync check's K and the tracker's close and missing syncs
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
name = "tracker_missing_sync_lost"
patch = "tests/cases/faults/tracker_missing_sync_lost.patch"
fails = "bench"

[[fault]]
name = "tracker_gap_saturates_at_255"
patch = "tests/cases/faults/tracker_gap_saturates_at_255.patch"
fails = "bench"
