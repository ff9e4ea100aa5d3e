include = "signoff/kalix_mfe.limits.toml"
name = "kalix_mfe-eco"
design = "eco/design.json"

# The layout of release 1.1, the counter clear carried onto the release 1.0 database
[vars]
layout = "build/kalix_mfe_eco/final/final"

[files]
synth = "build/kalix_mfe_eco/synth/synth.v"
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

# HAND-OFF VIEWS OF RELEASE 1.1
# The views that the ECO changes are committed under views/1.1/, copied by make eco-views from the last make
# eco-handoff. The LEF and the pin table do not change, so the new build is held to the views of release 1.0.
[[rebuilt]]
committed = "views/1.1/kalix_mfe_ss.lib"
built = "build/kalix_mfe_eco/handoff/kalix_mfe_ss.lib"

[[rebuilt]]
committed = "views/1.1/kalix_mfe_ff.lib"
built = "build/kalix_mfe_eco/handoff/kalix_mfe_ff.lib"

[[rebuilt]]
committed = "views/1.1/kalix_mfe_shift_ss.lib"
built = "build/kalix_mfe_eco/handoff/kalix_mfe_shift_ss.lib"

[[rebuilt]]
committed = "views/1.1/kalix_mfe_shift_ff.lib"
built = "build/kalix_mfe_eco/handoff/kalix_mfe_shift_ff.lib"

[[rebuilt]]
committed = "views/1.1/kalix_mfe_func.sdc"
built = "build/kalix_mfe_eco/handoff/kalix_mfe_func.sdc"

[[rebuilt]]
committed = "views/1.1/kalix_mfe_shift.sdc"
built = "build/kalix_mfe_eco/handoff/kalix_mfe_shift.sdc"

[[rebuilt]]
committed = "views/1.1/kalix_mfe_scan_chains.csv"
built = "build/kalix_mfe_eco/handoff/kalix_mfe_scan_chains.csv"

[[rebuilt]]
committed = "views/kalix_mfe.lef"
built = "build/kalix_mfe_eco/handoff/kalix_mfe.lef"

[[rebuilt]]
committed = "views/kalix_mfe_pins.csv"
built = "build/kalix_mfe_eco/handoff/kalix_mfe_pins.csv"

# FROZEN LAYOUT
# The ECO starts from the release 1.0 final layout, which make rebuilds from the same sources.
[frozen]
start = "build/kalix_mfe/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The placement exceptions are the cells of the replaced cones of u_regs.enable_q and u_regs.hrdata_q[0] and [1],
# which drive nothing once the copied cones take over. The clock tree exceptions are the four new flip-flops.
except = ["_053138_", "_053139_", "_053140_", "_053143_", "_053145_", "_053148_", "_053149_", "_053150_", "_053151_", "_053152_", "_082165_",
          "u_regs.clear_pending_q*", "u_regs.ctrl_enable_q*", "u_status_sync.clear_carried_q*", "u_status_sync.clear_sent_q*"]
reason = "a functional ECO: new cells go into free sites with every start cell locked and only the changed nets are routed again; the 11 cells of the three replaced register cones are removed because they drive nothing, and the four new clk_fab flip-flops join existing clock leaves"

# TARGETS OF THE ECO
# Derived in the specification from the count on the release database.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 15

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 360

# POWER
[power]
workload = "test=workload"
