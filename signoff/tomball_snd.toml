include = "signoff/tomball_snd.limits.toml"
design = "design.json"
# about 110,000 cells after the tree and hold repair
patience = 4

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

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_sync.reset_out_n", "u_registers.abort_ack", "u_registers.abort_request", "u_registers.armed_level", "u_registers.core_ready", "u_registers.done_ack", "u_registers.done_request", "u_registers.dropped_ack", "u_registers.dropped_toggle", "u_registers.engine_busy_level", "u_registers.reset_flag_ack", "u_registers.reset_flag_shown", "u_registers.start_ack", "u_registers.start_request", "u_registers.store_free_level"]
reason = "one-bit levels, toggles and handshake bits, each from a register into a two-flop sync_cell of the other clock; the apb reset reaches the core-side event and mailbox flops through one of them"

[[crossing]]
scheme = "qualified"
from = ["u_registers.map_holding"]
to = ["u_registers.map_nc", "u_registers.map_user"]
reason = "the map is held unchanged from START until the handshake ends, and the core captures it when the synchronized request grants the start"

[[crossing]]
scheme = "qualified"
from = ["u_registers.abort_code_held"]
to = ["u_registers.error_code"]
reason = "the abort code is held in the core domain while its event request is up, and captured on the APB side when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_registers.dropped_held"]
to = ["u_registers.dropped_register"]
reason = "the dropped count is held in a mailbox and captured on the APB side after the synchronized toggle"

[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "every register is 16 bits wide or less, so the upper half of the read data is always 0"

[[allow]]
what = "constant_output"
names = ["fb_tdata[63]"]
reason = "bit 63 of a feedback word is 0 by its format; the FIFO carries TLAST in that bit and drives the port bit 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned and at most 16 bits wide, so the byte offset and the upper write data are ignored"

[[fault]]
patch = "tests/faults/xreset_core_ready.patch"
command = "scripts/xreset.sh"
says = "XRESET FAIL"
