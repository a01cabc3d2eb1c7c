include = "signoff/tpf_e0.limits.toml"
design = "designs/tpf_e0.json"
patience = 3

[vars]
layout = "build/e0/layout"
start = "build/c0/layout"
kit = "build/kit"

[files]
synth = "build/e0/synth/tpf.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# DROP-IN FOR REVISION C
# Revision E keeps the compact derivative's ports, pin shapes, pin order and outline.
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# CORNERS
# The revised kit times every corner. Its SLVT sequential library holds no cell and is left out.
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tpf_e0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpf_e0_shift.sdc"]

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
reason = "scan flops are swapped in after the floorplan; the spare flops are added and the chains are stitched after the first global placement"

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

# EXTRA BENCH
# Directed runs for five mutants of the new enables that the locked bench never reaches: a counter cleared above
# its low byte, an invalidate of line valid rows 240 to 255, and slot 0's age against an upper slot. The epoch run
# checks the redirect behaviour after a reset from a random start.
[[extra_bench]]
top = "tpf_e0_extra_tb"
files = ["build/e0/src/tb/cells/AO22x1_ASAP7_75t_L.v", "build/e0/src/tb/cells/ICGx1_ASAP7_75t_L.v",
         "build/e0/src/tb/macros/fakeram_256x128.v", "build/e0/src/tb/macros/fakeram7_64x28.v",
         "build/e0/src/tb/macros/fakeregfile_128x64.v", "build/e0/src/tb/tpf_tb_pkg.sv",
         "tests/extra/tpf_e0_extra_tb.sv"]
plusargs = ["+test=counter_clear", "+test=line_invalidate", "+test=age_order",
            "+test=epoch_reset +seed=4 +verilator+rand+reset+2 +verilator+seed+41"]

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
# The level's own checks, each given the fault that it exists to find, on sign-off's copy of a built file.
[[fault]]
name = "scan_link_skipped"
build = "python3 tests/faults/skip_scan_flop.py build/e0/layout/final.v build/e0/layout/scan_chains.txt build/e0/layout/final.v"
command = "make scan-sim SCAN_NETLIST=build/e0/layout/final.v SCAN_CHAINS=build/e0/layout/scan_chains.txt OWN_BUILD=build/e0/ownchecks"
says = "bits wrong"
needs = ["build/e0/layout/final.v", "build/e0/layout/scan_chains.txt"]

[[fault]]
name = "request_valid_undriven"
build = "python3 tests/faults/float_control_output.py build/e0/layout/final.v build/e0/layout/final.v"
command = "make xcheck-netlist XCHECK_NETLIST=build/e0/layout/final.v SIM_ROOT=build/e0/src OWN_BUILD=build/e0/ownchecks"
says = "unknown control output"
needs = ["build/e0/layout/final.v", "build/e0/src/tb/*"]

[[fault]]
name = "clock_leaf_overloaded"
build = "python3 tests/faults/heavy_clock_leaf.py build/e0/layout/final.spef build/e0/layout/final.spef"
command = "make -o build/e0/layout/final.odb -W build/e0/layout/final.odb clock-report LEVEL=tpf_e0 LAYOUT_BUILD=build/e0/layout PLATFORM_DIR=build/kit LAYOUT_SDC=constraints/tpf_e0_func.sdc LAYOUT_SHIFT_SDC=constraints/tpf_e0_shift.sdc"
says = "core_clk: sink slew"
needs = ["build/e0/layout/final.odb", "build/e0/layout/final.spef", "build/kit/*"]

[[fault]]
name = "read_bit_inverted"
build = "python3 tests/faults/invert_read_bit.py build/e0/layout/final.v build/e0/layout/final.v"
command = "make equiv-final LEVEL=tpf_e0 BUILD_DIR=build/e0 SYNTH_DIR=build/e0/synth SYNTH_KIT=build/kit LAYOUT_BUILD=build/e0/layout SYNTH_RTL='build/e0/src/rtl/*.sv' -o build/e0/layout/final.odb -o build/e0/synth/tpf.v"
says = "NOT-EQUIVALENT"
needs = ["build/e0/layout/final.v", "build/e0/synth/tpf.v", "build/e0/synth/stages/*", "build/e0/src/rtl/*", "build/kit/*"]

[[fault]]
name = "xp33_gate_in_netlist"
build = "python3 tests/faults/plant_banned_cell.py build/e0/layout/final.v build/e0/layout/final.v"
command = "make banned-cells BANNED_NETLIST=build/e0/layout/final.v"
says = "FAIL banned-cells: 1 banned"
needs = ["build/e0/layout/final.v"]

[[fault]]
name = "slvt_everywhere"
build = "python3 tests/faults/slvt_swap.py build/e0/layout/final.v build/e0/layout/final.v"
command = "make slvt-share SLVT_INPUT=build/e0/layout/final.v"
says = "FAIL slvt-share"
needs = ["build/e0/layout/final.v"]

[[fault]]
name = "spare_group_missing"
build = "python3 tests/faults/drop_spare_group.py build/e0/layout/final.def build/e0/layout/final.def"
command = "make spare-report SPARE_DEF=build/e0/layout/final.def SPARE_SETTINGS=flow/levels/tpf_e0.tcl"
says = "FAIL spare-report"
needs = ["build/e0/layout/final.def"]

[[fault]]
name = "fill_pin_over_west_logic"
build = "python3 tests/faults/pin_out_of_span.py build/e0/layout/place.def build/e0/layout/place.def"
command = "make floorplan-rules LEVEL=tpf_e0 LAYOUT_BUILD=build/e0/layout"
says = "outside its span"
needs = ["build/e0/layout/place.def", "build/e0/layout/scan_chains.txt"]

# The unit proofs against revision B1, given one descriptor write a cycle late in the level's source copy.
[[fault]]
name = "descriptor_write_late"
build = "python3 tests/faults/late_desc_write.py build/e0/src build/e0/src"
command = "make e0-equiv-units"
says = "NOT-EQUIVALENT"
needs = ["build/e0/src/rtl/*", "build/b1/src/rtl/*", "build/kit/*"]

# HAND-OFF VIEWS
# make e0-views-commit copies these from the views just built.
[[rebuilt]]
committed = "views/e0/tpf.lef"
built = "build/e0/views/tpf.lef"

[[rebuilt]]
committed = "views/e0/tpf_*.lib"
built = "build/e0/views/tpf_*.lib"
