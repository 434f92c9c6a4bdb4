include = "signoff/flexe_shim.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/flow"
phy_views = "build/flow/flexe_phy"

[files]
synth = "$build/flexe_shim/synth.v"
odb = "$build/flexe_shim/final.odb"
gds = "$build/flexe_shim/final.gds"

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
# The bumps' pins, a point every 2 um along each: copied from build/flow/flexe_shim/power_sources.toml,
# which flow/pdn_flexe_shim.tcl writes (flow notes, Top power grid).
sources.VDD = [["M9", 30.49, 32.80], ["M9", 30.49, 34.80], ["M9", 30.49, 36.80], ["M9", 30.49, 38.80], ["M9", 30.49, 40.80], ["M9", 30.49, 42.80], ["M9", 30.49, 44.80], ["M9", 30.49, 46.80], ["M9", 27.89, 32.80], ["M9", 27.89, 34.80], ["M9", 27.89, 36.80], ["M9", 27.89, 38.80], ["M9", 27.89, 40.80], ["M9", 27.89, 42.80], ["M9", 27.89, 44.80], ["M9", 27.89, 46.80], ["M9", 30.49, 82.80], ["M9", 30.49, 84.80], ["M9", 30.49, 86.80], ["M9", 30.49, 88.80], ["M9", 30.49, 90.80], ["M9", 30.49, 92.80], ["M9", 30.49, 94.80], ["M9", 30.49, 96.80], ["M9", 27.89, 82.80], ["M9", 27.89, 84.80], ["M9", 27.89, 86.80], ["M9", 27.89, 88.80], ["M9", 27.89, 90.80], ["M9", 27.89, 92.80], ["M9", 27.89, 94.80], ["M9", 27.89, 96.80], ["M9", 30.49, 132.80], ["M9", 30.49, 134.80], ["M9", 30.49, 136.80], ["M9", 30.49, 138.80], ["M9", 30.49, 140.80], ["M9", 30.49, 142.80], ["M9", 30.49, 144.80], ["M9", 30.49, 146.80], ["M9", 27.89, 132.80], ["M9", 27.89, 134.80], ["M9", 27.89, 136.80], ["M9", 27.89, 138.80], ["M9", 27.89, 140.80], ["M9", 27.89, 142.80], ["M9", 27.89, 144.80], ["M9", 27.89, 146.80], ["M9", 80.49, 32.80], ["M9", 80.49, 34.80], ["M9", 80.49, 36.80], ["M9", 80.49, 38.80], ["M9", 80.49, 40.80], ["M9", 80.49, 42.80], ["M9", 80.49, 44.80], ["M9", 80.49, 46.80], ["M9", 77.89, 32.80], ["M9", 77.89, 34.80], ["M9", 77.89, 36.80], ["M9", 77.89, 38.80], ["M9", 77.89, 40.80], ["M9", 77.89, 42.80], ["M9", 77.89, 44.80], ["M9", 77.89, 46.80], ["M9", 80.49, 82.80], ["M9", 80.49, 84.80], ["M9", 80.49, 86.80], ["M9", 80.49, 88.80], ["M9", 80.49, 90.80], ["M9", 80.49, 92.80], ["M9", 80.49, 94.80], ["M9", 80.49, 96.80], ["M9", 77.89, 82.80], ["M9", 77.89, 84.80], ["M9", 77.89, 86.80], ["M9", 77.89, 88.80], ["M9", 77.89, 90.80], ["M9", 77.89, 92.80], ["M9", 77.89, 94.80], ["M9", 77.89, 96.80], ["M9", 80.49, 132.80], ["M9", 80.49, 134.80], ["M9", 80.49, 136.80], ["M9", 80.49, 138.80], ["M9", 80.49, 140.80], ["M9", 80.49, 142.80], ["M9", 80.49, 144.80], ["M9", 80.49, 146.80], ["M9", 77.89, 132.80], ["M9", 77.89, 134.80], ["M9", 77.89, 136.80], ["M9", 77.89, 138.80], ["M9", 77.89, 140.80], ["M9", 77.89, 142.80], ["M9", 77.89, 144.80], ["M9", 77.89, 146.80], ["M9", 130.49, 32.80], ["M9", 130.49, 34.80], ["M9", 130.49, 36.80], ["M9", 130.49, 38.80], ["M9", 130.49, 40.80], ["M9", 130.49, 42.80], ["M9", 130.49, 44.80], ["M9", 130.49, 46.80], ["M9", 127.89, 32.80], ["M9", 127.89, 34.80], ["M9", 127.89, 36.80], ["M9", 127.89, 38.80], ["M9", 127.89, 40.80], ["M9", 127.89, 42.80], ["M9", 127.89, 44.80], ["M9", 127.89, 46.80], ["M9", 130.49, 82.80], ["M9", 130.49, 84.80], ["M9", 130.49, 86.80], ["M9", 130.49, 88.80], ["M9", 130.49, 90.80], ["M9", 130.49, 92.80], ["M9", 130.49, 94.80], ["M9", 130.49, 96.80], ["M9", 127.89, 82.80], ["M9", 127.89, 84.80], ["M9", 127.89, 86.80], ["M9", 127.89, 88.80], ["M9", 127.89, 90.80], ["M9", 127.89, 92.80], ["M9", 127.89, 94.80], ["M9", 127.89, 96.80], ["M9", 130.49, 132.80], ["M9", 130.49, 134.80], ["M9", 130.49, 136.80], ["M9", 130.49, 138.80], ["M9", 130.49, 140.80], ["M9", 130.49, 142.80], ["M9", 130.49, 144.80], ["M9", 130.49, 146.80], ["M9", 127.89, 132.80], ["M9", 127.89, 134.80], ["M9", 127.89, 136.80], ["M9", 127.89, 138.80], ["M9", 127.89, 140.80], ["M9", 127.89, 142.80], ["M9", 127.89, 144.80], ["M9", 127.89, 146.80], ["M9", 180.49, 32.80], ["M9", 180.49, 34.80], ["M9", 180.49, 36.80], ["M9", 180.49, 38.80], ["M9", 180.49, 40.80], ["M9", 180.49, 42.80], ["M9", 180.49, 44.80], ["M9", 180.49, 46.80], ["M9", 177.89, 32.80], ["M9", 177.89, 34.80], ["M9", 177.89, 36.80], ["M9", 177.89, 38.80], ["M9", 177.89, 40.80], ["M9", 177.89, 42.80], ["M9", 177.89, 44.80], ["M9", 177.89, 46.80], ["M9", 180.49, 82.80], ["M9", 180.49, 84.80], ["M9", 180.49, 86.80], ["M9", 180.49, 88.80], ["M9", 180.49, 90.80], ["M9", 180.49, 92.80], ["M9", 180.49, 94.80], ["M9", 180.49, 96.80], ["M9", 177.89, 82.80], ["M9", 177.89, 84.80], ["M9", 177.89, 86.80], ["M9", 177.89, 88.80], ["M9", 177.89, 90.80], ["M9", 177.89, 92.80], ["M9", 177.89, 94.80], ["M9", 177.89, 96.80], ["M9", 180.49, 132.80], ["M9", 180.49, 134.80], ["M9", 180.49, 136.80], ["M9", 180.49, 138.80], ["M9", 180.49, 140.80], ["M9", 180.49, 142.80], ["M9", 180.49, 144.80], ["M9", 180.49, 146.80], ["M9", 177.89, 132.80], ["M9", 177.89, 134.80], ["M9", 177.89, 136.80], ["M9", 177.89, 138.80], ["M9", 177.89, 140.80], ["M9", 177.89, 142.80], ["M9", 177.89, 144.80], ["M9", 177.89, 146.80], ["M9", 230.49, 32.80], ["M9", 230.49, 34.80], ["M9", 230.49, 36.80], ["M9", 230.49, 38.80], ["M9", 230.49, 40.80], ["M9", 230.49, 42.80], ["M9", 230.49, 44.80], ["M9", 230.49, 46.80], ["M9", 227.89, 32.80], ["M9", 227.89, 34.80], ["M9", 227.89, 36.80], ["M9", 227.89, 38.80], ["M9", 227.89, 40.80], ["M9", 227.89, 42.80], ["M9", 227.89, 44.80], ["M9", 227.89, 46.80], ["M9", 230.49, 82.80], ["M9", 230.49, 84.80], ["M9", 230.49, 86.80], ["M9", 230.49, 88.80], ["M9", 230.49, 90.80], ["M9", 230.49, 92.80], ["M9", 230.49, 94.80], ["M9", 230.49, 96.80], ["M9", 227.89, 82.80], ["M9", 227.89, 84.80], ["M9", 227.89, 86.80], ["M9", 227.89, 88.80], ["M9", 227.89, 90.80], ["M9", 227.89, 92.80], ["M9", 227.89, 94.80], ["M9", 227.89, 96.80], ["M9", 230.49, 132.80], ["M9", 230.49, 134.80], ["M9", 230.49, 136.80], ["M9", 230.49, 138.80], ["M9", 230.49, 140.80], ["M9", 230.49, 142.80], ["M9", 230.49, 144.80], ["M9", 230.49, 146.80], ["M9", 227.89, 132.80], ["M9", 227.89, 134.80], ["M9", 227.89, 136.80], ["M9", 227.89, 138.80], ["M9", 227.89, 140.80], ["M9", 227.89, 142.80], ["M9", 227.89, 144.80], ["M9", 227.89, 146.80], ["M9", 280.49, 32.80], ["M9", 280.49, 34.80], ["M9", 280.49, 36.80], ["M9", 280.49, 38.80], ["M9", 280.49, 40.80], ["M9", 280.49, 42.80], ["M9", 280.49, 44.80], ["M9", 280.49, 46.80], ["M9", 277.89, 32.80], ["M9", 277.89, 34.80], ["M9", 277.89, 36.80], ["M9", 277.89, 38.80], ["M9", 277.89, 40.80], ["M9", 277.89, 42.80], ["M9", 277.89, 44.80], ["M9", 277.89, 46.80], ["M9", 280.49, 82.80], ["M9", 280.49, 84.80], ["M9", 280.49, 86.80], ["M9", 280.49, 88.80], ["M9", 280.49, 90.80], ["M9", 280.49, 92.80], ["M9", 280.49, 94.80], ["M9", 280.49, 96.80], ["M9", 277.89, 82.80], ["M9", 277.89, 84.80], ["M9", 277.89, 86.80], ["M9", 277.89, 88.80], ["M9", 277.89, 90.80], ["M9", 277.89, 92.80], ["M9", 277.89, 94.80], ["M9", 277.89, 96.80], ["M9", 280.49, 132.80], ["M9", 280.49, 134.80], ["M9", 280.49, 136.80], ["M9", 280.49, 138.80], ["M9", 280.49, 140.80], ["M9", 280.49, 142.80], ["M9", 280.49, 144.80], ["M9", 280.49, 146.80], ["M9", 277.89, 132.80], ["M9", 277.89, 134.80], ["M9", 277.89, 136.80], ["M9", 277.89, 138.80], ["M9", 277.89, 140.80], ["M9", 277.89, 142.80], ["M9", 277.89, 144.80], ["M9", 277.89, 146.80], ["M9", 330.49, 32.80], ["M9", 330.49, 34.80], ["M9", 330.49, 36.80], ["M9", 330.49, 38.80], ["M9", 330.49, 40.80], ["M9", 330.49, 42.80], ["M9", 330.49, 44.80], ["M9", 330.49, 46.80], ["M9", 327.89, 32.80], ["M9", 327.89, 34.80], ["M9", 327.89, 36.80], ["M9", 327.89, 38.80], ["M9", 327.89, 40.80], ["M9", 327.89, 42.80], ["M9", 327.89, 44.80], ["M9", 327.89, 46.80], ["M9", 330.49, 82.80], ["M9", 330.49, 84.80], ["M9", 330.49, 86.80], ["M9", 330.49, 88.80], ["M9", 330.49, 90.80], ["M9", 330.49, 92.80], ["M9", 330.49, 94.80], ["M9", 330.49, 96.80], ["M9", 327.89, 82.80], ["M9", 327.89, 84.80], ["M9", 327.89, 86.80], ["M9", 327.89, 88.80], ["M9", 327.89, 90.80], ["M9", 327.89, 92.80], ["M9", 327.89, 94.80], ["M9", 327.89, 96.80], ["M9", 330.49, 132.80], ["M9", 330.49, 134.80], ["M9", 330.49, 136.80], ["M9", 330.49, 138.80], ["M9", 330.49, 140.80], ["M9", 330.49, 142.80], ["M9", 330.49, 144.80], ["M9", 330.49, 146.80], ["M9", 327.89, 132.80], ["M9", 327.89, 134.80], ["M9", 327.89, 136.80], ["M9", 327.89, 138.80], ["M9", 327.89, 140.80], ["M9", 327.89, 142.80], ["M9", 327.89, 144.80], ["M9", 327.89, 146.80], ["M9", 380.49, 32.80], ["M9", 380.49, 34.80], ["M9", 380.49, 36.80], ["M9", 380.49, 38.80], ["M9", 380.49, 40.80], ["M9", 380.49, 42.80], ["M9", 380.49, 44.80], ["M9", 380.49, 46.80], ["M9", 377.89, 32.80], ["M9", 377.89, 34.80], ["M9", 377.89, 36.80], ["M9", 377.89, 38.80], ["M9", 377.89, 40.80], ["M9", 377.89, 42.80], ["M9", 377.89, 44.80], ["M9", 377.89, 46.80], ["M9", 380.49, 82.80], ["M9", 380.49, 84.80], ["M9", 380.49, 86.80], ["M9", 380.49, 88.80], ["M9", 380.49, 90.80], ["M9", 380.49, 92.80], ["M9", 380.49, 94.80], ["M9", 380.49, 96.80], ["M9", 377.89, 82.80], ["M9", 377.89, 84.80], ["M9", 377.89, 86.80], ["M9", 377.89, 88.80], ["M9", 377.89, 90.80], ["M9", 377.89, 92.80], ["M9", 377.89, 94.80], ["M9", 377.89, 96.80], ["M9", 380.49, 132.80], ["M9", 380.49, 134.80], ["M9", 380.49, 136.80], ["M9", 380.49, 138.80], ["M9", 380.49, 140.80], ["M9", 380.49, 142.80], ["M9", 380.49, 144.80], ["M9", 380.49, 146.80], ["M9", 377.89, 132.80], ["M9", 377.89, 134.80], ["M9", 377.89, 136.80], ["M9", 377.89, 138.80], ["M9", 377.89, 140.80], ["M9", 377.89, 142.80], ["M9", 377.89, 144.80], ["M9", 377.89, 146.80], ["M9", 430.49, 32.80], ["M9", 430.49, 34.80], ["M9", 430.49, 36.80], ["M9", 430.49, 38.80], ["M9", 430.49, 40.80], ["M9", 430.49, 42.80], ["M9", 430.49, 44.80], ["M9", 430.49, 46.80], ["M9", 427.89, 32.80], ["M9", 427.89, 34.80], ["M9", 427.89, 36.80], ["M9", 427.89, 38.80], ["M9", 427.89, 40.80], ["M9", 427.89, 42.80], ["M9", 427.89, 44.80], ["M9", 427.89, 46.80], ["M9", 430.49, 82.80], ["M9", 430.49, 84.80], ["M9", 430.49, 86.80], ["M9", 430.49, 88.80], ["M9", 430.49, 90.80], ["M9", 430.49, 92.80], ["M9", 430.49, 94.80], ["M9", 430.49, 96.80], ["M9", 427.89, 82.80], ["M9", 427.89, 84.80], ["M9", 427.89, 86.80], ["M9", 427.89, 88.80], ["M9", 427.89, 90.80], ["M9", 427.89, 92.80], ["M9", 427.89, 94.80], ["M9", 427.89, 96.80], ["M9", 430.49, 132.80], ["M9", 430.49, 134.80], ["M9", 430.49, 136.80], ["M9", 430.49, 138.80], ["M9", 430.49, 140.80], ["M9", 430.49, 142.80], ["M9", 430.49, 144.80], ["M9", 430.49, 146.80], ["M9", 427.89, 132.80], ["M9", 427.89, 134.80], ["M9", 427.89, 136.80], ["M9", 427.89, 138.80], ["M9", 427.89, 140.80], ["M9", 427.89, 142.80], ["M9", 427.89, 144.80], ["M9", 427.89, 146.80]]
sources.VSS = [["M9", 42.99, 11.15], ["M9", 42.99, 13.15], ["M9", 42.99, 15.15], ["M9", 42.99, 17.15], ["M9", 42.99, 19.15], ["M9", 42.99, 21.15], ["M9", 42.99, 23.15], ["M9", 42.99, 25.15], ["M9", 40.39, 11.15], ["M9", 40.39, 13.15], ["M9", 40.39, 15.15], ["M9", 40.39, 17.15], ["M9", 40.39, 19.15], ["M9", 40.39, 21.15], ["M9", 40.39, 23.15], ["M9", 40.39, 25.15], ["M9", 42.99, 61.15], ["M9", 42.99, 63.15], ["M9", 42.99, 65.15], ["M9", 42.99, 67.15], ["M9", 42.99, 69.15], ["M9", 42.99, 71.15], ["M9", 42.99, 73.15], ["M9", 42.99, 75.15], ["M9", 40.39, 61.15], ["M9", 40.39, 63.15], ["M9", 40.39, 65.15], ["M9", 40.39, 67.15], ["M9", 40.39, 69.15], ["M9", 40.39, 71.15], ["M9", 40.39, 73.15], ["M9", 40.39, 75.15], ["M9", 42.99, 111.15], ["M9", 42.99, 113.15], ["M9", 42.99, 115.15], ["M9", 42.99, 117.15], ["M9", 42.99, 119.15], ["M9", 42.99, 121.15], ["M9", 42.99, 123.15], ["M9", 42.99, 125.15], ["M9", 40.39, 111.15], ["M9", 40.39, 113.15], ["M9", 40.39, 115.15], ["M9", 40.39, 117.15], ["M9", 40.39, 119.15], ["M9", 40.39, 121.15], ["M9", 40.39, 123.15], ["M9", 40.39, 125.15], ["M9", 42.99, 161.15], ["M9", 42.99, 163.15], ["M9", 42.99, 165.15], ["M9", 42.99, 167.15], ["M9", 42.99, 169.15], ["M9", 42.99, 171.15], ["M9", 42.99, 173.15], ["M9", 42.99, 175.15], ["M9", 40.39, 161.15], ["M9", 40.39, 163.15], ["M9", 40.39, 165.15], ["M9", 40.39, 167.15], ["M9", 40.39, 169.15], ["M9", 40.39, 171.15], ["M9", 40.39, 173.15], ["M9", 40.39, 175.15], ["M9", 92.99, 11.15], ["M9", 92.99, 13.15], ["M9", 92.99, 15.15], ["M9", 92.99, 17.15], ["M9", 92.99, 19.15], ["M9", 92.99, 21.15], ["M9", 92.99, 23.15], ["M9", 92.99, 25.15], ["M9", 90.39, 11.15], ["M9", 90.39, 13.15], ["M9", 90.39, 15.15], ["M9", 90.39, 17.15], ["M9", 90.39, 19.15], ["M9", 90.39, 21.15], ["M9", 90.39, 23.15], ["M9", 90.39, 25.15], ["M9", 92.99, 61.15], ["M9", 92.99, 63.15], ["M9", 92.99, 65.15], ["M9", 92.99, 67.15], ["M9", 92.99, 69.15], ["M9", 92.99, 71.15], ["M9", 92.99, 73.15], ["M9", 92.99, 75.15], ["M9", 90.39, 61.15], ["M9", 90.39, 63.15], ["M9", 90.39, 65.15], ["M9", 90.39, 67.15], ["M9", 90.39, 69.15], ["M9", 90.39, 71.15], ["M9", 90.39, 73.15], ["M9", 90.39, 75.15], ["M9", 92.99, 111.15], ["M9", 92.99, 113.15], ["M9", 92.99, 115.15], ["M9", 92.99, 117.15], ["M9", 92.99, 119.15], ["M9", 92.99, 121.15], ["M9", 92.99, 123.15], ["M9", 92.99, 125.15], ["M9", 90.39, 111.15], ["M9", 90.39, 113.15], ["M9", 90.39, 115.15], ["M9", 90.39, 117.15], ["M9", 90.39, 119.15], ["M9", 90.39, 121.15], ["M9", 90.39, 123.15], ["M9", 90.39, 125.15], ["M9", 92.99, 161.15], ["M9", 92.99, 163.15], ["M9", 92.99, 165.15], ["M9", 92.99, 167.15], ["M9", 92.99, 169.15], ["M9", 92.99, 171.15], ["M9", 92.99, 173.15], ["M9", 92.99, 175.15], ["M9", 90.39, 161.15], ["M9", 90.39, 163.15], ["M9", 90.39, 165.15], ["M9", 90.39, 167.15], ["M9", 90.39, 169.15], ["M9", 90.39, 171.15], ["M9", 90.39, 173.15], ["M9", 90.39, 175.15], ["M9", 142.99, 11.15], ["M9", 142.99, 13.15], ["M9", 142.99, 15.15], ["M9", 142.99, 17.15], ["M9", 142.99, 19.15], ["M9", 142.99, 21.15], ["M9", 142.99, 23.15], ["M9", 142.99, 25.15], ["M9", 140.39, 11.15], ["M9", 140.39, 13.15], ["M9", 140.39, 15.15], ["M9", 140.39, 17.15], ["M9", 140.39, 19.15], ["M9", 140.39, 21.15], ["M9", 140.39, 23.15], ["M9", 140.39, 25.15], ["M9", 142.99, 61.15], ["M9", 142.99, 63.15], ["M9", 142.99, 65.15], ["M9", 142.99, 67.15], ["M9", 142.99, 69.15], ["M9", 142.99, 71.15], ["M9", 142.99, 73.15], ["M9", 142.99, 75.15], ["M9", 140.39, 61.15], ["M9", 140.39, 63.15], ["M9", 140.39, 65.15], ["M9", 140.39, 67.15], ["M9", 140.39, 69.15], ["M9", 140.39, 71.15], ["M9", 140.39, 73.15], ["M9", 140.39, 75.15], ["M9", 142.99, 111.15], ["M9", 142.99, 113.15], ["M9", 142.99, 115.15], ["M9", 142.99, 117.15], ["M9", 142.99, 119.15], ["M9", 142.99, 121.15], ["M9", 142.99, 123.15], ["M9", 142.99, 125.15], ["M9", 140.39, 111.15], ["M9", 140.39, 113.15], ["M9", 140.39, 115.15], ["M9", 140.39, 117.15], ["M9", 140.39, 119.15], ["M9", 140.39, 121.15], ["M9", 140.39, 123.15], ["M9", 140.39, 125.15], ["M9", 142.99, 161.15], ["M9", 142.99, 163.15], ["M9", 142.99, 165.15], ["M9", 142.99, 167.15], ["M9", 142.99, 169.15], ["M9", 142.99, 171.15], ["M9", 142.99, 173.15], ["M9", 142.99, 175.15], ["M9", 140.39, 161.15], ["M9", 140.39, 163.15], ["M9", 140.39, 165.15], ["M9", 140.39, 167.15], ["M9", 140.39, 169.15], ["M9", 140.39, 171.15], ["M9", 140.39, 173.15], ["M9", 140.39, 175.15], ["M9", 192.99, 11.15], ["M9", 192.99, 13.15], ["M9", 192.99, 15.15], ["M9", 192.99, 17.15], ["M9", 192.99, 19.15], ["M9", 192.99, 21.15], ["M9", 192.99, 23.15], ["M9", 192.99, 25.15], ["M9", 190.39, 11.15], ["M9", 190.39, 13.15], ["M9", 190.39, 15.15], ["M9", 190.39, 17.15], ["M9", 190.39, 19.15], ["M9", 190.39, 21.15], ["M9", 190.39, 23.15], ["M9", 190.39, 25.15], ["M9", 192.99, 61.15], ["M9", 192.99, 63.15], ["M9", 192.99, 65.15], ["M9", 192.99, 67.15], ["M9", 192.99, 69.15], ["M9", 192.99, 71.15], ["M9", 192.99, 73.15], ["M9", 192.99, 75.15], ["M9", 190.39, 61.15], ["M9", 190.39, 63.15], ["M9", 190.39, 65.15], ["M9", 190.39, 67.15], ["M9", 190.39, 69.15], ["M9", 190.39, 71.15], ["M9", 190.39, 73.15], ["M9", 190.39, 75.15], ["M9", 192.99, 111.15], ["M9", 192.99, 113.15], ["M9", 192.99, 115.15], ["M9", 192.99, 117.15], ["M9", 192.99, 119.15], ["M9", 192.99, 121.15], ["M9", 192.99, 123.15], ["M9", 192.99, 125.15], ["M9", 190.39, 111.15], ["M9", 190.39, 113.15], ["M9", 190.39, 115.15], ["M9", 190.39, 117.15], ["M9", 190.39, 119.15], ["M9", 190.39, 121.15], ["M9", 190.39, 123.15], ["M9", 190.39, 125.15], ["M9", 192.99, 161.15], ["M9", 192.99, 163.15], ["M9", 192.99, 165.15], ["M9", 192.99, 167.15], ["M9", 192.99, 169.15], ["M9", 192.99, 171.15], ["M9", 192.99, 173.15], ["M9", 192.99, 175.15], ["M9", 190.39, 161.15], ["M9", 190.39, 163.15], ["M9", 190.39, 165.15], ["M9", 190.39, 167.15], ["M9", 190.39, 169.15], ["M9", 190.39, 171.15], ["M9", 190.39, 173.15], ["M9", 190.39, 175.15], ["M9", 242.99, 11.15], ["M9", 242.99, 13.15], ["M9", 242.99, 15.15], ["M9", 242.99, 17.15], ["M9", 242.99, 19.15], ["M9", 242.99, 21.15], ["M9", 242.99, 23.15], ["M9", 242.99, 25.15], ["M9", 240.39, 11.15], ["M9", 240.39, 13.15], ["M9", 240.39, 15.15], ["M9", 240.39, 17.15], ["M9", 240.39, 19.15], ["M9", 240.39, 21.15], ["M9", 240.39, 23.15], ["M9", 240.39, 25.15], ["M9", 242.99, 61.15], ["M9", 242.99, 63.15], ["M9", 242.99, 65.15], ["M9", 242.99, 67.15], ["M9", 242.99, 69.15], ["M9", 242.99, 71.15], ["M9", 242.99, 73.15], ["M9", 242.99, 75.15], ["M9", 240.39, 61.15], ["M9", 240.39, 63.15], ["M9", 240.39, 65.15], ["M9", 240.39, 67.15], ["M9", 240.39, 69.15], ["M9", 240.39, 71.15], ["M9", 240.39, 73.15], ["M9", 240.39, 75.15], ["M9", 242.99, 111.15], ["M9", 242.99, 113.15], ["M9", 242.99, 115.15], ["M9", 242.99, 117.15], ["M9", 242.99, 119.15], ["M9", 242.99, 121.15], ["M9", 242.99, 123.15], ["M9", 242.99, 125.15], ["M9", 240.39, 111.15], ["M9", 240.39, 113.15], ["M9", 240.39, 115.15], ["M9", 240.39, 117.15], ["M9", 240.39, 119.15], ["M9", 240.39, 121.15], ["M9", 240.39, 123.15], ["M9", 240.39, 125.15], ["M9", 242.99, 161.15], ["M9", 242.99, 163.15], ["M9", 242.99, 165.15], ["M9", 242.99, 167.15], ["M9", 242.99, 169.15], ["M9", 242.99, 171.15], ["M9", 242.99, 173.15], ["M9", 242.99, 175.15], ["M9", 240.39, 161.15], ["M9", 240.39, 163.15], ["M9", 240.39, 165.15], ["M9", 240.39, 167.15], ["M9", 240.39, 169.15], ["M9", 240.39, 171.15], ["M9", 240.39, 173.15], ["M9", 240.39, 175.15], ["M9", 292.99, 11.15], ["M9", 292.99, 13.15], ["M9", 292.99, 15.15], ["M9", 292.99, 17.15], ["M9", 292.99, 19.15], ["M9", 292.99, 21.15], ["M9", 292.99, 23.15], ["M9", 292.99, 25.15], ["M9", 290.39, 11.15], ["M9", 290.39, 13.15], ["M9", 290.39, 15.15], ["M9", 290.39, 17.15], ["M9", 290.39, 19.15], ["M9", 290.39, 21.15], ["M9", 290.39, 23.15], ["M9", 290.39, 25.15], ["M9", 292.99, 61.15], ["M9", 292.99, 63.15], ["M9", 292.99, 65.15], ["M9", 292.99, 67.15], ["M9", 292.99, 69.15], ["M9", 292.99, 71.15], ["M9", 292.99, 73.15], ["M9", 292.99, 75.15], ["M9", 290.39, 61.15], ["M9", 290.39, 63.15], ["M9", 290.39, 65.15], ["M9", 290.39, 67.15], ["M9", 290.39, 69.15], ["M9", 290.39, 71.15], ["M9", 290.39, 73.15], ["M9", 290.39, 75.15], ["M9", 292.99, 111.15], ["M9", 292.99, 113.15], ["M9", 292.99, 115.15], ["M9", 292.99, 117.15], ["M9", 292.99, 119.15], ["M9", 292.99, 121.15], ["M9", 292.99, 123.15], ["M9", 292.99, 125.15], ["M9", 290.39, 111.15], ["M9", 290.39, 113.15], ["M9", 290.39, 115.15], ["M9", 290.39, 117.15], ["M9", 290.39, 119.15], ["M9", 290.39, 121.15], ["M9", 290.39, 123.15], ["M9", 290.39, 125.15], ["M9", 292.99, 161.15], ["M9", 292.99, 163.15], ["M9", 292.99, 165.15], ["M9", 292.99, 167.15], ["M9", 292.99, 169.15], ["M9", 292.99, 171.15], ["M9", 292.99, 173.15], ["M9", 292.99, 175.15], ["M9", 290.39, 161.15], ["M9", 290.39, 163.15], ["M9", 290.39, 165.15], ["M9", 290.39, 167.15], ["M9", 290.39, 169.15], ["M9", 290.39, 171.15], ["M9", 290.39, 173.15], ["M9", 290.39, 175.15], ["M9", 342.99, 11.15], ["M9", 342.99, 13.15], ["M9", 342.99, 15.15], ["M9", 342.99, 17.15], ["M9", 342.99, 19.15], ["M9", 342.99, 21.15], ["M9", 342.99, 23.15], ["M9", 342.99, 25.15], ["M9", 340.39, 11.15], ["M9", 340.39, 13.15], ["M9", 340.39, 15.15], ["M9", 340.39, 17.15], ["M9", 340.39, 19.15], ["M9", 340.39, 21.15], ["M9", 340.39, 23.15], ["M9", 340.39, 25.15], ["M9", 342.99, 61.15], ["M9", 342.99, 63.15], ["M9", 342.99, 65.15], ["M9", 342.99, 67.15], ["M9", 342.99, 69.15], ["M9", 342.99, 71.15], ["M9", 342.99, 73.15], ["M9", 342.99, 75.15], ["M9", 340.39, 61.15], ["M9", 340.39, 63.15], ["M9", 340.39, 65.15], ["M9", 340.39, 67.15], ["M9", 340.39, 69.15], ["M9", 340.39, 71.15], ["M9", 340.39, 73.15], ["M9", 340.39, 75.15], ["M9", 342.99, 111.15], ["M9", 342.99, 113.15], ["M9", 342.99, 115.15], ["M9", 342.99, 117.15], ["M9", 342.99, 119.15], ["M9", 342.99, 121.15], ["M9", 342.99, 123.15], ["M9", 342.99, 125.15], ["M9", 340.39, 111.15], ["M9", 340.39, 113.15], ["M9", 340.39, 115.15], ["M9", 340.39, 117.15], ["M9", 340.39, 119.15], ["M9", 340.39, 121.15], ["M9", 340.39, 123.15], ["M9", 340.39, 125.15], ["M9", 342.99, 161.15], ["M9", 342.99, 163.15], ["M9", 342.99, 165.15], ["M9", 342.99, 167.15], ["M9", 342.99, 169.15], ["M9", 342.99, 171.15], ["M9", 342.99, 173.15], ["M9", 342.99, 175.15], ["M9", 340.39, 161.15], ["M9", 340.39, 163.15], ["M9", 340.39, 165.15], ["M9", 340.39, 167.15], ["M9", 340.39, 169.15], ["M9", 340.39, 171.15], ["M9", 340.39, 173.15], ["M9", 340.39, 175.15], ["M9", 392.99, 11.15], ["M9", 392.99, 13.15], ["M9", 392.99, 15.15], ["M9", 392.99, 17.15], ["M9", 392.99, 19.15], ["M9", 392.99, 21.15], ["M9", 392.99, 23.15], ["M9", 392.99, 25.15], ["M9", 390.39, 11.15], ["M9", 390.39, 13.15], ["M9", 390.39, 15.15], ["M9", 390.39, 17.15], ["M9", 390.39, 19.15], ["M9", 390.39, 21.15], ["M9", 390.39, 23.15], ["M9", 390.39, 25.15], ["M9", 392.99, 61.15], ["M9", 392.99, 63.15], ["M9", 392.99, 65.15], ["M9", 392.99, 67.15], ["M9", 392.99, 69.15], ["M9", 392.99, 71.15], ["M9", 392.99, 73.15], ["M9", 392.99, 75.15], ["M9", 390.39, 61.15], ["M9", 390.39, 63.15], ["M9", 390.39, 65.15], ["M9", 390.39, 67.15], ["M9", 390.39, 69.15], ["M9", 390.39, 71.15], ["M9", 390.39, 73.15], ["M9", 390.39, 75.15], ["M9", 392.99, 111.15], ["M9", 392.99, 113.15], ["M9", 392.99, 115.15], ["M9", 392.99, 117.15], ["M9", 392.99, 119.15], ["M9", 392.99, 121.15], ["M9", 392.99, 123.15], ["M9", 392.99, 125.15], ["M9", 390.39, 111.15], ["M9", 390.39, 113.15], ["M9", 390.39, 115.15], ["M9", 390.39, 117.15], ["M9", 390.39, 119.15], ["M9", 390.39, 121.15], ["M9", 390.39, 123.15], ["M9", 390.39, 125.15], ["M9", 392.99, 161.15], ["M9", 392.99, 163.15], ["M9", 392.99, 165.15], ["M9", 392.99, 167.15], ["M9", 392.99, 169.15], ["M9", 392.99, 171.15], ["M9", 392.99, 173.15], ["M9", 392.99, 175.15], ["M9", 390.39, 161.15], ["M9", 390.39, 163.15], ["M9", 390.39, 165.15], ["M9", 390.39, 167.15], ["M9", 390.39, 169.15], ["M9", 390.39, 171.15], ["M9", 390.39, 173.15], ["M9", 390.39, 175.15], ["M9", 442.99, 11.15], ["M9", 442.99, 13.15], ["M9", 442.99, 15.15], ["M9", 442.99, 17.15], ["M9", 442.99, 19.15], ["M9", 442.99, 21.15], ["M9", 442.99, 23.15], ["M9", 442.99, 25.15], ["M9", 440.39, 11.15], ["M9", 440.39, 13.15], ["M9", 440.39, 15.15], ["M9", 440.39, 17.15], ["M9", 440.39, 19.15], ["M9", 440.39, 21.15], ["M9", 440.39, 23.15], ["M9", 440.39, 25.15], ["M9", 442.99, 61.15], ["M9", 442.99, 63.15], ["M9", 442.99, 65.15], ["M9", 442.99, 67.15], ["M9", 442.99, 69.15], ["M9", 442.99, 71.15], ["M9", 442.99, 73.15], ["M9", 442.99, 75.15], ["M9", 440.39, 61.15], ["M9", 440.39, 63.15], ["M9", 440.39, 65.15], ["M9", 440.39, 67.15], ["M9", 440.39, 69.15], ["M9", 440.39, 71.15], ["M9", 440.39, 73.15], ["M9", 440.39, 75.15], ["M9", 442.99, 111.15], ["M9", 442.99, 113.15], ["M9", 442.99, 115.15], ["M9", 442.99, 117.15], ["M9", 442.99, 119.15], ["M9", 442.99, 121.15], ["M9", 442.99, 123.15], ["M9", 442.99, 125.15], ["M9", 440.39, 111.15], ["M9", 440.39, 113.15], ["M9", 440.39, 115.15], ["M9", 440.39, 117.15], ["M9", 440.39, 119.15], ["M9", 440.39, 121.15], ["M9", 440.39, 123.15], ["M9", 440.39, 125.15], ["M9", 442.99, 161.15], ["M9", 442.99, 163.15], ["M9", 442.99, 165.15], ["M9", 442.99, 167.15], ["M9", 442.99, 169.15], ["M9", 442.99, 171.15], ["M9", 442.99, 173.15], ["M9", 442.99, 175.15], ["M9", 440.39, 161.15], ["M9", 440.39, 163.15], ["M9", 440.39, 165.15], ["M9", 440.39, 167.15], ["M9", 440.39, 169.15], ["M9", 440.39, 171.15], ["M9", 440.39, 173.15], ["M9", 440.39, 175.15]]
sources.VDD_SW = [["M9", 249.24, 32.80], ["M9", 249.24, 34.80], ["M9", 249.24, 36.80], ["M9", 249.24, 38.80], ["M9", 249.24, 40.80], ["M9", 249.24, 42.80], ["M9", 249.24, 44.80], ["M9", 249.24, 46.80], ["M9", 246.64, 32.80], ["M9", 246.64, 34.80], ["M9", 246.64, 36.80], ["M9", 246.64, 38.80], ["M9", 246.64, 40.80], ["M9", 246.64, 42.80], ["M9", 246.64, 44.80], ["M9", 246.64, 46.80], ["M9", 249.24, 82.80], ["M9", 249.24, 84.80], ["M9", 249.24, 86.80], ["M9", 249.24, 88.80], ["M9", 249.24, 90.80], ["M9", 249.24, 92.80], ["M9", 249.24, 94.80], ["M9", 249.24, 96.80], ["M9", 246.64, 82.80], ["M9", 246.64, 84.80], ["M9", 246.64, 86.80], ["M9", 246.64, 88.80], ["M9", 246.64, 90.80], ["M9", 246.64, 92.80], ["M9", 246.64, 94.80], ["M9", 246.64, 96.80], ["M9", 299.24, 32.80], ["M9", 299.24, 34.80], ["M9", 299.24, 36.80], ["M9", 299.24, 38.80], ["M9", 299.24, 40.80], ["M9", 299.24, 42.80], ["M9", 299.24, 44.80], ["M9", 299.24, 46.80], ["M9", 296.64, 32.80], ["M9", 296.64, 34.80], ["M9", 296.64, 36.80], ["M9", 296.64, 38.80], ["M9", 296.64, 40.80], ["M9", 296.64, 42.80], ["M9", 296.64, 44.80], ["M9", 296.64, 46.80], ["M9", 299.24, 82.80], ["M9", 299.24, 84.80], ["M9", 299.24, 86.80], ["M9", 299.24, 88.80], ["M9", 299.24, 90.80], ["M9", 299.24, 92.80], ["M9", 299.24, 94.80], ["M9", 299.24, 96.80], ["M9", 296.64, 82.80], ["M9", 296.64, 84.80], ["M9", 296.64, 86.80], ["M9", 296.64, 88.80], ["M9", 296.64, 90.80], ["M9", 296.64, 92.80], ["M9", 296.64, 94.80], ["M9", 296.64, 96.80], ["M9", 349.24, 32.80], ["M9", 349.24, 34.80], ["M9", 349.24, 36.80], ["M9", 349.24, 38.80], ["M9", 349.24, 40.80], ["M9", 349.24, 42.80], ["M9", 349.24, 44.80], ["M9", 349.24, 46.80], ["M9", 346.64, 32.80], ["M9", 346.64, 34.80], ["M9", 346.64, 36.80], ["M9", 346.64, 38.80], ["M9", 346.64, 40.80], ["M9", 346.64, 42.80], ["M9", 346.64, 44.80], ["M9", 346.64, 46.80], ["M9", 349.24, 82.80], ["M9", 349.24, 84.80], ["M9", 349.24, 86.80], ["M9", 349.24, 88.80], ["M9", 349.24, 90.80], ["M9", 349.24, 92.80], ["M9", 349.24, 94.80], ["M9", 349.24, 96.80], ["M9", 346.64, 82.80], ["M9", 346.64, 84.80], ["M9", 346.64, 86.80], ["M9", 346.64, 88.80], ["M9", 346.64, 90.80], ["M9", 346.64, 92.80], ["M9", 346.64, 94.80], ["M9", 346.64, 96.80], ["M9", 399.24, 32.80], ["M9", 399.24, 34.80], ["M9", 399.24, 36.80], ["M9", 399.24, 38.80], ["M9", 399.24, 40.80], ["M9", 399.24, 42.80], ["M9", 399.24, 44.80], ["M9", 399.24, 46.80], ["M9", 396.64, 32.80], ["M9", 396.64, 34.80], ["M9", 396.64, 36.80], ["M9", 396.64, 38.80], ["M9", 396.64, 40.80], ["M9", 396.64, 42.80], ["M9", 396.64, 44.80], ["M9", 396.64, 46.80], ["M9", 399.24, 82.80], ["M9", 399.24, 84.80], ["M9", 399.24, 86.80], ["M9", 399.24, 88.80], ["M9", 399.24, 90.80], ["M9", 399.24, 92.80], ["M9", 399.24, 94.80], ["M9", 399.24, 96.80], ["M9", 396.64, 82.80], ["M9", 396.64, 84.80], ["M9", 396.64, 86.80], ["M9", 396.64, 88.80], ["M9", 396.64, 90.80], ["M9", 396.64, 92.80], ["M9", 396.64, 94.80], ["M9", 396.64, 96.80], ["M9", 449.24, 32.80], ["M9", 449.24, 34.80], ["M9", 449.24, 36.80], ["M9", 449.24, 38.80], ["M9", 449.24, 40.80], ["M9", 449.24, 42.80], ["M9", 449.24, 44.80], ["M9", 449.24, 46.80], ["M9", 446.64, 32.80], ["M9", 446.64, 34.80], ["M9", 446.64, 36.80], ["M9", 446.64, 38.80], ["M9", 446.64, 40.80], ["M9", 446.64, 42.80], ["M9", 446.64, 44.80], ["M9", 446.64, 46.80], ["M9", 449.24, 82.80], ["M9", 449.24, 84.80], ["M9", 449.24, 86.80], ["M9", 449.24, 88.80], ["M9", 449.24, 90.80], ["M9", 449.24, 92.80], ["M9", 449.24, 94.80], ["M9", 449.24, 96.80], ["M9", 446.64, 82.80], ["M9", 446.64, 84.80], ["M9", 446.64, 86.80], ["M9", 446.64, 88.80], ["M9", 446.64, 90.80], ["M9", 446.64, 92.80], ["M9", 446.64, 94.80], ["M9", 446.64, 96.80]]

[[macro]]
name = "flexe_phy"
lef = "$phy_views/flexe_phy.lef"
gds = "$build/flexe_phy/final.gds"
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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits at word addresses: the two low address bits select no register"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes a transfer from its setup phase (apb_psel) and raises apb_pready at the earliest in the access phase, so the enable adds nothing"

# CLOCK DOMAIN CROSSINGS
# The APB side and the core meet only in the configuration bridge: a four-phase handshake of apb_req and
# core_ack, each through a two-flop synchronizer, with the fields held on the sending side.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_req_reg", "u_bridge.core_ack_reg", "u_bridge.core_idle_reg", "u_regs.irq_reg"]
reason = "handshake request and acknowledge, the core's idle level and the interrupt level, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_write_reg", "u_apb.apb_wdata[*]_reg", "u_apb.apb_addr[*]_reg"]
to = ["u_bridge.write_q_reg", "u_bridge.wdata_q[*]_reg", "u_bridge.addr_q[*]_reg"]
reason = "held by the APB side from before apb_req rises until the acknowledge; the core captures them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_rdata[*]_reg", "u_bridge.core_error_reg"]
to = ["u_apb.apb_prdata[*]_reg", "u_apb.apb_pslverr_reg"]
reason = "written by the core at the clk edge at which core_ack rises and held until the request falls, with no reset, so a core reset leaves them as they were; the APB side captures them on the acknowledge after its two-flop synchronizer, two pclk edges or more after they settle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage_reg"]
reason = "core reset, asserted asynchronously and released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage_reg"]
reason = "APB reset, asserted asynchronously and released through the APB side's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst_sync_n_reg"]
reason = "the core's synchronized reset, read on the APB side only through the core-up synchronizer"

# HAND-OFF VIEWS
# make views writes them to build/views, and make update-views copies the small ones to views/.
[[rebuilt]]
committed = "views/flexe_shim.lef"
built = "build/views/flexe_shim.lef"

[[rebuilt]]
committed = "views/flexe_shim_*.lib"
built = "build/views/flexe_shim_*.lib"

[[rebuilt]]
committed = "views/flexe_shim_*.sdc"
built = "build/views/flexe_shim_*.sdc"
