include = ["signoff/intra_top.limits.toml", "signoff/intra_top_feeds.toml"]
design = "designs/intra_top.json"

[vars]
build = "build"

[files]
synth = "$build/intra_top/synth.v"
odb = "$build/intra_top/final.odb"
gds = "$build/intra_top/final.gds"

[routing]
top_supply_layer = "M9"

[[mode]]
name = "func"
sdc = ["constraints/intra_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/intra_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]

[[macro]]
name = "intra_engine"
lef = "$build/intra_engine/intra_engine.lef"
gds = "$build/intra_engine/final.gds"
lib = { slow = "$build/intra_engine/intra_engine_ss.lib", typical = "$build/intra_engine/intra_engine_tt.lib", fast = "$build/intra_engine/intra_engine_ff.lib" }

# The register file's fixed answers: no register drives these read data
# bits (the identity word and every mapped register leave them 0), and the
# slave never inserts a wait state or answers with an error (Interface,
# Registers).
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[8]", "ahb_hrdata[9]", "ahb_hrdata[10]", "ahb_hrdata[11]", "ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[14]", "ahb_hrdata[15]", "ahb_hrdata[23]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]", "ahb_hreadyout", "ahb_hresp"]
reason = "read data bits that no register of the map drives, and the fixed OKAY response without wait states of a register slave"

# AHB-Lite inputs that the register file does not need: every access is a
# word access at a word address, NONSEQ and SEQ transfers are handled
# alike, and the write data bits outside the mapped fields are dropped
# (Interface, Registers).
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "byte address bits, transfer size, burst and protection fields and unmapped write data bits, which a word-only register slave without wait states does not use"

# A picture of 39 CTU columns, the only one that reaches the above-line
# records in bank 3 (columns 38 and up). It takes about 15 s alone, so it
# runs beside the main bench's six runs.
[[extra_bench]]
top = "intra_top_tb"
files = ["tb/bench_pkg.sv", "tb/command_driver.sv", "tb/reconstruction_checker.sv", "tb/ahb_master.sv", "tb/intra_top_tb.sv"]
plusargs = ["+test=wide"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the asynchronous core reset enters only its synchronizer and the eight port gates, each a chain of two flops that the reset closes at once and that opens only from the synchronized reset through ports_release"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer, so the pin drives the core reset directly while scan controls it"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request"]
reason = "four-phase picture start request from the register block"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.hold_enable", "u_config_crossing.hold_width", "u_config_crossing.hold_height", "u_config_crossing.hold_chroma"]
reason = "held configuration, stable from before the request rises until it is acknowledged, and taken only at a picture start that follows from the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.acknowledge", "u_config_crossing.u_request_sync.q", "u_config_crossing.format_error", "u_config_crossing.reset_stretch", "u_config_crossing.engine_busy", "u_config_crossing.command_error", "u_config_crossing.rows_gray"]
reason = "start acknowledge and the request's echo to the register block, status levels, the rows-done count in Gray code"

[[coverage.exclude]]
module = "command_frontend"
text = ["committed_next = hold_next ?"]
reason = "the write register holds a beat for one cycle only: the read that displaced it has moved to the next bank by then, so the held word always writes and hold_next with no new beat never occurs"

[[coverage.exclude]]
module = "prediction_array"
text = ["-early_reach > $signed"]
reason = "the steepest negative angle is -32 (modes 19 to 49 only), which reaches back exactly the side's length, so the fill target never needs the clamp to the side size"

[[coverage.exclude]]
module = "reconstruct"
text = ["if (slot_tag[half][2]) begin"]
reason = "a save always puts its two words in different halves (words A and B of one group, or the column and row words ordered by row_first), so neither half is ever untagged while saving"

[[coverage.exclude]]
module = "reconstruct"
text = ["if (depth_pending[half]) begin"]
reason = "the enclosing branch is taken only with both halves pending"

[[coverage.exclude]]
module = "reference_fetch"
text = ["READ_CROSS: begin"]
reason = "the item lies inside if (reading), and reading is low in READ_CROSS"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops are swapped for scan flops after the floorplan and the top's own flops stitched into four chains after global placement"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# A picture takes 542 CTU times once the rows' start and end behind the
# interlock are counted (the specification, section Frame time), within the
# 7,500,000 cycles that 120 pictures a second leave at 900 MHz.
[[goal]]
figure = "frame_cycles"
value = "bench_ctu_cycles * 542"
max = 7500000

# Larger blocks run one sample per lane per cycle (the requirements, Throughput), so a luma block of N samples leaves in N/LANES cycles.
[[goal]]
figure = "bench_luma_block_excess"
max = 0
