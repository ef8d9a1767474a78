include = "signoff/hibbing_amo.limits.toml"
design = "design.json"
patience = 4

[files]
# the layout starts from the synthesized netlist itself, and the flow writes no 1_synth.v
synth = "build/hibbing_amo/synth/hibbing_amo.v"
def = "build/hibbing_amo/results/asap7/hibbing_amo/base/6_final.def"
gds = "build/hibbing_amo/results/asap7/hibbing_amo/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hibbing_amo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hibbing_amo_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "amo_slice"
lef = "build/amo_slice/views/amo_slice.lef"
gds = "build/amo_slice/results/asap7/amo_slice/base/6_final.gds"
lib = { slow = "build/amo_slice/views/amo_slice_slow.lib", fast = "build/amo_slice/views/amo_slice_fast.lib", typical = "build/amo_slice/views/amo_slice_typical.lib" }
report = "build/signoff/amo_slice/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_in[13]", "scan_in[14]", "scan_in[15]", "scan_in[16]",
         "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]", "scan_out[16]"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan, and the hub's flops are stitched after placement into chains 8 to 16, whose ports the rtl leaves unread or ties low; chains 0 to 7 are the slices' own, wired as in the rtl"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each raw reset enters only its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets still while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.clear_ack", "u_cdc.clear_req", "u_cdc.core_ready", "u_cdc.error_sticky", "u_cdc.update_ack", "u_cdc.update_req", "u_csr.shift", "u_csr.slice_enable"]
reason = "request and acknowledge of the settings handshake, error flags and the ready flag each pass a two-stage synchronizer; the interleave and enable settings are held by the register block from the request until the acknowledge returns, so each of their bits is also taken by its own synchronizer while stable"

# the slice's units have their own bench, coverage and mutant run at the slice level
[[mutants.keep]]
module = "amo_slice"
reason = "a hardened block whose own bench catches its mutants in its own sign-off run"

[[allow]]
what = "constant_output"
names = ["mem0_rd_id[5]", "mem1_rd_id[5]", "mem2_rd_id[5]", "mem3_rd_id[5]", "mem4_rd_id[5]", "mem5_rd_id[5]", "mem6_rd_id[5]", "mem7_rd_id[5]"]
reason = "rd_id names a slice's table entry, and at TABLE_DEPTH = 24 no entry reaches bit 5 of the port's fixed width, so the top ties it low"

[[allow]]
what = "unread_input"
names = ["csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no register of the register block has a field above bit 9, so csr_wdata[31:10] is ignored on writes"

# the locked goal reads the workload run alone; this one takes the lowest of
# every run that measures the rate, the response stall and latency runs too
[[goal]]
figure = "bench_min_fabric_atomics_per_cycle"
min = 2.0
