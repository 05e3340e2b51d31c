include = "signoff/tomball_snd.limits.toml"
design = "design.json"

[files]
synth = "build/tomball_snd/synth/synth.v"
odb = "build/tomball_snd/final/final.odb"
gds = "build/tomball_snd/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional mode are the specification's own budgets: 30% of their clock, as in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan and placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets are asynchronous pins, each synchronized in its own domain"

[[fault]]
patch = "tests/faults/xreset_core_ready.patch"
command = "scripts/xreset.sh"
says = "XRESET FAIL"
