include = "signoff/l1d_release.limits.toml"
design = "designs/l1d_release.json"

[files]
synth = "build/l1d_release/1_synth.v"
odb = "build/l1d_release/6_final.odb"
gds = "build/l1d_release/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l1d_release.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_release.shift.sdc"]

# the regfiles of this level, and the SRAMs of the slices that the top's bench builds around it
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

# partition budgets, derived in the specification's port budget section; the scan ports get 5 ns
# of the shift period outside the partition
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["l2_*"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.57]

# inputs from the top leave a top flop, so they keep a minimum delay; scan_in leaves a flop through
# a plain wire
[[timing.port]]
name = ["evt_*", "app_*", "rtr_*", "relreq_*", "slot_ok*", "force_walk*", "rst_n"]
input_ns = [0.03, 0.78]

[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.78]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.02, 0.78]

[[timing.port]]
name = ["cmd_*", "mt_*", "done_*", "log_*", "scan_out*"]
output_ns = [0.0, 0.6]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are mapped in synthesis with SI looped to QN, and the four chains are stitched by location after global placement; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[3]", "l2_req_addr[4]", "l2_req_addr[5]"]
reason = "every L2 request addresses a whole 64-byte row, so the byte bits of the address are zero; the port keeps the interface's 48 bits"

[[allow]]
what = "constant_output"
names = ["cmd_op[2]"]
reason = "the release partition sends fills, drains and replayed loads and stores, never OP_FENCE, the only operation with bit 2 set; fences come from the top's arbiter"

[[allow]]
what = "unread_input"
names = ["evt_status", "evt_append"]
reason = "the event bus carries every field of a slice result, but the status and the append flag belong to returns, which never reach the release partition; appends arrive on the app_ lanes"

[[allow]]
what = "unread_input"
names = ["l2_rsp_addr", "l2_rsp_mask"]
reason = "L2 answers the reads in the order in which they were sent, with the whole row, so the miss table pairs each response with its oldest read and never needs the address or the mask"
