# ===========================================================================
# xlat_slice.toml : sign-off configuration of the slice
# ===========================================================================

include = "signoff/xlat_slice.limits.toml"
design  = "design.json"
patience = 4

# The layout under judgement; a run on an earlier stage gives its database
# with -D layout=PATH.
[vars]
layout = "build/flow/results/final.odb"

[files]
synth = "build/flow/results/1_synth.v"
odb   = "$layout"
gds   = "build/flow/results/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xlat_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xlat_slice.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit's fakeregfile models have other ports, and its fakeram models OR
# their writes, so each macro is simulated by its own model. Each macro's
# Liberty is the grade copy, which has the kit's timing without internal
# power, because [power.macro_mw] adds the specified power of each macro
# (run 9 counted both, 67.0 mW of Liberty internal power on top).
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]
lib   = { slow = "build/grade/lib/fakeregfile_64x64.lib", typical = "build/grade/lib/fakeregfile_64x64.lib", fast = "build/grade/lib/fakeregfile_64x64.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
lib   = { slow = "build/grade/lib/fakeregfile_128x64.lib", typical = "build/grade/lib/fakeregfile_128x64.lib", fast = "build/grade/lib/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]
lib   = { slow = "build/grade/lib/fakeram7_2048x39.lib", typical = "build/grade/lib/fakeram7_2048x39.lib", fast = "build/grade/lib/fakeram7_2048x39.lib" }

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]
lib   = { slow = "build/grade/lib/fakeram7_256x32.lib", typical = "build/grade/lib/fakeram7_256x32.lib", fast = "build/grade/lib/fakeram7_256x32.lib" }

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Chains are stitched in the layout. scan_en only reaches the clock gates'
# test pins before then, and is 0 in functional mode.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode at 0"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axis_tuser[5]", "s_axis_tuser[6]", "s_axis_tuser[7]"]
reason = "ingress tuser bits 7 to 5 are ignored by the interface specification"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the slave takes the request in the setup phase and ends the access with apb_pready, so the enable carries nothing it needs"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_cdc.request_pclk", "u_apb_cdc.acknowledge_clk", "u_apb_cdc.access_pending"]
reason = "four-phase request and acknowledge levels and the access-pending level, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stage2"]
reason = "the synchronized core reset is sampled by the APB side as a level, so that accesses during a core reset end with an error"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_cdc.core_addr", "u_apb_cdc.core_wdata", "u_apb_cdc.core_write"]
reason = "the request word is loaded before the request rises and held until after it falls, and the core reads it only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_cdc.response_data", "u_apb_cdc.response_error"]
reason = "the response word is loaded before the acknowledge rises and held until the request falls, and the APB side reads it only once the synchronized acknowledge is seen"
