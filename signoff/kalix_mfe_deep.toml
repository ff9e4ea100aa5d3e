include = "signoff/kalix_mfe_deep.limits.toml"
name = "kalix_mfe_deep"
design = "deep/design.json"

# The layout of release 1.6, release 1.5's function with 256 slots on five fakeram7_256x256 in an outline
# of its own. The netlist is the synthesis of the patched sources.
[vars]
layout = "build/kalix_mfe_deep/final/final"

[files]
synth = "build/kalix_mfe_deep/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kalix_mfe_deep_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalix_mfe_deep_shift.sdc", "constraints/kalix_mfe_shift_gates.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["build/kalix_mfe_deep/src/tb/fakeram7_256x256.sv"]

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
reason = "every reset is synchronous, the unit clock gates open on scan_en and the SRAM clock gates close on it, so the block needs no test-mode select; the port stays for the MSM core's common scan interface"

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

# HAND-OFF VIEWS OF RELEASE 1.6
# The timing models, the constraints of each mode, the scan chain table, the LEF and the pin table of 1.6
# are committed under views/1.6/, copied by make deep-views from the last make deep-handoff. Release 1.6 is
# a derivative for a new site, so its LEF, which holds the outline, and its pin table are its own.
[[rebuilt]]
committed = "views/1.6/kalix_mfe_ss.lib"
built = "build/kalix_mfe_deep/handoff/kalix_mfe_ss.lib"

[[rebuilt]]
committed = "views/1.6/kalix_mfe_ff.lib"
built = "build/kalix_mfe_deep/handoff/kalix_mfe_ff.lib"

[[rebuilt]]
committed = "views/1.6/kalix_mfe_shift_ss.lib"
built = "build/kalix_mfe_deep/handoff/kalix_mfe_shift_ss.lib"

[[rebuilt]]
committed = "views/1.6/kalix_mfe_shift_ff.lib"
built = "build/kalix_mfe_deep/handoff/kalix_mfe_shift_ff.lib"

[[rebuilt]]
committed = "views/1.6/kalix_mfe_func.sdc"
built = "build/kalix_mfe_deep/handoff/kalix_mfe_func.sdc"

[[rebuilt]]
committed = "views/1.6/kalix_mfe_shift.sdc"
built = "build/kalix_mfe_deep/handoff/kalix_mfe_shift.sdc"

[[rebuilt]]
committed = "views/1.6/kalix_mfe_scan_chains.csv"
built = "build/kalix_mfe_deep/handoff/kalix_mfe_scan_chains.csv"

[[rebuilt]]
committed = "views/1.6/kalix_mfe.lef"
built = "build/kalix_mfe_deep/handoff/kalix_mfe.lef"

[[rebuilt]]
committed = "views/1.6/kalix_mfe_pins.csv"
built = "build/kalix_mfe_deep/handoff/kalix_mfe_pins.csv"

# FAULTS IN THE OWN SIGN-OFF SCRIPTS, ON THE LAYOUT OF 1.6
# The commands call the scripts directly, or make targets with no layout prerequisite, because the copy's
# sources are newer than its build and make would otherwise remake the layout.
[[fault]]
name = "slice_register_off_site"
build = "python3 tests/faults/damage_layout.py register-off-site --def build/kalix_mfe_deep/final/final.def --table build/kalix_mfe_deep/slices/slice_sites.csv"
command = "python3 tests/checks/slice_check.py --settings flow/config_deep.mk --def build/kalix_mfe_deep/final/final.def --table build/kalix_mfe_deep/slices/slice_sites.csv"
says = "FAIL: every register within 1.0 um of its site"
needs = ["build/kalix_mfe_deep/final/final.def", "build/kalix_mfe_deep/slices/slice_sites.csv"]

[[fault]]
name = "signal_wire_on_m8"
build = "python3 tests/faults/damage_layout.py signal-wire-m8 --def build/kalix_mfe_deep/final/final.def"
command = "python3 tests/checks/floorplan_check.py --settings flow/config_deep.mk --def build/kalix_mfe_deep/final/final.def --scan-area build/kalix_mfe_deep/scan/scan_area.txt"
says = "FAIL: signal wiring on M1 to M7 only"
needs = ["build/kalix_mfe_deep/final/final.def", "build/kalix_mfe_deep/scan/scan_area.txt"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/damage_chain.py cut --netlist build/kalix_mfe_deep/final/final.v --liberty-dir build/kalix_mfe/liberty --chain 6"
command = "make deep-check-scan DP_SCAN_DIR=build/kalix_mfe_deep/checks/scan_fault"
says = "FAIL: chain 6 is one path from scan_in to scan_out"
needs = ["build/kalix_mfe_deep/final/final.v", "build/kalix_mfe_deep/cts/scan_chains.txt", "build/kalix_mfe/liberty/AO_LVT_SS.lib", "build/kalix_mfe/liberty/AO_SLVT_SS.lib", "build/kalix_mfe/liberty/OA_LVT_SS.lib", "build/kalix_mfe/liberty/OA_SLVT_SS.lib", "build/kalix_mfe/liberty/SEQ_LVT_SS.lib", "build/kalix_mfe/liberty/SEQ_SLVT_SS.lib", "build/kalix_mfe/liberty/SIMPLE_LVT_SS.lib", "build/kalix_mfe/liberty/SIMPLE_SLVT_SS.lib"]

[[fault]]
name = "slvt_share_over_limit"
build = "python3 tests/faults/damage_layout.py slvt-share --def build/kalix_mfe_deep/final/final.def"
command = "make deep-check-vt DP_VT_DIR=build/kalix_mfe_deep/checks/vt_fault"
says = "over the limit of 25%"
needs = ["build/kalix_mfe_deep/final/final.def"]

[[fault]]
name = "timing_model_off_block"
build = "python3 tests/checks/model_check.py skew --liberty build/kalix_mfe_deep/handoff/kalix_mfe_ss.lib --group west_inputs --check setup --ps 30 --out build/kalix_mfe_deep/handoff/kalix_mfe_ss.lib"
command = "make deep-check-models"
says = "FAIL: func west_inputs SS setup differs by"
needs = ["build/kalix_mfe_deep/final/final.def", "build/kalix_mfe_deep/final/final.spef",
         "build/kalix_mfe_deep/handoff/kalix_mfe_ss.lib", "build/kalix_mfe_deep/handoff/kalix_mfe_ff.lib",
         "build/kalix_mfe_deep/handoff/kalix_mfe_shift_ss.lib", "build/kalix_mfe_deep/handoff/kalix_mfe_shift_ff.lib",
         "build/kalix_mfe/liberty/AO_LVT_SS.lib", "build/kalix_mfe/liberty/AO_LVT_FF.lib", "build/kalix_mfe/liberty/AO_SLVT_SS.lib", "build/kalix_mfe/liberty/AO_SLVT_FF.lib", "build/kalix_mfe/liberty/OA_LVT_SS.lib", "build/kalix_mfe/liberty/OA_LVT_FF.lib", "build/kalix_mfe/liberty/OA_SLVT_SS.lib", "build/kalix_mfe/liberty/OA_SLVT_FF.lib", "build/kalix_mfe/liberty/SEQ_LVT_SS.lib", "build/kalix_mfe/liberty/SEQ_LVT_FF.lib", "build/kalix_mfe/liberty/SEQ_SLVT_SS.lib", "build/kalix_mfe/liberty/SEQ_SLVT_FF.lib", "build/kalix_mfe/liberty/SIMPLE_LVT_SS.lib", "build/kalix_mfe/liberty/SIMPLE_LVT_FF.lib", "build/kalix_mfe/liberty/SIMPLE_SLVT_SS.lib", "build/kalix_mfe/liberty/SIMPLE_SLVT_FF.lib"]

[[fault]]
name = "spare_input_untied"
build = "python3 tests/faults/damage_layout.py spare-untied --def build/kalix_mfe_deep/final/final.def"
command = "python3 tests/checks/spare_check.py --settings flow/config_deep.mk --def build/kalix_mfe_deep/final/final.def"
says = "FAIL: ties: every spare input but the flip-flop clock on its cluster's tie net"
needs = ["build/kalix_mfe_deep/final/final.def"]

[[fault]]
name = "inner_column_gap_12um"
build = "python3 tests/faults/damage_layout.py macro-west --macro d --um 12 --def build/kalix_mfe_deep/final/final.def"
command = "python3 tests/checks/floorplan_check.py --settings flow/config_deep.mk --def build/kalix_mfe_deep/final/final.def --scan-area build/kalix_mfe_deep/scan/scan_area.txt"
says = "FAIL: D column has"
needs = ["build/kalix_mfe_deep/final/final.def", "build/kalix_mfe_deep/scan/scan_area.txt"]

[[fault]]
name = "out_valid_unknown_after_reset"
patch = "tests/faults/out_valid_unreset.patch"
command = "make deep-xcheck"
says = "control output unknown after the core reset"

# POWER
[power]
workload = "test=workload"
