include = "signoff/l1d_slice.limits.toml"
design = "designs/l1d_slice.json"

[files]
synth = "build/l1d_slice/1_synth.v"
odb = "build/l1d_slice/6_final.odb"
gds = "build/l1d_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l1d_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

# the bench builds the whole top, and the release partition's logs are register files
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# partition budgets, derived in the specification's port budget section
[[timing.port]]
name = ["*"]
input_ns = [0.03, 0.82]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are mapped in synthesis, but the chains are stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["res_status"]
reason = "every slice result carries STATUS_OK, since only the top's configuration decoder returns STATUS_ERROR; the port is part of the partition interface"
