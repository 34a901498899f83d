include = "signoff/btt_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/btt_top/1_synth.v"
def = "build/btt_top/6_final.def"
gds = "build/btt_top/6_final.gds"

# The flow builds on the kit's own technology and cell LEFs, whose via rules its
# power grid uses, so the layout is read with the same views.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Timing and power read the kit's cell Liberty, which the flow reads too, in place of the
# platform's older copy, whose pin capacitances have no ranges.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/btt_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btt_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/btt_top/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "btt_plane"
lef = "build/btt_plane/views/btt_plane.lef"
gds = "build/btt_plane/6_final.gds"
lib = { slow = "build/btt_plane/views/btt_plane_slow.lib", typical = "build/btt_plane/views/btt_plane_typ.lib", fast = "build/btt_plane/views/btt_plane_fast.lib" }

# The shift mode keeps the functional budgets of the ports.
[[timing.port]]
name = "smp*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["res_*", "flag_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan_en feeds every partition without a register, so the top's pin keeps 1.0 ns outside.
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["clk", "aclk", "tck"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 40

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func", "bist"]
reason = "outside reset pins, synchronized into their own domain in assertion and release"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
modes = ["func", "bist"]
reason = "the TAP reset asserts at once and is released through two stages on tck, and on clk for the clk side of the BIST status handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_request", "u_tap.status_ack", "u_bist.start_ack", "u_bist.status_request"]
reason = "the BIST start and status handshakes between tck and clk, one bit each way through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_bist.status_snapshot"]
to = ["u_tap.status_tck"]
reason = "the status word holds still while its request toggles, and the TAP takes it only after the request has passed u_tap.u_status_sync"

# the top at its ports: MASK byte strobes and aresetn during memory BIST
[[extra_bench]]
top = "btt_top_cases_tb"
files = ["tb/btt_top_cases_tb.sv"]
plusargs = ["+test=mask_strobes +seed=1", "+test=bist_aresetn +seed=2", "+test=counter_clears +seed=3"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access is answered OKAY, as the register map specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are word aligned and at most 16 bits wide, so the byte offset and the upper half of the write data and strobes reach no register"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to aclk, added when the chains are stitched"
