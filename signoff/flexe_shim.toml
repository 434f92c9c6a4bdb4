include = "signoff/flexe_shim.limits.toml"
design = "design.json"
patience = 4

[vars]
phy_views = "build/flow/flexe_phy"

[files]
synth = "build/flow/flexe_shim/synth.v"
odb = "build/flow/flexe_shim/final.odb"
gds = "build/flow/flexe_shim/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/flexe_shim_func.sdc"]

[[mode]]
name = "func_200g"
sdc = ["constraints/flexe_shim_func_200g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flexe_shim_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties the scan outputs low"

[power]
workload = "test=workload"
sources.VDD = [["M9", 28.69, 43.15], ["M9", 28.69, 93.15], ["M9", 28.69, 143.15], ["M9", 78.69, 43.15], ["M9", 78.69, 93.15], ["M9", 78.69, 143.15], ["M9", 128.69, 43.15], ["M9", 128.69, 93.15], ["M9", 128.69, 143.15], ["M9", 178.69, 43.15], ["M9", 178.69, 93.15], ["M9", 178.69, 143.15], ["M9", 228.69, 43.15], ["M9", 228.69, 93.15], ["M9", 228.69, 143.15], ["M9", 278.69, 43.15], ["M9", 278.69, 93.15], ["M9", 278.69, 143.15], ["M9", 328.69, 43.15], ["M9", 328.69, 93.15], ["M9", 328.69, 143.15], ["M9", 378.69, 43.15], ["M9", 378.69, 93.15], ["M9", 378.69, 143.15], ["M9", 428.69, 43.15], ["M9", 428.69, 93.15], ["M9", 428.69, 143.15]]
sources.VSS = [["M9", 41.19, 18.15], ["M9", 41.19, 68.15], ["M9", 41.19, 118.15], ["M9", 41.19, 168.15], ["M9", 91.19, 18.15], ["M9", 91.19, 68.15], ["M9", 91.19, 118.15], ["M9", 91.19, 168.15], ["M9", 141.19, 18.15], ["M9", 141.19, 68.15], ["M9", 141.19, 118.15], ["M9", 141.19, 168.15], ["M9", 191.19, 18.15], ["M9", 191.19, 68.15], ["M9", 191.19, 118.15], ["M9", 191.19, 168.15], ["M9", 241.19, 18.15], ["M9", 241.19, 68.15], ["M9", 241.19, 118.15], ["M9", 241.19, 168.15], ["M9", 291.19, 18.15], ["M9", 291.19, 68.15], ["M9", 291.19, 118.15], ["M9", 291.19, 168.15], ["M9", 341.19, 18.15], ["M9", 341.19, 68.15], ["M9", 341.19, 118.15], ["M9", 341.19, 168.15], ["M9", 391.19, 18.15], ["M9", 391.19, 68.15], ["M9", 391.19, 118.15], ["M9", 391.19, 168.15], ["M9", 441.19, 18.15], ["M9", 441.19, 68.15], ["M9", 441.19, 118.15], ["M9", 441.19, 168.15]]
sources.VDD_SW = [["M9", 247.44, 43.15], ["M9", 247.44, 93.15], ["M9", 297.44, 43.15], ["M9", 297.44, 93.15], ["M9", 347.44, 43.15], ["M9", 347.44, 93.15], ["M9", 397.44, 43.15], ["M9", 397.44, 93.15], ["M9", 447.44, 43.15], ["M9", 447.44, 93.15]]

[[macro]]
name = "flexe_phy"
lef = "$phy_views/flexe_phy.lef"
gds = "build/flow/flexe_phy/final.gds"
lib = { SS = "$phy_views/flexe_phy_ss.lib", TT = "$phy_views/flexe_phy_tt.lib", FF = "$phy_views/flexe_phy_ff.lib" }

[[timing.port]]
name = "scan_*"
modes = ["func", "func_200g"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func", "func_200g"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func", "func_200g"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "phy*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[coverage.exclude]]
module = "client_queue_rx"
text = ["if (unread[c])", "if (enqueue)", "if (issue)", "if (read_macro)", "if (read_ready)", "read_ready ? ready_client : client", "ready_good ? ready_word"]
reason = "a block is queued only while its client's count is nonzero or a queued read is in flight; both start at 0 after reset and move only when a block is queued, so every block passes straight through and the queue, its reads and its error block need a corrupted count"

[[coverage.exclude]]
module = "rx_gearbox"
text = ["if (restart_second)"]
reason = "oh_rx marks lane 1 only behind an overhead block in lane 0 and then moves that block down to lane 0, so no marker arrives with data_valid[1]"

[[coverage.exclude]]
module = "cal_switch"
text = ["default: begin"]
reason = "the voted switch state takes only the five named codes; an unused code needs two of the three copies upset alike"
