include = "signoff/kalix_mfe_compact.limits.toml"
name = "kalix_mfe_compact-eco"
design = "access/design.json"

# The layout of release 1.5, the access error flag made on release 1.4's final layout with its spare cells.
# The netlist is the synthesis of the patched RTL, and the design is the patched RTL.
[vars]
layout = "build/kalix_mfe_compact_eco/final/final"

[files]
synth = "build/kalix_mfe_compact_eco/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kalix_mfe_func.sdc"]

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

# HAND-OFF VIEWS OF RELEASE 1.5
# The timing models, the constraints of each mode and the scan chain table of 1.5 are committed under
# views/1.5/, copied by make access-views from the last make access-handoff. 1.5 is a drop-in for 1.4's site,
# so its LEF and pin table are held to 1.4's committed views as well as to their copies under views/1.5/.
[[rebuilt]]
committed = "views/1.5/kalix_mfe_ss.lib"
built = "build/kalix_mfe_compact_eco/handoff/kalix_mfe_ss.lib"

[[rebuilt]]
committed = "views/1.5/kalix_mfe_ff.lib"
built = "build/kalix_mfe_compact_eco/handoff/kalix_mfe_ff.lib"

[[rebuilt]]
committed = "views/1.5/kalix_mfe_shift_ss.lib"
built = "build/kalix_mfe_compact_eco/handoff/kalix_mfe_shift_ss.lib"

[[rebuilt]]
committed = "views/1.5/kalix_mfe_shift_ff.lib"
built = "build/kalix_mfe_compact_eco/handoff/kalix_mfe_shift_ff.lib"

[[rebuilt]]
committed = "views/1.5/kalix_mfe_func.sdc"
built = "build/kalix_mfe_compact_eco/handoff/kalix_mfe_func.sdc"

[[rebuilt]]
committed = "views/1.5/kalix_mfe_shift.sdc"
built = "build/kalix_mfe_compact_eco/handoff/kalix_mfe_shift.sdc"

[[rebuilt]]
committed = "views/1.5/kalix_mfe_scan_chains.csv"
built = "build/kalix_mfe_compact_eco/handoff/kalix_mfe_scan_chains.csv"

[[rebuilt]]
committed = "views/1.5/kalix_mfe.lef"
built = "build/kalix_mfe_compact_eco/handoff/kalix_mfe.lef"

[[rebuilt]]
committed = "views/1.5/kalix_mfe_pins.csv"
built = "build/kalix_mfe_compact_eco/handoff/kalix_mfe_pins.csv"

[[rebuilt]]
committed = "views/1.4/kalix_mfe.lef"
built = "build/kalix_mfe_compact_eco/handoff/kalix_mfe.lef"

[[rebuilt]]
committed = "views/1.4/kalix_mfe_pins.csv"
built = "build/kalix_mfe_compact_eco/handoff/kalix_mfe_pins.csv"

# FROZEN LAYOUT
# The change starts from the release 1.4 final layout, which make rebuilds from the same sources. The base
# layers and the power grid's layers are held, so only the wires and vias of M1 to M7 may differ.
[frozen]
start = "build/kalix_mfe_compact/final/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change: spare cells of 1.4 are connected on signal metal and vias, and no cell, fill or supply wire changes"

# TARGETS OF THE ECO
# From the count on the release 1.4 database: six spare cells of one cluster are connected, and the six new
# nets and the nine nets that gain or lose a pin are routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 15

# FAULTS IN THE OWN SIGN-OFF SCRIPTS, ON THE LAYOUT OF 1.5
# The commands call the scripts directly, or make targets with no layout prerequisite, because the copy's
# sources are newer than its build and make would otherwise remake the layout.
[[fault]]
name = "slice_register_off_site"
build = "python3 tests/faults/damage_layout.py register-off-site --def build/kalix_mfe_compact_eco/final/final.def --table build/kalix_mfe_compact/slices/slice_sites.csv"
command = "python3 tests/checks/slice_check.py --settings flow/config_compact_eco.mk --def build/kalix_mfe_compact_eco/final/final.def --table build/kalix_mfe_compact/slices/slice_sites.csv"
says = "FAIL: every register within 1.0 um of its site"
needs = ["build/kalix_mfe_compact_eco/final/final.def", "build/kalix_mfe_compact/slices/slice_sites.csv"]

[[fault]]
name = "signal_wire_on_m8"
build = "python3 tests/faults/damage_layout.py signal-wire-m8 --def build/kalix_mfe_compact_eco/final/final.def"
command = "python3 tests/checks/floorplan_check.py --settings flow/config_compact_eco.mk --def build/kalix_mfe_compact_eco/final/final.def --scan-area build/kalix_mfe_compact/scan/scan_area.txt"
says = "FAIL: signal wiring on M1 to M7 only"
needs = ["build/kalix_mfe_compact_eco/final/final.def", "build/kalix_mfe_compact/scan/scan_area.txt"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/damage_chain.py cut --netlist build/kalix_mfe_compact_eco/final/final.v --liberty-dir build/kalix_mfe/liberty --chain 6"
command = "make check-scan NETLIST=build/kalix_mfe_compact_eco/final/final.v SCAN_CHAIN_REPORT=build/kalix_mfe_compact_eco/eco/scan_chains.txt SCAN_CHECK_DIR=build/kalix_mfe_compact_eco/checks/scan_fault SCAN_SETTINGS=flow/config_compact_eco.mk"
says = "FAIL: chain 6 is one path from scan_in to scan_out"
needs = ["build/kalix_mfe_compact_eco/final/final.v", "build/kalix_mfe_compact_eco/eco/scan_chains.txt", "build/kalix_mfe/liberty/AO_LVT_SS.lib", "build/kalix_mfe/liberty/AO_SLVT_SS.lib", "build/kalix_mfe/liberty/OA_LVT_SS.lib", "build/kalix_mfe/liberty/OA_SLVT_SS.lib", "build/kalix_mfe/liberty/SEQ_LVT_SS.lib", "build/kalix_mfe/liberty/SEQ_SLVT_SS.lib", "build/kalix_mfe/liberty/SIMPLE_LVT_SS.lib", "build/kalix_mfe/liberty/SIMPLE_SLVT_SS.lib"]

[[fault]]
name = "slvt_share_over_limit"
build = "python3 tests/faults/damage_layout.py slvt-share --def build/kalix_mfe_compact_eco/final/final.def"
command = "make check-vt DEF=build/kalix_mfe_compact_eco/final/final.def VT_CHECK_DIR=build/kalix_mfe_compact_eco/checks/vt_fault"
says = "over the limit of 25%"
needs = ["build/kalix_mfe_compact_eco/final/final.def"]

[[fault]]
name = "timing_model_off_block"
build = "python3 tests/checks/model_check.py skew --liberty build/kalix_mfe_compact_eco/handoff/kalix_mfe_ss.lib --group west_inputs --check setup --ps 30 --out build/kalix_mfe_compact_eco/handoff/kalix_mfe_ss.lib"
command = "make access-check-models"
says = "FAIL: func west_inputs SS setup differs by"
needs = ["build/kalix_mfe_compact_eco/final/final.def", "build/kalix_mfe_compact_eco/final/final.spef",
         "build/kalix_mfe_compact_eco/handoff/kalix_mfe_ss.lib", "build/kalix_mfe_compact_eco/handoff/kalix_mfe_ff.lib",
         "build/kalix_mfe_compact_eco/handoff/kalix_mfe_shift_ss.lib", "build/kalix_mfe_compact_eco/handoff/kalix_mfe_shift_ff.lib",
         "build/kalix_mfe/liberty/AO_LVT_SS.lib", "build/kalix_mfe/liberty/AO_LVT_FF.lib", "build/kalix_mfe/liberty/AO_SLVT_SS.lib", "build/kalix_mfe/liberty/AO_SLVT_FF.lib", "build/kalix_mfe/liberty/OA_LVT_SS.lib", "build/kalix_mfe/liberty/OA_LVT_FF.lib", "build/kalix_mfe/liberty/OA_SLVT_SS.lib", "build/kalix_mfe/liberty/OA_SLVT_FF.lib", "build/kalix_mfe/liberty/SEQ_LVT_SS.lib", "build/kalix_mfe/liberty/SEQ_LVT_FF.lib", "build/kalix_mfe/liberty/SEQ_SLVT_SS.lib", "build/kalix_mfe/liberty/SEQ_SLVT_FF.lib", "build/kalix_mfe/liberty/SIMPLE_LVT_SS.lib", "build/kalix_mfe/liberty/SIMPLE_LVT_FF.lib", "build/kalix_mfe/liberty/SIMPLE_SLVT_SS.lib", "build/kalix_mfe/liberty/SIMPLE_SLVT_FF.lib"]

[[fault]]
name = "spare_input_untied"
build = "python3 tests/faults/damage_layout.py spare-untied --cluster 02_14 --def build/kalix_mfe_compact_eco/final/final.def"
command = "python3 tests/checks/spare_check.py --settings flow/config_compact_eco.mk --def build/kalix_mfe_compact_eco/final/final.def"
says = "FAIL: ties: every spare input but the flip-flop clock on its cluster's tie net"
needs = ["build/kalix_mfe_compact_eco/final/final.def"]

# A used spare with one input left on its tie net, as a change that missed a connection would leave it.
[[fault]]
name = "used_spare_left_tied"
build = "python3 tests/faults/damage_layout.py spare-retied --pin spare_01_14_xor2/B --def build/kalix_mfe_compact_eco/final/final.def"
command = "python3 tests/checks/spare_check.py --settings flow/config_compact_eco.mk --def build/kalix_mfe_compact_eco/final/final.def"
says = "FAIL: used: every listed pin on its listed net"
needs = ["build/kalix_mfe_compact_eco/final/final.def"]

[[fault]]
name = "out_valid_unknown_after_reset"
patch = "tests/faults/out_valid_unreset.patch"
command = "make access-xcheck"
says = "control output unknown after the core reset"

# POWER
[power]
workload = "test=workload"
