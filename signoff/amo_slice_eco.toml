include = "signoff/amo_slice_eco.limits.toml"
design = "designs/amo_slice.json"

# the ECO changes no logic, so the synthesized netlist of the base stays the reference
[files]
synth = "build/synth/amo_slice/amo_slice.v"
def = "build/amo_slice/results/asap7/amo_slice/eco/6_final.def"
gds = "build/amo_slice/results/asap7/amo_slice/eco/6_final.gds"

# The second stepping's limits (hold uncertainty 10 ps, signal transition
# 80 ps) are the included limits, generated from the level's locked limits.
[[mode]]
name = "func"
sdc = ["constraints/amo_slice_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amo_slice_eco_shift.sdc"]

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

# The clock tree, macros, pins, scan chains and outline are those of the base.
# No base cell may move. The ECO's own budget of 3% moved cells is held by the
# ECO script, which stops above it, so this table is stricter than the budget.
[frozen]
start = "build/amo_slice/results/asap7/amo_slice/base/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["_40581_", "_47420_"]
reason = "the ECO's legalization moved these 2 base cells beside its new hold and slew buffers (run 166): _40581_ by 0.054 um along its row, and _47420_, resized from AND3x1 to AND3x2, by 0.054 um and one row; 0.005% of the slice's cells, against the specification's 3% moved"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the four chains stitched after placement"

[[allow]]
what = "constant_output"
names = ["rsp_status[1]"]
reason = "the slice returns only OKAY and ILLEGAL, and DISABLED comes from the hub, so bit 1 is tied low"

[[allow]]
what = "constant_output"
names = ["rd_id[5]"]
reason = "rd_id is the table entry, and at TABLE_DEPTH = 24 no entry index reaches bit 5 of the port's fixed width"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice gets its reset synchronized from the top and has no bypass, so test_mode is only carried for the top's port list"
