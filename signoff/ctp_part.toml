include = "signoff/ctp_part.limits.toml"
design = "designs/ctp_part.json"

[vars]
synthesis = "build/synth/ctp_part"
layout = "build/ctp_part/results/ihp-sg13g2/ctp_part/base"

[files]
synth = "$synthesis/netlist.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Power comes from the full-rate fringe workload, whose resampling table has
# non-zero weights, over its steady-state segments (the window that the run
# prints).
[power]
workload = "+test=workload +case=fringe_power"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/ctp_part.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ctp_part.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctp_part.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = "tb/ctp_sram_models.sv"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/ctp_sram_models.sv"

# Every partition port meets a register of the top's spine across a channel.
# The top takes 63% of the cycle (4.5 ns at 140 MHz) for that register's
# clock-to-output, its wire and the skew between the two trees, and leaves
# the partition a buffer, a short wire and the setup of a register at its
# edge. The top's buffers drive the pins and the spine registers load them.
[[timing.port]]
name = "*"
input_pct = [0.0, 63.0]
output_pct = [0.0, 63.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains; the RTL ties scan_out low"

# Each partition receives its index on a strap that the top ties. No
# function of the partition depends on its position, so the strap has no
# load inside it.
[[allow]]
what = "unread_input"
names = ["part_id"]
reason = "position strap, tied by the top; no function of the partition reads it"

# The partition's own ports show out_idle, which the top-level bench cannot observe.
[[extra_bench]]
top = "ctp_part_tb"
files = [
  "rtl/ctp_pkg.sv",
  "rtl/ctp_part_tables.sv",
  "rtl/ctp_clock_gate.sv",
  "rtl/ctp_reset_retime.sv",
  "rtl/ctp_sram_1p.sv",
  "rtl/ctp_sram_2p.sv",
  "rtl/ctp_part_write_buffer.sv",
  "rtl/ctp_part_banks.sv",
  "rtl/ctp_part_interp.sv",
  "rtl/ctp_fft_stage.sv",
  "rtl/ctp_fft.sv",
  "rtl/ctp_part_reorder.sv",
  "rtl/ctp_part_output.sv",
  "rtl/ctp_part.sv",
  "tb/unit/ctp_part_tb.sv"
]
plusargs = ["+test=stream", "+test=stalls", "+test=gaps", "+test=abort", "+test=clear"]

# The kit's extra DRC rules run on one core each and took over half an hour
# on the partition. A release run of a block this large leaves them out too.
[decks]
extra_rules = false
