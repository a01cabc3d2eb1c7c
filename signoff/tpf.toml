include = "signoff/tpf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/tpf.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpf_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# The scan ports are static in functional mode. They keep budgets there so that the first and last flop of every
# chain are constrained: half a core_clk period for the core chains, and the APB budget for chain 0.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
