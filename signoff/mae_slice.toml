# Channel slice: sign-off configuration of the hardened partition
include = "signoff/mae_slice.limits.toml"
design = "designs/mae_slice.json"
patience = 4

[files]
synth = "build/mae_slice/synth.v"
def = "build/mae_slice/6_final.def"
gds = "build/mae_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mae_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mae_slice.shift.sdc"]

# SRAMs, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# Outputs that are constant by the specification (Interface, memory-controller and cipher links)
[[allow]]
what = "constant_output"
names = ["cph_req_epoch", "mc_trreq_addr[23]", "mc_trreq_addr[24]", "mc_trreq_addr[25]", "mc_twreq_addr[23]", "mc_twreq_addr[24]", "mc_twreq_addr[25]"]
reason = "the epoch bit stays 0 until the re-key revision, and bits 25 to 23 of a tag-block address are the tag region's fixed base 0x2000000"

# Port budgets of the slice, derived from the top's in the specification (Timing budget)
[[timing.port]]
name = ["xb_req_*"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["xb_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["cph_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan is stitched by the layout flow; the RTL declares the ports and ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
