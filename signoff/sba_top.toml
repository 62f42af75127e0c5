include = "signoff/sba_top.limits.toml"
design = "design.json"

# The tester gives the five shift clocks fixed edges, 4 ns apart in shift and
# aligned in capture.
related_clocks = [["shift_clk_top", "shift_clk_s0", "shift_clk_s1", "shift_clk_s2", "shift_clk_s3"]]

# Timing views of the slice; an early run may point them at a placed slice's
# views with -D slice_views=FOLDER
[vars]
slice_views = "build/sba_slice/final"

[files]
synth = "build/sba_top/synth/sba_top.v"
def = "build/sba_top/final/sba_top.def"
gds = "build/sba_top/final/sba_top.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/sba_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sba_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sba_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sba_top_mbist.sdc"]

# Hardened slice, placed four times
[[macro]]
name = "sba_slice"
lef = "build/sba_slice/final/sba_slice.lef"
gds = "build/sba_slice/final/sba_slice.gds"
lib = { slow = "$slice_views/sba_slice_slow.lib", typical = "$slice_views/sba_slice_typ.lib", fast = "$slice_views/sba_slice_fast.lib" }

# Data and parity banks inside the slices
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan pins in functional operation
# The chains carry nothing outside scan test, so these pins get a nominal 1 ns
# there. Shift and capture hold them to the specification's 5 ns.
[[timing.port]]
name = ["scan_in_top*", "scan_in_slice*", "scan_out_top*", "scan_out_s*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan enable and test mode at their functional values
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are swapped in after the floorplan and stitched after placement, and the slices' come with their layout"

# Unused APB input bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]"]
reason = "registers sit at word addresses, so address bits 1:0 are ignored, and no register field takes write data bits 15 to 9"

# Core and APB resets
# The slices take the raw core reset at their rst_n pins and release it through
# their own synchronizers, which the slice's configuration checks.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_slice*.rst_n"]
modes = ["func", "mbist"]
reason = "each slice releases the raw core reset through its own reset synchronizer, checked at the slice's level"

# A reset of one domain alone clears only that domain's handshake flops (the
# requests and the injection bit, or the acknowledges), and each reaches the
# other domain through a two-flop synchronizer. The held words have no reset
# (specification, section Resets).
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func", "mbist"]
reason = "asserted asynchronously, released through each group's reset synchronizer; what a reset clears reaches the other domain only through the handshake synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
modes = ["shift", "capture"]
reason = "test_mode passes both resets around their synchronizers; the tester holds them high in shift and drives them as timed data in capture"

# Handshake requests and the injection bit, APB to core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.command_request", "u_apb_regs.mirror_request", "u_apb_regs.mbist_inject"]
reason = "four-phase requests and a static control bit, each into a two-flop synchronizer of the core domain"

# Handshake acknowledges, core to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.command_acknowledge", "u_core_ctrl.mirror_acknowledge"]
reason = "four-phase acknowledges into two-flop synchronizers of the APB domain"

# Held command and mirror words. Neither has a reset, and after a core reset
# the core domain answers no mirror request until its eighth edge out of
# reset, so that an acknowledge that the reset cut short has left the APB
# synchronizer before the mirror word is loaded again (specification, section
# Resets).
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.command_held", "u_core_ctrl.mirror_data"]
reason = "each word is held from its request until the acknowledge returns, and read only once the synchronized request or acknowledge is seen; neither word has a reset, so a reset of one domain alone never changes a word that the other may be reading"

# Power of the workload run, fed at the north taps
# Tap centres on the north edge, five a net, as the top's power grid script
# reports them in build/sba_top/reports/power_taps.txt. Copy them again when
# the floorplan moves; make signoff-top stops when they differ. The workload is named as the bench names its runs,
# seed included.
[power]
workload = "test=workload,seed=1"
sources.VDD = [["TopMetal2", 507.44, 1760.47], ["TopMetal2", 1494.64, 1760.47], ["TopMetal2", 2454.64, 1760.47], ["TopMetal2", 3501.84, 1760.47], ["TopMetal2", 4489.04, 1760.47]]
sources.VSS = [["TopMetal2", 597.44, 1760.47], ["TopMetal2", 1584.64, 1760.47], ["TopMetal2", 2631.84, 1760.47], ["TopMetal2", 3591.84, 1760.47], ["TopMetal2", 4579.04, 1760.47]]

# Kit decks
# The extra rules take over an hour on a die of this size and run on one core;
# a release of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

# Outline around four slices, frozen with release 1.0's RTL
# (specification, Top outline)
[[goal]]
figure = "die_width_um"
min = 4968.95
max = 4968.97
[[goal]]
figure = "die_height_um"
min = 1763.15
max = 1763.17
