include = "signoff/ctp_top_eco.limits.toml"
design = "designs/ctp_top_eco14.json"

[vars]
synthesis = "build/synth/ctp_top_eco14"
layout = "build/ctp_top/results/ihp-sg13g2/ctp_top/eco14"
base = "build/ctp_top/results/ihp-sg13g2/ctp_top/eco13"
part = "build/ctp_part/results/ihp-sg13g2/ctp_part/base"
part_signoff = "build/signoff/ctp_part"

[files]
synth = "$synthesis/netlist.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Revision 1.4 is a metal-only patch of the routed and filled top of
# release 1.3, which make rebuilds as the start. Only spare cells and the
# reset pins of the read data and fail flag registers change their
# connections, so the cells, their places, the fill, the pins, the outline,
# the ports, the clock tree and the supply grid on TopMetal1 and TopMetal2
# stay as they were.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "outline", "ports", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]

# Power comes from the full-rate fringe workload, whose resampling table has
# non-zero weights, over its steady-state segments (the window that the run
# prints). The supply enters at the ten taps on the edge straps of
# TopMetal2, which the floorplan step lists in power_taps.txt.
[power]
workload = "+test=workload +case=fringe_power"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["TopMetal2", 966.32, 1466.34], ["TopMetal2", 2898.96, 1466.34], ["TopMetal2", 4831.60, 1466.34],
               ["TopMetal2", 1932.64, 16.34], ["TopMetal2", 3865.28, 16.34]]
sources.VSS = [["TopMetal2", 1932.64, 1441.34], ["TopMetal2", 3865.28, 1441.34],
               ["TopMetal2", 966.32, 41.34], ["TopMetal2", 2898.96, 41.34], ["TopMetal2", 4831.60, 41.34]]

[[mode]]
name = "func"
sdc = ["constraints/ctp_top.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ctp_top.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctp_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = "tb/ctp_sram_models.sv"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/ctp_sram_models.sv"

[[macro]]
name = "ctp_part"
lef = "$part/ctp_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$part/ctp_part_slow.lib", typical = "$part/ctp_part_typ.lib", fast = "$part/ctp_part_fast.lib" }
report = "$part_signoff/report.json"

# In shift the tester drives every port from its 25 MHz clock and takes 40%
# of the period on each side, scan_in and scan_out among them, with
# scan_en alone set earlier (below).
[[timing.port]]
name = ["cam_*", "dep_*", "ahb_*", "tms", "tdi", "tdo", "trst_n", "core_rst_n", "fab_rst_n", "test_mode", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# The tester sets scan_en within a tenth of its cycle, because the TAP's
# falling-edge flops capture half a cycle after the edge that launches it.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

# Outside the shift mode the scan outputs carry no data. They keep a budget
# of half the core cycle, so that the paths from the last flop of each chain
# stay timed once the layout stitches the chains.
[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_pct = [0.0, 50.0]

# The scan inputs get the same half-cycle budget outside the shift mode, so
# that every chain head has a clocked start.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]

# The AHB bus reset is released synchronously to fab_clk and resets the
# slave directly, so its release has the AHB-Lite input budget.
[[timing.port]]
name = "fab_rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 7.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous assertion, released through the two-flop reset synchronizer of the core domain"

# The last flop of one top chain is a TAP register on tck, and its scan
# output is timed against core_clk outside the shift mode. The output
# carries no data there: the tester reads it only in the shift mode, where
# every clock runs from the tester's clock.
[[crossing]]
scheme = "other"
from = ["u_tap.dr_shift*"]
to = ["scan_out"]
modes = ["func", "bist", "shift"]
reason = "scan output of a chain that ends on a TAP register; read by the tester only in the shift mode, where every clock runs from the tester's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request"]
reason = "AHB request into core_clk, four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.cross_addr", "u_ahb_slave.cross_wdata", "u_ahb_slave.cross_write"]
reason = "held from before the request rises until the acknowledge returns; the core samples them behind the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.acknowledge", "u_reg_bridge.busy", "u_reg_bridge.core_alive"]
reason = "AHB acknowledge into fab_clk, the core's busy flag that holds off an access after a fabric reset, and the core's reset state for the ERROR response"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_hold"]
reason = "read data without reset, loaded only as an access completes and held until the next access completes; the slave samples it behind the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
reason = "BIST request from the TAP into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.busy", "u_bist.done"]
reason = "BIST state into tck for BIST_STATUS"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail"]
reason = "fail flags without reset, loaded only on the edge that sets done, so they stand still once done is set; the TAP captures them only while the synchronized done is high"

# The kit's extra DRC rules run on one core each and took over half an hour
# on the partition. A release run of a block this large leaves them out too.
[decks]
extra_rules = false

# Lockup latches hold each chain's data across a change of clock domain in
# the shift mode (sg13g2_dllrq_1, reset pin tied off).
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where a top chain passes from one clock domain to the next"

# The slave treats SEQ and NONSEQ alike, and no register holds more than
# 16 bits, so these inputs of the AHB-Lite port have no load.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "htrans[0] only tells SEQ from NONSEQ, which the slave handles alike; the registers hold at most 16 data bits"
