# Tupiza-MAE top level: sign-off configuration
include = ["signoff/tupiza_mae.limits.toml", "flow/tupiza_mae/bump_sources.toml"]
design = "designs/tupiza_mae.json"
patience = 4

[files]
synth = "build/tupiza_mae/synth.v"
def = "build/tupiza_mae/8_final.def"
gds = "build/tupiza_mae/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tupiza_mae.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tupiza_mae.shift.sdc"]

# the six channel slices, hardened once; their GDS is judged by the slice's own whole run
# (make signoff runs it before the top's, into its default folder)
[[macro]]
name = "mae_slice"
lef = "build/tupiza_mae/mae_slice.lef"
gds = "build/mae_slice/6_final.gds"
report = "build/signoff/mae_slice/report.json"
lib = { slow = "build/mae_slice/views/mae_slice_SS.lib", typical = "build/mae_slice/views/mae_slice_TT.lib", fast = "build/mae_slice/views/mae_slice_FF.lib" }

# SRAMs inside the slices, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# rst_n is asserted at any time and released through the two-register synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip's reset, asserted asynchronously and released through mae_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the chip's reset; the synchronizer stays outside the scan chains in shift mode"

# Outputs that are constant by the specification (Interface, memory-controller and cipher
# links), each driven by a tie cell of its own at the top
[[allow]]
what = "constant_output"
names = ["cph_*_req_epoch", "mc_*_trreq_addr[23]", "mc_*_trreq_addr[24]", "mc_*_trreq_addr[25]", "mc_*_twreq_addr[23]", "mc_*_twreq_addr[24]", "mc_*_twreq_addr[25]"]
reason = "the epoch bit stays 0 until the re-key revision, and bits 25 to 23 of a tag-block address are the tag region's fixed base 0x2000000"

# Scan is stitched by the layout flow; the RTL declares the ports and ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
