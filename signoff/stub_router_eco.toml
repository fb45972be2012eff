include = "signoff/stub_router.limits.toml"
design = "design.json"

# the flow's folder; -D flow=build/eco_dev judges a copy
[vars]
flow = "build/flow"

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/eco/7_eco.odb"
gds = "$flow/eco/7_eco.gds"

# The leakage recovery only swaps cells between Vt flavours of one footprint. Placement, every wire, via
# and pin, and the logic stay as routed; the implant layers of the swapped cells do change.
[frozen]
start = "$flow/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "leakage recovery by Vt swaps on the closed database"

# the text views that integration takes, committed by make views-commit from a signed-off build; sign-off holds
# them to the views that the run's own build writes
[[rebuilt]]
committed = "views/stub_router.lef"
built = "$flow/views/stub_router.lef"

[[rebuilt]]
committed = "views/stub_router.pins"
built = "$flow/views/stub_router.pins"

[[rebuilt]]
committed = "views/stub_router_SS.lib"
built = "$flow/views/stub_router_SS.lib"

[[rebuilt]]
committed = "views/stub_router_TT.lib"
built = "$flow/views/stub_router_TT.lib"

[[rebuilt]]
committed = "views/stub_router_FF.lib"
built = "$flow/views/stub_router_FF.lib"

[[rebuilt]]
committed = "views/stub_router_func.sdc"
built = "$flow/views/stub_router_func.sdc"

[[rebuilt]]
committed = "views/stub_router_shift.sdc"
built = "$flow/views/stub_router_shift.sdc"
