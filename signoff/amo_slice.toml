include = "signoff/amo_slice.limits.toml"
design = "designs/amo_slice.json"

[files]
synth = "build/synth/amo_slice/amo_slice.v"
def = "build/amo_slice/results/asap7/amo_slice/base/6_final.def"
gds = "build/amo_slice/results/asap7/amo_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amo_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amo_slice_shift.sdc"]

# memory ports run to the top's south edge, the rest to the hub or the east channel
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the four chains stitched after placement"
