include = "signoff/amo_slice.limits.toml"
design = "designs/amo_slice.json"

[files]
synth = "build/amo_slice/results/asap7/amo_slice/base/1_synth.v"
def = "build/amo_slice/results/asap7/amo_slice/base/6_final.def"
gds = "build/amo_slice/results/asap7/amo_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amo_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amo_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the four chains stitched after placement"
