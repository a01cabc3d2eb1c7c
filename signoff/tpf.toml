include = "signoff/tpf.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/layout"

[files]
synth = "build/synth/tpf.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["quad_data[0]", "quad_data[1]", "quad_data[2]", "quad_data[3]", "quad_data[4]", "quad_data[5]", "quad_data[6]", "quad_data[7]", "quad_data[20]", "quad_data[21]", "quad_data[22]", "quad_data[23]", "quad_data[24]", "quad_data[25]", "quad_data[26]", "quad_data[27]", "quad_data[28]", "quad_data[29]", "quad_data[48]", "quad_data[49]", "quad_data[50]", "quad_data[51]", "quad_data[52]", "quad_data[53]", "quad_data[54]", "quad_data[55]", "quad_data[56]", "quad_data[57]", "quad_data[148]", "quad_data[149]", "quad_data[150]", "quad_data[151]"]
reason = "quad fields that the prefetcher does not use: the sequence number, the texel fractions and the texel bits below one block of U and V, and the LOD fraction"

# POWER
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.stable"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_sync.meta", "u_apb_reset_sync.stable"]
modes = ["func"]
reason = "the APB reset asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "in shift mode the reset ports bypass the synchronizers, and both resets are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.cfg_req", "u_regs.cfg_ack", "u_regs.core_alive"]
reason = "the request and acknowledge levels of the four-phase APB handshake, and the core's out-of-reset level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.cfg_addr", "u_apb_bridge.cfg_wdata", "u_apb_bridge.cfg_write"]
reason = "held stable from before the request rises until the acknowledge has been seen; the core reads them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_rdata", "u_regs.cfg_err"]
reason = "held from the acknowledge until the request falls; the bridge loads them only when its acknowledge synchronizer rises"

# FAULTS
# Each of our own checks is given a fault of the kind that it exists to find. A build step damages sign-off's
# copy of a built file in place, by a relative path, so the real build folder is never written.
[[fault]]
name = "scan_link_skipped"
build = "python3 tests/faults/skip_scan_flop.py build/layout/final.v build/layout/scan_chains.txt build/layout/final.v"
command = "make scan-sim SCAN_NETLIST=build/layout/final.v"
says = "bits wrong"
needs = ["build/layout/final.v"]

[[fault]]
name = "fill_count_without_reset"
patch = "tests/faults/fill_count_no_reset.patch"
command = "make xcheck"
says = "unknown control output"

# The copy lacks the earlier layout stages, so make must not remake the final database (-o), and the report
# must run again on the damaged parasitics (-W).
[[fault]]
name = "clock_leaf_overloaded"
build = "python3 tests/faults/heavy_clock_leaf.py build/layout/final.spef build/layout/final.spef"
command = "make -o build/layout/final.odb -W build/layout/final.odb clock-report"
says = "core_clk: sink slew"
needs = ["build/layout/final.odb", "build/layout/final.spef"]

[[fault]]
name = "slvt_everywhere"
build = "python3 tests/faults/slvt_swap.py build/layout/final.v build/layout/final.v"
command = "make slvt-share SLVT_INPUT=build/layout/final.v"
says = "FAIL slvt-share"
needs = ["build/layout/final.v"]

[[fault]]
name = "bank_in_channel"
build = "python3 tests/faults/bank_in_channel.py build/layout/place.def build/layout/place.def"
command = "make -o build/layout/place.odb check-floorplan"
says = "bank channel"
needs = ["build/layout/place.def"]

# HAND-OFF VIEWS
# make views-commit copies these from the views just built.
[[rebuilt]]
committed = "views/tpf.lef"
built = "build/views/tpf.lef"

[[rebuilt]]
committed = "views/tpf_*.lib"
built = "build/views/tpf_*.lib"
