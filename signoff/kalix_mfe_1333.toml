include = "signoff/kalix_mfe_1333.limits.toml"
name = "kalix_mfe_1333"
design = "grade/design.json"

# The layout of speed grade 1333, release 1.1's function with clk_core at 750 ps
[vars]
layout = "build/kalix_mfe_1333/final/final"

[files]
synth = "build/kalix_mfe_1333/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kalix_mfe_1333_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalix_mfe_shift.sdc", "constraints/kalix_mfe_shift_gates.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

# SCAN OUTPUTS IN FUNCTIONAL USE
# Nothing samples scan_out in functional use, but each stitched port follows the last flop of its chain,
# so it takes the budget of the reset beside it on the south edge.
[[timing.port]]
name = ["scan_out[8]"]
modes = ["func"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[2*]", "ahb_hwdata[3*]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]"]
reason = "AHB-Lite tells NONSEQ from SEQ by htrans[0], which a slave with no bursts needs not read, and CTRL has two writable bits, so hwdata[31:2] are ignored as the interface states"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "every reset is synchronous and every clock gate opens on scan_en, so the block needs no test-mode select; the port stays for the MSM core's common scan interface"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable_q", "u_status_sync.acknowledge_q", "u_status_sync.request_q"]
reason = "the enable and the two handshake levels each cross through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_status_sync.u_sync_core_reset.meta_q"]
reason = "the raw core reset reaches clk_fab through its own synchronizer for STATUS[0]"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.snapshot_q"]
reason = "the snapshot words load only on a capture and stay stable until the acknowledge has crossed and the copy is made"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.clear_carried_q"]
reason = "the counter clear is read by the core only in a capture, which follows from the request synchronizer, and the flag loads only at a raise of the request and stays stable until the next raise"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before the floorplan and the chains are stitched after global placement"

# HAND-OFF VIEWS OF THE GRADE
# The timing models, the constraints of each mode and the scan chain table of the grade are committed under
# views/1333/, copied by make grade-views from the last make grade-handoff. The grade drops into the site of
# release 1.0, so its LEF and pin table are held to the views of release 1.0.
[[rebuilt]]
committed = "views/1333/kalix_mfe_ss.lib"
built = "build/kalix_mfe_1333/handoff/kalix_mfe_ss.lib"

[[rebuilt]]
committed = "views/1333/kalix_mfe_ff.lib"
built = "build/kalix_mfe_1333/handoff/kalix_mfe_ff.lib"

[[rebuilt]]
committed = "views/1333/kalix_mfe_shift_ss.lib"
built = "build/kalix_mfe_1333/handoff/kalix_mfe_shift_ss.lib"

[[rebuilt]]
committed = "views/1333/kalix_mfe_shift_ff.lib"
built = "build/kalix_mfe_1333/handoff/kalix_mfe_shift_ff.lib"

[[rebuilt]]
committed = "views/1333/kalix_mfe_func.sdc"
built = "build/kalix_mfe_1333/handoff/kalix_mfe_func.sdc"

[[rebuilt]]
committed = "views/1333/kalix_mfe_shift.sdc"
built = "build/kalix_mfe_1333/handoff/kalix_mfe_shift.sdc"

[[rebuilt]]
committed = "views/1333/kalix_mfe_scan_chains.csv"
built = "build/kalix_mfe_1333/handoff/kalix_mfe_scan_chains.csv"

[[rebuilt]]
committed = "views/kalix_mfe.lef"
built = "build/kalix_mfe_1333/handoff/kalix_mfe.lef"

[[rebuilt]]
committed = "views/kalix_mfe_pins.csv"
built = "build/kalix_mfe_1333/handoff/kalix_mfe_pins.csv"

# FAULTS IN THE OWN SIGN-OFF SCRIPTS, ON THE GRADE'S LAYOUT
# The commands call the scripts directly, or make targets with no layout prerequisite, because the copy's
# sources are newer than its build and make would otherwise remake the layout.
[[fault]]
name = "slice_register_off_site"
build = "python3 tests/faults/damage_layout.py register-off-site --def build/kalix_mfe_1333/final/final.def --table build/kalix_mfe_1333/slices/slice_sites.csv"
command = "python3 tests/checks/slice_check.py --settings flow/config.mk --def build/kalix_mfe_1333/final/final.def --table build/kalix_mfe_1333/slices/slice_sites.csv"
says = "FAIL: every register within 1.0 um of its site"
needs = ["build/kalix_mfe_1333/final/final.def", "build/kalix_mfe_1333/slices/slice_sites.csv"]

[[fault]]
name = "signal_wire_on_m8"
build = "python3 tests/faults/damage_layout.py signal-wire-m8 --def build/kalix_mfe_1333/final/final.def"
command = "python3 tests/checks/floorplan_check.py --settings flow/config.mk --def build/kalix_mfe_1333/final/final.def --scan-area build/kalix_mfe_1333/scan/scan_area.txt"
says = "FAIL: signal wiring on M1 to M7 only"
needs = ["build/kalix_mfe_1333/final/final.def", "build/kalix_mfe_1333/scan/scan_area.txt"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/damage_chain.py cut --netlist build/kalix_mfe_1333/final/final.v --liberty-dir build/kalix_mfe/liberty --chain 6"
command = "make check-scan NETLIST=build/kalix_mfe_1333/final/final.v SCAN_CHAIN_REPORT=build/kalix_mfe_1333/cts/scan_chains.txt SCAN_CHECK_DIR=build/kalix_mfe_1333/checks/scan_fault"
says = "FAIL: chain 6 is one path from scan_in to scan_out"
needs = ["build/kalix_mfe_1333/final/final.v", "build/kalix_mfe_1333/cts/scan_chains.txt", "build/kalix_mfe/liberty/AO_LVT_SS.lib", "build/kalix_mfe/liberty/AO_SLVT_SS.lib", "build/kalix_mfe/liberty/OA_LVT_SS.lib", "build/kalix_mfe/liberty/OA_SLVT_SS.lib", "build/kalix_mfe/liberty/SEQ_LVT_SS.lib", "build/kalix_mfe/liberty/SEQ_SLVT_SS.lib", "build/kalix_mfe/liberty/SIMPLE_LVT_SS.lib", "build/kalix_mfe/liberty/SIMPLE_SLVT_SS.lib"]

[[fault]]
name = "slvt_share_over_limit"
build = "python3 tests/faults/damage_layout.py slvt-share --def build/kalix_mfe_1333/final/final.def"
command = "make check-vt DEF=build/kalix_mfe_1333/final/final.def VT_CHECK_DIR=build/kalix_mfe_1333/checks/vt_fault"
says = "over the limit of 25%"
needs = ["build/kalix_mfe_1333/final/final.def"]

[[fault]]
name = "timing_model_off_block"
build = "python3 tests/checks/model_check.py skew --liberty build/kalix_mfe_1333/handoff/kalix_mfe_ss.lib --group west_inputs --check setup --ps 30 --out build/kalix_mfe_1333/handoff/kalix_mfe_ss.lib"
command = "make grade-check-models"
says = "FAIL: func west_inputs SS setup differs by"
needs = ["build/kalix_mfe_1333/final/final.def", "build/kalix_mfe_1333/final/final.spef",
         "build/kalix_mfe_1333/handoff/kalix_mfe_ss.lib", "build/kalix_mfe_1333/handoff/kalix_mfe_ff.lib",
         "build/kalix_mfe_1333/handoff/kalix_mfe_shift_ss.lib", "build/kalix_mfe_1333/handoff/kalix_mfe_shift_ff.lib",
         "build/kalix_mfe/liberty/AO_LVT_SS.lib", "build/kalix_mfe/liberty/AO_LVT_FF.lib", "build/kalix_mfe/liberty/AO_SLVT_SS.lib", "build/kalix_mfe/liberty/AO_SLVT_FF.lib", "build/kalix_mfe/liberty/OA_LVT_SS.lib", "build/kalix_mfe/liberty/OA_LVT_FF.lib", "build/kalix_mfe/liberty/OA_SLVT_SS.lib", "build/kalix_mfe/liberty/OA_SLVT_FF.lib", "build/kalix_mfe/liberty/SEQ_LVT_SS.lib", "build/kalix_mfe/liberty/SEQ_LVT_FF.lib", "build/kalix_mfe/liberty/SEQ_SLVT_SS.lib", "build/kalix_mfe/liberty/SEQ_SLVT_FF.lib", "build/kalix_mfe/liberty/SIMPLE_LVT_SS.lib", "build/kalix_mfe/liberty/SIMPLE_LVT_FF.lib", "build/kalix_mfe/liberty/SIMPLE_SLVT_SS.lib", "build/kalix_mfe/liberty/SIMPLE_SLVT_FF.lib"]

[[fault]]
name = "out_valid_unknown_after_reset"
patch = "tests/faults/out_valid_unreset.patch"
command = "make grade-xcheck"
says = "control output unknown after the core reset"

# POWER
[power]
workload = "test=workload"
