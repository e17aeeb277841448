# The 125 MHz part: the main line's RTL and bench, laid out by the flow into build/flow.
include = "signoff/benitoite_edt.limits.toml"
design = "design.json"
patience = 10

# the flow's build folder, given another with -D flow=DIR for a trial layout
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/benitoite_edt.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports stay in the RTL with their outputs tied low, and the chains are
# stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after synthesis"

# reset synchronizers sample the raw resets at their own clock edges
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "each reset enters its domain through a two-stage synchronizer"

# in shift mode the synchronizers are bypassed so the tester drives reset directly
[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "scan_mode selects the raw reset ports, which the tester holds static during shift"

# the flow reads the kit's own technology LEF, whose vias the DEF uses
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

[[timing.port]]
name = ["ctrl_phase", "rst_n"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ctrl_rst_n"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# reserved command bits and the byte offset of AXI addresses are read by nothing
[[allow]]
what = "unread_input"
names = ["upd_data[16]", "upd_data[17]", "upd_data[18]", "upd_data[19]", "upd_data[20]", "upd_data[21]", "upd_data[22]", "upd_data[23]", "upd_data[24]", "upd_data[25]", "upd_data[26]", "upd_data[27]", "upd_data[28]", "upd_data[29]", "upd_data[30]", "upd_data[31]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "upd_data[31:16] is reserved and ignored, registers are word-aligned so address bits [1:0] are ignored, and no register has a writable bit above 27"

# IR drop is fed where the SoC grid meets the block's TopMetal2 straps, taken as
# a 600 x 302.4 um array on every fourth strap of each net rather than every strap
[power]
sources.VDD = [["TopMetal2", 300.0, 138.34], ["TopMetal2", 900.0, 138.34], ["TopMetal2", 1500.0, 138.34], ["TopMetal2", 2100.0, 138.34], ["TopMetal2", 2700.0, 138.34], ["TopMetal2", 3300.0, 138.34], ["TopMetal2", 3900.0, 138.34], ["TopMetal2", 4500.0, 138.34], ["TopMetal2", 300.0, 440.74], ["TopMetal2", 900.0, 440.74], ["TopMetal2", 1500.0, 440.74], ["TopMetal2", 2100.0, 440.74], ["TopMetal2", 2700.0, 440.74], ["TopMetal2", 3300.0, 440.74], ["TopMetal2", 3900.0, 440.74], ["TopMetal2", 4500.0, 440.74], ["TopMetal2", 300.0, 743.14], ["TopMetal2", 900.0, 743.14], ["TopMetal2", 1500.0, 743.14], ["TopMetal2", 2100.0, 743.14], ["TopMetal2", 2700.0, 743.14], ["TopMetal2", 3300.0, 743.14], ["TopMetal2", 3900.0, 743.14], ["TopMetal2", 4500.0, 743.14], ["TopMetal2", 300.0, 1045.54], ["TopMetal2", 900.0, 1045.54], ["TopMetal2", 1500.0, 1045.54], ["TopMetal2", 2100.0, 1045.54], ["TopMetal2", 2700.0, 1045.54], ["TopMetal2", 3300.0, 1045.54], ["TopMetal2", 3900.0, 1045.54], ["TopMetal2", 4500.0, 1045.54]]
sources.VSS = [["TopMetal2", 300.0, 100.54], ["TopMetal2", 900.0, 100.54], ["TopMetal2", 1500.0, 100.54], ["TopMetal2", 2100.0, 100.54], ["TopMetal2", 2700.0, 100.54], ["TopMetal2", 3300.0, 100.54], ["TopMetal2", 3900.0, 100.54], ["TopMetal2", 4500.0, 100.54], ["TopMetal2", 300.0, 402.94], ["TopMetal2", 900.0, 402.94], ["TopMetal2", 1500.0, 402.94], ["TopMetal2", 2100.0, 402.94], ["TopMetal2", 2700.0, 402.94], ["TopMetal2", 3300.0, 402.94], ["TopMetal2", 3900.0, 402.94], ["TopMetal2", 4500.0, 402.94], ["TopMetal2", 300.0, 705.34], ["TopMetal2", 900.0, 705.34], ["TopMetal2", 1500.0, 705.34], ["TopMetal2", 2100.0, 705.34], ["TopMetal2", 2700.0, 705.34], ["TopMetal2", 3300.0, 705.34], ["TopMetal2", 3900.0, 705.34], ["TopMetal2", 4500.0, 705.34], ["TopMetal2", 300.0, 1007.74], ["TopMetal2", 900.0, 1007.74], ["TopMetal2", 1500.0, 1007.74], ["TopMetal2", 2100.0, 1007.74], ["TopMetal2", 2700.0, 1007.74], ["TopMetal2", 3300.0, 1007.74], ["TopMetal2", 3900.0, 1007.74], ["TopMetal2", 4500.0, 1007.74]]

# Each of these plants one fault of the revision 1.2 logic into the RTL, and the bench must catch it.

# bit 3 set on the rise of STATUS bit 3
[[fault]]
patch = "tests/cases/rev12_drain_on_rise.patch"
fails = "bench"

# a clearing write of bit 3 ignored
[[fault]]
patch = "tests/cases/rev12_drain_clear_ignored.patch"
fails = "bench"

# IRQ_ENABLE bit 3 not masking irq
[[fault]]
patch = "tests/cases/rev12_drain_unmasked.patch"
fails = "bench"

# a drain lost when it meets a clearing write
[[fault]]
patch = "tests/cases/rev12_drain_clear_wins.patch"
fails = "bench"

# ID version left at 0x01
[[fault]]
patch = "tests/cases/rev12_id_version.patch"
fails = "bench"

# the fall of STATUS bit 3 at a core reset taken as a drain
[[fault]]
patch = "tests/cases/rev12_drain_on_core_reset.patch"
fails = "bench"

# IRQ_ENABLE bit 3 never set
[[fault]]
patch = "tests/cases/rev12_enable_bit3_lost.patch"
fails = "bench"

# a drain kept only in a ctrl_phase cycle
[[fault]]
patch = "tests/cases/rev12_drain_not_held.patch"
fails = "bench"

# Each of these plants one of the faults that the main line's RTL has been mended of.

# a raise pop raising neighbours that name its own obstacle after the table entry retired
[[fault]]
patch = "tests/cases/fault_raise_own_obstacle.patch"
fails = "bench"

# a lane disabled in traffic leaving the entry of its pop register untaken
[[fault]]
patch = "tests/cases/fault_disabled_lane_stranded.patch"
fails = "bench"

# the overflow sweep starting groups in full queue memories
[[fault]]
patch = "tests/cases/fault_sweep_no_room.patch"
fails = "bench"

# STATUS bit 6 kept through a control reset
[[fault]]
patch = "tests/cases/fault_map_done_kept.patch"
fails = "bench"

# a raw read in flight at a control reset setting STATUS bit 6
[[fault]]
patch = "tests/cases/fault_map_read_in_flight.patch"
fails = "bench"
