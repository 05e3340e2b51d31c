#!/usr/bin/env python3
"""Feedthrough latency from the netlist: each ft_in bit reaches its ft_out bit through exactly two registers."""
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
BITS = [(f"ft_in_data[{bit}]", f"ft_out_data[{bit}]") for bit in range(512)] + [("ft_in_valid", "ft_out_valid")]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]")


class Failure(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Failure(f"no {path}")
    with open(path) as handle:
        return handle.read()


# pin directions from LEF, cell kinds from the sequential Liberty
def cell_views(masters):
    directions, kinds = {}, {}
    for vt in sorted({master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master}):
        lef = read(f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
        for cell, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", lef, re.M | re.S):
            directions[cell] = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body))
        liberty = read(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_SEQ_{VT_NAMES[vt]}_TT_nldm_220123.lib")
        for cell, body in re.findall(r"^\s*cell \((\S+)\)(.*?)(?=^\s*cell \(|\Z)", liberty, re.M | re.S):
            kinds[cell] = "flop" if re.search(r"^\s*ff \(", body, re.M) else "sequential"
    for master in masters - directions.keys():
        body = read(f"{PLATFORM}/lef/{master}.lef")
        pins = re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body)
        directions[master] = {re.sub(r"\[\d+\]$", "", pin): way for pin, way in pins}
        kinds[master] = "macro"
    return directions, kinds


def parse(path):
    tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", "", read(path), flags=re.S))
    statements, current = [], []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    inputs, instances, assigns = set(), {}, []

    def nets(words):
        names, index = [], 0
        while index < len(words):
            word = words[index]
            if word.startswith("\\"):
                names.append(word[1:])
            elif word[0].isalpha() or word[0] == "_":
                if words[index + 1:index + 2] == ["["]:
                    word += "[" + words[index + 2] + "]"
                    index += 3
                names.append(word)
            elif "'" in word:
                names.append(None)
            index += 1
        return names

    for words in statements:
        if not words or words[0] in ("module", "endmodule", "output", "wire"):
            continue
        if words[0] == "input":
            if words[1] == "[":
                high, low = int(words[2]), int(words[4])
                for name in words[6:]:
                    if name != ",":
                        inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                inputs.update(name for name in words[1:] if name != ",")
        elif words[0] == "assign":
            target, source = nets(words[1:words.index("=")]), nets(words[words.index("=") + 1:])
            assigns.append((target[0], source[0]))
        else:
            master, name = words[0], words[1].lstrip("\\")
            pins, index = {}, 3
            while index < len(words) - 1:
                if words[index] == ".":
                    depth, end = 0, index + 2
                    while True:
                        depth += {"(": 1, ")": -1}.get(words[end], 0)
                        if depth == 0:
                            break
                        end += 1
                    pins[words[index + 1]] = nets(words[index + 3:end])
                    index = end
                index += 1
            instances[name] = (master, pins)
    return inputs, instances, assigns


def main(path):
    inputs, instances, assigns = parse(path)
    directions, kinds = cell_views({master for master, _ in instances.values()})
    drivers = {net: ("port", net) for net in inputs}
    for target, source in assigns:
        drivers[target] = ("assign", source)
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise Failure(f"{name}: no pin directions for {master}")
        for pin, connected in pins.items():
            if directions[master].get(pin) is None:
                raise Failure(f"{name}: {master} has no pin {pin}")
            if directions[master][pin] == "OUTPUT":
                for net in connected:
                    if net in drivers:
                        raise Failure(f"net {net} has two drivers")
                    drivers[net] = ("cell", name, pin)

    # sources of a net back through combinational cells: ports, flops and other state, each with
    # its inversion count where only buffers and inverters lie between (else None)
    cones = {}

    def sources(net):
        if net in cones:
            return cones[net]
        driver = drivers.get(net)
        found = {}
        if driver is None:
            found[("undriven", net)] = {None}
        elif driver[0] == "port":
            found[("port", net)] = {0}
        elif driver[0] == "assign":
            found = sources(driver[1]) if driver[1] is not None else {("constant", net): {None}}
        else:
            master, pins = instances[driver[1]]
            kind = kinds.get(master, "logic")
            if kind == "flop":
                found[("flop", driver[1])] = {1 if driver[2] == "QN" else 0}
            elif kind != "logic":
                found[(kind, driver[1])] = {None}
            else:
                inverts = None
                if master.startswith(("INV", "CKINV")):
                    inverts = 1
                elif master.startswith(("BUF", "HB")):
                    inverts = 0
                inputs_of = [net for pin, connected in pins.items() if directions[master][pin] == "INPUT"
                             for net in connected]
                if not inputs_of:
                    found[("constant", driver[1])] = {None}
                for input_net in inputs_of:
                    cone = sources(input_net) if input_net else {("constant", driver[1]): {None}}
                    for source, parities in cone.items():
                        found.setdefault(source, set()).update(
                            None if inverts is None or parity is None else parity ^ inverts for parity in parities)
        cones[net] = found
        return found

    def data_net(flop):
        master, pins = instances[flop]
        if "D" not in pins:
            raise Failure(f"{flop} ({master}) has no D pin")
        return pins["D"][0]

    def parity(parities):
        return next(iter(parities)) if len(parities) == 1 else None

    feedthrough_ports = {port for pair in BITS for port in pair}
    for port_in, port_out in BITS:
        if port_in not in inputs:
            raise Failure(f"no input {port_in}")
        last = sources(port_out)
        last_flops = [source for source in last if source[0] == "flop"]
        if len(last) != 1 or not last_flops or parity(last[last_flops[0]]) is None:
            raise Failure(f"{port_out} is driven by {', '.join(' '.join(source) for source in last) or 'nothing'}, "
                          "not by one register through buffers and inverters")
        second = last_flops[0][1]

        # registers counted back from the output, one layer at a time
        depths, stages, visited, layer = set(), {}, {second}, [second]
        for depth in (1, 2, 3):
            following = []
            for flop in layer:
                cone = sources(data_net(flop))
                if ("port", port_in) in cone:
                    depths.add(depth)
                    stages[flop] = parity(cone[("port", port_in)])
                for source in cone:
                    if source[0] == "port" and source[1] != port_in and source[1] in feedthrough_ports:
                        raise Failure(f"{port_out} also depends on {source[1]}")
                    if source[0] in ("sequential", "macro", "undriven") and (depth == 1 or flop in stages):
                        raise Failure(f"{port_in} to {port_out} passes through {source[1]}, which is no flip-flop")
                    if source[0] == "flop" and source[1] not in visited:
                        visited.add(source[1])
                        following.append(source[1])
            layer = following
        if depths != {2}:
            counts = " and ".join(str(depth) for depth in sorted(depths)) or "no path of up to three"
            noun = "register" if depths == {1} else "registers"
            raise Failure(f"{port_in} reaches {port_out} through {counts} {noun}, not two")
        for first, entry in stages.items():
            path = [parity(last[("flop", second)]), parity(sources(data_net(second))[("flop", first)]), entry]
            if None not in path and sum(path) % 2:
                raise Failure(f"{port_out} is {port_in} inverted, through {first} and {second}")
    print(f"FEEDTHROUGH PASS: {len(BITS)} bits, two registers each")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    netlist = sys.argv[1] if len(sys.argv) > 1 else "build/tomball_snd/place/place.v"
    try:
        main(netlist)
    except Failure as error:
        print(f"FEEDTHROUGH FAIL: {error}")
        sys.exit(1)
