include = "signoff/btt_plane.limits.toml"
design = "designs/btt_plane.json"

[files]
synth = "build/btt_plane/1_synth.v"
def = "build/btt_plane/6_final.def"
gds = "build/btt_plane/6_final.gds"

# The kit's density rules run on the filled layout.
[decks]
density = true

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
sdc = ["constraints/btt_plane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btt_plane/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/btt_plane/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the history memories of the top, for the bench alone
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the partition at its own ports: short disables and a queue overflow
[[extra_bench]]
top = "btt_plane_tb"
files = ["tb/btt_plane_tb.sv"]
plusargs = ["+test=short_disable +seed=1", "+test=short_disable +seed=2", "+test=overflow_once +seed=3"]

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

# Every port is registered on both sides of the boundary, and each side gets about half
# of the core period.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 40

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
