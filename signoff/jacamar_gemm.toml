include = "signoff/jacamar_gemm.limits.toml"
design = "designs/jacamar_gemm.json"

[files]
synth = "build/jacamar_gemm/synth.v"
odb = "build/jacamar_gemm/final.odb"
gds = "build/jacamar_gemm/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/jacamar_gemm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jacamar_gemm_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location in layout, and the RTL ties the scan outputs low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs and pass through two-flop synchronizers on their own clocks"
