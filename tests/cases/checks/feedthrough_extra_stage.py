#!/usr/bin/env python3
# copy of a netlist with a third register in front of one feedthrough output register
import re
import sys

netlist, copy = sys.argv[1:3]
register = "u_feedthrough.out_data[300]"

with open(netlist) as handle:
    text = handle.read()
match = re.search(r"^\s*SDFH\S+\s+\\" + re.escape(register) + r"\S*\s*\([^;]*?\.D\((\\\S+ |[^)\s]+)\)", text, re.M)
begin, end = match.span(1)
extra = (f" wire extra_stage_qn;\n wire extra_stage_d;\n"
         f" DFFHQNx1_ASAP7_75t_L extra_stage (.CLK(clk), .D({match.group(1)}), .QN(extra_stage_qn));\n"
         f" INVx1_ASAP7_75t_L extra_stage_inverter (.A(extra_stage_qn), .Y(extra_stage_d));\n")
text = text[:begin] + "extra_stage_d" + text[end:]
with open(copy, "w") as handle:
    handle.write(text.replace("endmodule", extra + "endmodule"))
print(f"{register} now takes its data through extra_stage")
