include = "signoff/kalix_mfe.limits.toml"
design = "design.json"

# The layout under judgement; an early look at a placed layout gives -D layout=build/kalix_mfe/place/placed
[vars]
layout = "build/kalix_mfe/final/final"

[files]
synth = "build/kalix_mfe/synth/synth.v"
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
names = ["ahb_htrans[0]", "ahb_hwdata[1*]", "ahb_hwdata[2*]", "ahb_hwdata[3*]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]"]
reason = "AHB-Lite tells NONSEQ from SEQ by htrans[0], which a slave with no bursts needs not read, and CTRL has one writable bit, so hwdata[31:1] are ignored as the interface states"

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

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before the floorplan and the chains are stitched after global placement"

# HAND-OFF VIEWS
# Copied by make views from the last make handoff. A new build must give the same files.
[[rebuilt]]
committed = "views/kalix_mfe.lef"
built = "build/kalix_mfe/handoff/kalix_mfe.lef"

[[rebuilt]]
committed = "views/kalix_mfe_ss.lib"
built = "build/kalix_mfe/handoff/kalix_mfe_ss.lib"

[[rebuilt]]
committed = "views/kalix_mfe_ff.lib"
built = "build/kalix_mfe/handoff/kalix_mfe_ff.lib"

[[rebuilt]]
committed = "views/kalix_mfe_shift_ss.lib"
built = "build/kalix_mfe/handoff/kalix_mfe_shift_ss.lib"

[[rebuilt]]
committed = "views/kalix_mfe_shift_ff.lib"
built = "build/kalix_mfe/handoff/kalix_mfe_shift_ff.lib"

[[rebuilt]]
committed = "views/kalix_mfe_func.sdc"
built = "build/kalix_mfe/handoff/kalix_mfe_func.sdc"

[[rebuilt]]
committed = "views/kalix_mfe_shift.sdc"
built = "build/kalix_mfe/handoff/kalix_mfe_shift.sdc"

[[rebuilt]]
committed = "views/kalix_mfe_pins.csv"
built = "build/kalix_mfe/handoff/kalix_mfe_pins.csv"

[[rebuilt]]
committed = "views/kalix_mfe_scan_chains.csv"
built = "build/kalix_mfe/handoff/kalix_mfe_scan_chains.csv"

[[fault]]
name = "timing_model_off_block"
build = "python3 tests/checks/model_check.py skew --liberty build/kalix_mfe/handoff/kalix_mfe_ss.lib --group west_inputs --check setup --ps 30 --out build/kalix_mfe/handoff/kalix_mfe_ss.lib"
command = "make check-models"
says = "FAIL: func west_inputs SS setup differs by"
needs = ["build/kalix_mfe/final/final.def", "build/kalix_mfe/final/final.spef",
         "build/kalix_mfe/handoff/kalix_mfe_ss.lib", "build/kalix_mfe/handoff/kalix_mfe_ff.lib",
         "build/kalix_mfe/handoff/kalix_mfe_shift_ss.lib", "build/kalix_mfe/handoff/kalix_mfe_shift_ff.lib",
         "build/kalix_mfe/liberty/AO_LVT_SS.lib", "build/kalix_mfe/liberty/AO_LVT_FF.lib",
         "build/kalix_mfe/liberty/AO_SLVT_SS.lib", "build/kalix_mfe/liberty/AO_SLVT_FF.lib",
         "build/kalix_mfe/liberty/OA_LVT_SS.lib", "build/kalix_mfe/liberty/OA_LVT_FF.lib",
         "build/kalix_mfe/liberty/OA_SLVT_SS.lib", "build/kalix_mfe/liberty/OA_SLVT_FF.lib",
         "build/kalix_mfe/liberty/SEQ_LVT_SS.lib", "build/kalix_mfe/liberty/SEQ_LVT_FF.lib",
         "build/kalix_mfe/liberty/SEQ_SLVT_SS.lib", "build/kalix_mfe/liberty/SEQ_SLVT_FF.lib",
         "build/kalix_mfe/liberty/SIMPLE_LVT_SS.lib", "build/kalix_mfe/liberty/SIMPLE_LVT_FF.lib",
         "build/kalix_mfe/liberty/SIMPLE_SLVT_SS.lib", "build/kalix_mfe/liberty/SIMPLE_SLVT_FF.lib"]

# POWER
[power]
workload = "test=workload"

# FAULTS IN THE OWN SIGN-OFF SCRIPTS
# The commands call the scripts directly, or make targets with no layout prerequisite, because the copy's
# sources are newer than its build and make would otherwise remake the layout.
[[fault]]
name = "slice_register_off_site"
build = "python3 tests/faults/damage_layout.py register-off-site --def build/kalix_mfe/final/final.def --table build/kalix_mfe/slices/slice_sites.csv"
command = "python3 tests/checks/slice_check.py --settings flow/config.mk --def build/kalix_mfe/final/final.def --table build/kalix_mfe/slices/slice_sites.csv"
says = "FAIL: every register within 1.0 um of its site"
needs = ["build/kalix_mfe/final/final.def"]

[[fault]]
name = "slice_register_out_of_slice"
build = "python3 tests/faults/damage_layout.py register-out-of-slice --def build/kalix_mfe/final/final.def --table build/kalix_mfe/slices/slice_sites.csv"
command = "python3 tests/checks/slice_check.py --settings flow/config.mk --def build/kalix_mfe/final/final.def --table build/kalix_mfe/slices/slice_sites.csv"
says = "FAIL: every register and its pins inside the rows of its slice"
needs = ["build/kalix_mfe/final/final.def"]

[[fault]]
name = "signal_wire_on_m8"
build = "python3 tests/faults/damage_layout.py signal-wire-m8 --def build/kalix_mfe/final/final.def"
command = "python3 tests/checks/floorplan_check.py --settings flow/config.mk --def build/kalix_mfe/final/final.def --scan-area build/kalix_mfe/scan/scan_area.txt"
says = "FAIL: signal wiring on M1 to M7 only"
needs = ["build/kalix_mfe/final/final.def"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/damage_chain.py cut --netlist build/kalix_mfe/final/final.v --liberty-dir build/kalix_mfe/liberty --chain 6"
command = "make check-scan NETLIST=build/kalix_mfe/final/final.v"
says = "FAIL: chain 6 is one path from scan_in to scan_out"
needs = ["build/kalix_mfe/final/final.v", "build/kalix_mfe/liberty/AO_LVT_SS.lib", "build/kalix_mfe/liberty/AO_SLVT_SS.lib",
         "build/kalix_mfe/liberty/OA_LVT_SS.lib", "build/kalix_mfe/liberty/OA_SLVT_SS.lib", "build/kalix_mfe/liberty/SEQ_LVT_SS.lib",
         "build/kalix_mfe/liberty/SEQ_SLVT_SS.lib", "build/kalix_mfe/liberty/SIMPLE_LVT_SS.lib", "build/kalix_mfe/liberty/SIMPLE_SLVT_SS.lib"]

[[fault]]
name = "scan_chain_reordered"
build = "python3 tests/faults/damage_chain.py reorder --netlist build/kalix_mfe/final/final.v --liberty-dir build/kalix_mfe/liberty --chain 2"
command = "make check-scan NETLIST=build/kalix_mfe/final/final.v"
says = "FAIL: chain 2 starts and ends at the flops that the chain report names"
needs = ["build/kalix_mfe/final/final.v", "build/kalix_mfe/liberty/AO_LVT_SS.lib", "build/kalix_mfe/liberty/AO_SLVT_SS.lib",
         "build/kalix_mfe/liberty/OA_LVT_SS.lib", "build/kalix_mfe/liberty/OA_SLVT_SS.lib", "build/kalix_mfe/liberty/SEQ_LVT_SS.lib",
         "build/kalix_mfe/liberty/SEQ_SLVT_SS.lib", "build/kalix_mfe/liberty/SIMPLE_LVT_SS.lib", "build/kalix_mfe/liberty/SIMPLE_SLVT_SS.lib"]

[[fault]]
name = "slvt_share_over_limit"
build = "python3 tests/faults/damage_layout.py slvt-share --def build/kalix_mfe/final/final.def"
command = "make check-vt DEF=build/kalix_mfe/final/final.def"
says = "over the limit of 25%"
needs = ["build/kalix_mfe/final/final.def"]

[[fault]]
name = "out_valid_unknown_after_reset"
patch = "tests/faults/out_valid_unreset.patch"
command = "make xcheck"
says = "control output unknown after the core reset"
