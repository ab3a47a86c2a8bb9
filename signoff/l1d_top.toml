include = "signoff/l1d_top.limits.toml"
design = "designs/l1d_top.json"
# the top is read flat with its five partitions, about 123,000 placed cells and 40 SRAMs
patience = 2

[files]
synth = "build/l1d_top/1_synth.v"
odb = "build/l1d_top/6_final.odb"
gds = "build/l1d_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l1d_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "l1d_slice"
lef = "build/views/l1d_slice.lef"
gds = "build/l1d_slice/6_final.gds"
lib = { slow = "build/views/l1d_slice_slow.lib", typical = "build/views/l1d_slice_typical.lib", fast = "build/views/l1d_slice_fast.lib" }

[[macro]]
name = "l1d_release"
lef = "build/views/l1d_release.lef"
gds = "build/l1d_release/6_final.gds"
lib = { slow = "build/views/l1d_release_slow.lib", typical = "build/views/l1d_release_typical.lib", fast = "build/views/l1d_release_fast.lib" }

# ports that the specification's limits leave out: clock, reset and scan in
# both modes, and every port in shift mode with the budgets of func
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.45]
load_ff = 5.0

[[timing.port]]
name = ["req*_ready"]
modes = ["shift"]
output_ns = [0.0, 0.45]
load_ff = 5.0

[[timing.port]]
name = ["req*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ret*"]
modes = ["shift"]
output_ns = [0.0, 0.45]
load_ff = 5.0

[[timing.port]]
name = ["l2_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0, "u_release/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are mapped in synthesis, but the 16 chains are stitched through the partitions' chains after global placement; the RTL ties scan_out low and joins the partitions' scan_in to the top's scan_in ports, where the layout has the top's chain links, which reach only the partitions' first scan flops and are held at 0 in the comparison like scan_en"

[[allow]]
what = "unread_input"
names = ["req1_addr[0]", "req1_addr[1]", "req1_addr[2]", "req1_addr[3]", "req1_addr[4]", "req1_addr[5]"]
reason = "request port 1 carries no configuration packets, and its loads and stores address a whole 64-byte row with their byte enables, so the byte bits of its address are never read; the port keeps the interface's 48 bits"

[[crossing]]
scheme = "static"
from = ["u_slice*.res_status"]
reason = "every slice result carries STATUS_OK, so each slice ties its res_status outputs and its timing view gives them no clock arc; the values never change"
