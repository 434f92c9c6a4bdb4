include = "signoff/flexe_phy.limits.toml"
design = "designs/flexe_phy.json"

[vars]
build = "build/flow"

[files]
synth = "$build/flexe_phy/synth.v"
odb = "$build/flexe_phy/final.odb"
gds = "$build/flexe_phy/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/flexe_phy_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flexe_phy_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties the scan outputs low"

[power]
workload = "test=workload"

# The partition's ports as the top never drives them: unequal copies of u_phy0's pg_rx_sel through the
# bring-up switch, and a group read before alignment. The shim is a copy with those ports opened,
# written by tests/phy_bench/make_upset_bench.py. ram_upset.sv is bound into the deskew macros and
# upsets stored words in u_phy0's slice 2.
[[extra_bench]]
top = "flexe_phy_upset_tb"
files = ["rtl/top/apb_regs.sv", "rtl/top/cal_pages.sv", "rtl/top/cal_switch.sv", "rtl/top/cfg_bridge.sv",
  "rtl/top/cfg_master.sv", "rtl/top/grp_align.sv", "rtl/top/iso_cell.sv", "rtl/top/iso_clamp.sv",
  "rtl/top/lane_select.sv", "rtl/top/reset_ctrl.sv", "rtl/top/slot_xbar_rx.sv", "rtl/top/slot_xbar_tx.sv",
  "rtl/top/top_regs.sv", "tests/phy_bench/flexe_shim_upset.sv", "tb/flexe_tb_if.sv", "tb/flexe_tb_pkg.sv",
  "tb/flexe_tb_run.sv", "tb/flexe_tb_pcs.sv", "tb/flexe_tb_client.sv", "tb/flexe_tb_apb.sv",
  "tests/phy_bench/ram_upset.sv", "tests/phy_bench/flexe_tb_upset.sv", "tests/phy_bench/flexe_phy_upset_tb.sv"]
plusargs = ["+test=soak +soak_switches=0 +select_copy=1", "+test=soak +soak_switches=0 +select_copy=2",
  "+test=soak +soak_switches=0 +slice_upset=4"]

[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.432]
output_ns = [0.0, 0.432]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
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

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the register bus is word-addressed: the two low address bits select no register"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[28]", "cfg_wdata[29]"]
reason = "bits 5:4 of each byte of a page copy word are reserved and not stored (the write data is masked with 0xCFCFCFCF)"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "nothing inside the partition depends on test mode; the port keeps the four instances' pin list that of the interface, and the top's clamps read the top's test_mode"

# HAND-OFF VIEWS
# make views writes them to build/views, and make update-views copies the small ones to views/.
[[rebuilt]]
committed = "views/flexe_phy.lef"
built = "build/views/flexe_phy.lef"

[[rebuilt]]
committed = "views/flexe_phy_*.lib"
built = "build/views/flexe_phy_*.lib"

[[rebuilt]]
committed = "views/flexe_phy_*.sdc"
built = "build/views/flexe_phy_*.sdc"
