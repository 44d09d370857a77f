#!/usr/bin/env python3
"""Logic of a metal-only ECO, from the patched RTL's synthesis.

Finds the registers that the patched RTL adds, copies the fan-in cone of
each from the patched RTL's generic gates up to signals that release 1.0
already has, maps the cone onto the spare cell types with ABC, and lists the
pins of release 1.0's cells that move onto the new registers.

usage: plan.py GENERIC_JSON PATCHED_MAPPED_JSON BASE_MAPPED_JSON LIBERTY SPARE_TYPES OUT_FOLDER
"""
import json
import os
import re
import subprocess
import sys

generic_path, patched_path, base_path, liberty, spare_types, out = sys.argv[1:7]
spare_types = spare_types.split()
os.makedirs(out, exist_ok=True)

FLOPS = {
    "$_DFF_PN0_": ("reset", None),
    "$_DFF_P_": ("none", None),
    "$_DFFE_PN0P_": ("reset", "E"),
    "$_DFFE_PP_": ("none", "E"),
}
GATES = {
    "$_AND_": "A & B",
    "$_OR_": "A | B",
    "$_XOR_": "A ^ B",
    "$_NAND_": "~(A & B)",
    "$_NOR_": "~(A | B)",
    "$_XNOR_": "~(A ^ B)",
    "$_ANDNOT_": "A & ~B",
    "$_ORNOT_": "A | ~B",
    "$_NOT_": "~A",
    "$_BUF_": "A",
    "$_MUX_": "S ? B : A",
}


def fail(message):
    print(f"ECO PLAN ERROR: {message}")
    sys.exit(1)


def flat_module(path):
    design = json.load(open(path))
    tops = [name for name, module in design["modules"].items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{path}: no single top module")
    return design["modules"][tops[0]]


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if width == 1 and "upto" not in net else f"{name}[{offset + index}]"
            names.setdefault(bit, []).append(label)
    return names


def drivers_and_loads(module):
    drivers = {}
    loads = {}
    for cell_name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(pin, "input")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    drivers[bit] = (cell_name, pin)
                else:
                    loads.setdefault(bit, []).append((cell_name, pin))
    for port in module["ports"].values():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = ("<port>", None)
    return drivers, loads


def mapped_registers(module):
    found = set()
    for cell_name, cell in module["cells"].items():
        if cell["type"].startswith("sg13g2_df") or cell["type"].startswith("sg13g2_sdf"):
            found.add(re.sub(r"\$_[A-Z0-9_]+_$", "", cell_name))
    return found


# Registers of release 1.0 and of the patched RTL, from their mapped netlists
base = flat_module(base_path)
base_registers = mapped_registers(base)
patched = flat_module(patched_path)
patched_registers = mapped_registers(patched)
base_names = set()
for name, net in base["netnames"].items():
    if not net.get("hide_name"):
        base_names.add(name)

# Patched design as generic gates
generic = flat_module(generic_path)
names = bit_names(generic)
drivers, loads = drivers_and_loads(generic)
cells = generic["cells"]

# Each flop takes the name under which synthesis maps it.
flop_of_q = {}
d_of_register = {}
for cell_name, cell in cells.items():
    if cell["type"].startswith("$_DFF") or cell["type"].startswith("$_SDFF"):
        q = cell["connections"]["Q"][0]
        # Flops that synthesis merges later match no register; a cone must not reach them.
        paths = sorted(name for name in names.get(q, []) if name in patched_registers)
        flop_of_q[q] = paths[0] if paths else None
        if paths:
            d_of_register[cell["connections"]["D"][0]] = paths[0]

new_registers = []
for cell_name, cell in sorted(cells.items()):
    if cell["type"] not in FLOPS and not cell["type"].startswith("$_DFF"):
        continue
    path = flop_of_q[cell["connections"]["Q"][0]]
    if path is None or path in base_registers:
        continue
    if cell["type"] not in FLOPS:
        fail(f"new register {path} is a {cell['type']}, which no spare flop can make")
    new_registers.append((path, cell_name, cell))
if not new_registers:
    fail("the patched RTL adds no register")


def boundary(bit):
    """How a bit is reached in release 1.0's netlist, or None to go on through its driver."""
    if isinstance(bit, str):
        return ("const", bit)
    if bit in flop_of_q:
        if flop_of_q[bit] is None:
            fail(f"a cone reaches a flop ({names.get(bit)}) that synthesis merges away")
        return ("q", flop_of_q[bit])
    driver = drivers.get(bit)
    if driver is None:
        fail(f"bit {bit} ({names.get(bit)}) has no driver")
    if driver[0] == "<port>":
        return ("port", [name for name in names[bit] if "." not in name][0])
    if bit in d_of_register and d_of_register[bit] in base_registers:
        return ("d", d_of_register[bit])
    for name in names.get(bit, []):
        if "." not in name and name in base_names:
            return ("net", name)
    return None


# Cone of every new register's next state, as Verilog for ABC
inputs = {}
assigns = []
visited = {}
outputs = []
EVALUATE = {
    "$_AND_": lambda a, b, s: a & b, "$_OR_": lambda a, b, s: a | b, "$_XOR_": lambda a, b, s: a ^ b,
    "$_NAND_": lambda a, b, s: 1 - (a & b), "$_NOR_": lambda a, b, s: 1 - (a | b),
    "$_XNOR_": lambda a, b, s: 1 - (a ^ b), "$_ANDNOT_": lambda a, b, s: a & (1 - b),
    "$_ORNOT_": lambda a, b, s: a | (1 - b), "$_NOT_": lambda a, b, s: 1 - a,
    "$_BUF_": lambda a, b, s: a, "$_MUX_": lambda a, b, s: b if s else a,
}


def signal(bit, fixed=None):
    """Verilog name of a bit in the cone, with the inputs in fixed held at constants."""
    fixed = fixed or {}
    memo = (bit, tuple(sorted(fixed.items())))
    if isinstance(bit, str):
        # An x is a don't-care of the enable's mux, so it may take either value.
        return {"0": "1'b0", "1": "1'b1", "x": "1'b0"}.get(bit) or fail(f"constant {bit} in a cone")
    if memo in visited:
        return visited[memo]
    found = boundary(bit)
    if found is not None:
        if found[0] == "const":
            return signal(found[1])
        key = f"{found[0]}:{found[1]}"
        if key in fixed:
            return f"1'b{fixed[key]}" if isinstance(fixed[key], int) else fixed[key]
        if key not in inputs:
            inputs[key] = f"in{len(inputs)}"
        visited[memo] = inputs[key]
        return visited[memo]
    cell_name, _ = drivers[bit]
    cell = cells[cell_name]
    if cell["type"] not in GATES:
        fail(f"cone reaches {cell['type']} {cell_name}, which release 1.0 does not name")
    wire = f"n{len(visited)}"
    visited[memo] = wire
    expression = GATES[cell["type"]]
    for pin in ("S", "A", "B"):
        if pin in cell["connections"]:
            expression = re.sub(rf"\b{pin}\b", signal(cell["connections"][pin][0], fixed), expression)
    assigns.append(f"  assign {wire} = {expression};")
    return wire


def value(bit, assignment):
    """The bit's value with the cone inputs at the values in assignment."""
    if isinstance(bit, str):
        return 1 if bit == "1" else 0
    found = boundary(bit)
    if found is not None:
        if found[0] == "const":
            return value(found[1], assignment)
        key = f"{found[0]}:{found[1]}"
        if key in expanded and key not in assignment:
            return expanded[key]["evaluate"](assignment)
        return assignment[key]
    cell = cells[drivers[bit][0]]
    pins = [value(cell["connections"][pin][0], assignment) if pin in cell["connections"] else 0 for pin in ("A", "B", "S")]
    return EVALUATE[cell["type"]](*pins)


def next_value(connections, enable, assignment):
    if enable and not value(connections[enable][0], assignment):
        return value(connections["Q"][0], assignment)
    return value(connections["D"][0], assignment)


def next_expression(connections, enable, fixed=None):
    next_state = signal(connections["D"][0], fixed)
    if enable:
        next_state = f"{signal(connections[enable][0], fixed)} ? {next_state} : {signal(connections['Q'][0], fixed)}"
    return next_state


expanded = {}
# Pins of the copied driver within this much of its latest input count as late.
LATE_WINDOW_NS = 1.0
liberty_text = open(liberty).read()


def liberty_function(master):
    start = re.search(rf"cell\s*\(\s*\"?{master}\"?\s*\)", liberty_text)
    if start is None:
        return None
    end = liberty_text.find("\n  cell", start.end())
    body = liberty_text[start.end():end if end > 0 else None]
    outputs = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output"?\s*;[^{}]*?function\s*:\s*"([^"]+)"', body, re.S)
    if len(outputs) != 1:
        return None
    inputs = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?input"?', body, re.S)
    return outputs[0][1], inputs


def expand_late(key):
    """The late input's driver in release 1.0, as a function of its own inputs, or None."""
    register = key[2:]
    flop = next((name for name in base["cells"] if re.sub(r"\$_[A-Z0-9_]+_$", "", name) == register), None)
    if flop is None:
        return None
    base_drivers, _ = drivers_and_loads(base)
    source = base_drivers.get(base["cells"][flop]["connections"]["D"][0])
    if source is None or source[0] == "<port>":
        return None
    cell = base["cells"][source[0]]
    found = liberty_function(cell["type"])
    if found is None:
        return None
    function, pins = found
    instance = source[0].replace(".", "/")
    pin_keys = {pin: f"pin:{instance}/{pin}" for pin in pins}
    arrivals = late_arrivals(list(pin_keys.values()))
    python = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")

    def evaluate(assignment):
        return int(bool(eval(re.sub(r"\b(\w+)\b", lambda m: str(assignment[pin_keys[m.group(1)]]) if m.group(1) in pin_keys else m.group(1), python))))

    def expression(fixed):
        verilog = function.replace("!", "~").replace("*", " & ").replace("+", " | ")
        return "(" + re.sub(r"\b(\w+)\b", lambda m: (f"1'b{fixed[pin_keys[m.group(1)]]}" if pin_keys[m.group(1)] in fixed else inputs[pin_keys[m.group(1)]]) if m.group(1) in pin_keys else m.group(1), verilog) + ")"

    return {"instance": instance, "inputs": list(pin_keys.values()), "arrivals": arrivals, "evaluate": evaluate, "expression": expression}


def late_arrivals(pin_keys):
    pins = [pin_key[4:] for pin_key in pin_keys]
    environment = dict(os.environ, PINS=" ".join(pins), OUTPUT=f"{out}/arrivals.txt", LEVEL="sif")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "eco/arrivals.tcl"], env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(f"{out}/arrivals.txt"):
        fail(f"arrival times could not be read: {result.stdout[-1000:]}")
    found = {}
    for line in open(f"{out}/arrivals.txt"):
        pin, arrival = line.split()
        found[f"pin:{pin}"] = float(arrival)
    if set(found) != set(pin_keys):
        fail("arrival times are missing for some pins")
    return found


# A D input of an existing register ends a timed path, so it arrives late. A
# cone with one such input is split on it, and the input drives only the last
# gate: f = L ? f1 : f0, which is o21ai(L, ~f0, ~f1) where f1 implies f0.
final_gates = []
registers = []
for index, (path, cell_name, cell) in enumerate(new_registers):
    kind, enable = FLOPS[cell["type"]]
    connections = cell["connections"]
    signal(connections["D"][0])
    if enable:
        signal(connections[enable][0])
        signal(connections["Q"][0])
    keys = sorted(inputs)
    combinations = [dict(zip(keys, (number >> place & 1 for place in range(len(keys))))) for number in range(1 << len(keys))]
    late = [key for key in keys if key.startswith("d:")
            and any(next_value(connections, enable, {**row, key: 0}) != next_value(connections, enable, {**row, key: 1}) for row in combinations)]
    output = f"d{index}"
    if len(late) == 1:
        key = late[0]
        fixed_low, fixed_high = {key: 0}, {key: 1}
        driver = expand_late(key) if os.environ.get("ECO_COPY_DRIVER") == "1" else None
        if driver is not None:
            # With ECO_COPY_DRIVER=1 the late input's own driver is copied too,
            # so that its late inputs each pass two gates: f = f0 | (L1 & g1)
            # | (L2 & g2), made as nand2(nand2(L1, g1), a21oi(L2, g2, f0)).
            # Off by default: the spares lie too far from that logic, and the
            # extra wire on its weak gates cost more than the gates saved.
            expanded[key] = driver
            for pin_key in driver["inputs"]:
                if pin_key not in inputs:
                    inputs[pin_key] = f"in{len(inputs)}"
            keys = sorted(set(keys) - {key} | set(driver["inputs"]))
            combinations = [dict(zip(keys, (number >> place & 1 for place in range(len(keys))))) for number in range(1 << len(keys))]
            latest = sorted((pin for pin in driver["inputs"] if driver["arrivals"][pin] >= max(driver["arrivals"].values()) - LATE_WINDOW_NS),
                            key=lambda pin: driver["arrivals"][pin])
            print(f"  late input {key} copied from {driver['instance']}, its late pins {latest}")

            def cofactor(ones):
                return {key: driver["expression"]({pin: int(pin in ones) for pin in latest})}

            def evaluate(row, ones):
                return next_value(connections, enable, {**row, **{pin: int(pin in ones) for pin in latest}})

            decomposes = len(latest) <= 2 and all(
                next_value(connections, enable, row) == max([evaluate(row, [])] + [row[pin] & evaluate(row, [pin]) for pin in latest])
                for row in combinations)
            if not decomposes:
                fail(f"the cone is not f0 | L1 & g1 | L2 & g2 in the late pins {latest}")
            assigns.append(f"  assign {output}_f0 = {next_expression(connections, enable, cofactor([]))};")
            outputs.append(f"{output}_f0")
            terms = []
            for number, pin in enumerate(reversed(latest)):
                assigns.append(f"  assign {output}_g{number} = {next_expression(connections, enable, cofactor([pin]))};")
                outputs.append(f"{output}_g{number}")
                terms.append((pin, f"cone:{output}_g{number}"))
            if len(terms) == 1:
                final_gates.append({"master": "sg13g2_nand2_1", "pins": {"A": terms[0][0], "B": terms[0][1], "Y": f"cone:{output}_t0"}, "outputs": ["Y"]})
                final_gates.append({"master": "sg13g2_o21ai_1", "pins": {"A1": f"cone:{output}_t0", "A2": f"cone:{output}_t0", "B1": f"cone:{output}_f0n", "Y": f"cone:{output}"}, "outputs": ["Y"]})
                fail("one late pin: not handled")
            final_gates.append({"master": "sg13g2_nand2_1", "pins": {"A": terms[0][0], "B": terms[0][1], "Y": f"cone:{output}_t0"}, "outputs": ["Y"]})
            final_gates.append({"master": "sg13g2_a21oi_1", "pins": {"A1": terms[1][0], "A2": terms[1][1], "B1": f"cone:{output}_f0", "Y": f"cone:{output}_t1"}, "outputs": ["Y"]})
            final_gates.append({"master": "sg13g2_nand2_1", "pins": {"A": f"cone:{output}_t0", "B": f"cone:{output}_t1", "Y": f"cone:{output}"}, "outputs": ["Y"]})
        else:
            implies = all(next_value(connections, enable, {**row, key: 0}) >= next_value(connections, enable, {**row, key: 1}) for row in combinations)
            low, high = next_expression(connections, enable, {key: 0}), next_expression(connections, enable, {key: 1})
            if not implies:
                fail(f"the cone does not fall with its late input {key}")
            assigns.append(f"  assign {output}_low = ~({low});")
            assigns.append(f"  assign {output}_high = ~({high});")
            final_gates.append({"master": "sg13g2_o21ai_1", "pins": {"A2": key, "A1": f"cone:{output}_low", "B1": f"cone:{output}_high", "Y": f"cone:{output}"}, "outputs": ["Y"]})
            outputs += [f"{output}_low", f"{output}_high"]
    else:
        assigns.append(f"  assign {output} = {next_expression(connections, enable)};")
        outputs.append(output)

    clock = connections["C"][0]
    clocked = [other for other in cells.values() if other["type"].startswith("$_DFF") and other["connections"]["C"][0] == clock]
    peers = sorted(path for path in (flop_of_q[other["connections"]["Q"][0]] for other in clocked) if path in base_registers)
    if kind == "reset":
        reset = connections["R"][0]
        alike = [other for other in cells.values() if other["type"].startswith("$_DFF") and other["connections"].get("R", [None])[0] == reset]
    else:
        # A flop without reset takes a tie-high from a neighbour of its kind.
        alike = [other for other in clocked if "R" not in other["connections"]]
    reset_peers = sorted(path for path in (flop_of_q[other["connections"]["Q"][0]] for other in alike) if path in base_registers)
    registers.append({"name": path, "next_state": output, "reset": kind,
                      "clock_peers": peers, "reset_peers": sorted(reset_peers)})

cone = ["module eco_cone (" + ", ".join(list(inputs.values()) + outputs) + ");"]
cone += [f"  input {name};" for name in inputs.values()]
cone += [f"  output {name};" for name in outputs]
cone += [f"  wire {wire};" for wire in sorted(set(v for v in visited.values() if v.startswith("n")))]
cone += assigns
cone.append("endmodule")
open(f"{out}/cone.v", "w").write("\n".join(cone) + "\n")

# Map the cone onto the spare types
all_cells = re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", open(liberty).read(), re.M)
dont_use = " ".join(f"-dont_use {name}" for name in sorted(set(all_cells) - set(spare_types)))
script = f"""
read_liberty -lib {liberty}
read_verilog {out}/cone.v
synth -top eco_cone -flatten
abc -liberty {liberty} {dont_use}
opt_clean -purge
write_json {out}/cone_mapped.json
write_verilog -noattr {out}/cone_mapped.v
stat
"""
open(f"{out}/cone.ys", "w").write(script)
result = subprocess.run(["yosys", "-q", "-s", f"{out}/cone.ys"], capture_output=True, text=True)
if result.returncode != 0:
    fail(f"ABC mapping of the cone failed: {result.stderr[-2000:]}")
mapped = json.load(open(f"{out}/cone_mapped.json"))["modules"]["eco_cone"]
mapped_names = bit_names(mapped)
net_of_bit = {}
for bit, labels in mapped_names.items():
    # An output that ABC joined to an input is that input.
    port_labels = [label for label in labels if label in inputs.values()] + [label for label in labels if label in outputs]
    net_of_bit[bit] = port_labels[0] if port_labels else labels[0]
key_of_input = {name: key for key, name in inputs.items()}
gates = []
for cell_name, cell in sorted(mapped["cells"].items()):
    if cell["type"] not in spare_types:
        fail(f"ABC used {cell['type']}, which is no spare type")
    pins = {}
    for pin, bits in cell["connections"].items():
        bit = bits[0]
        if isinstance(bit, str):
            fail(f"constant on {cell_name}/{pin} of the mapped cone")
        label = net_of_bit.get(bit, f"bit{bit}")
        pins[pin] = key_of_input.get(label, f"cone:{label}")
    gates.append({"master": cell["type"], "pins": pins,
                  "outputs": [pin for pin, direction in cell["port_directions"].items() if direction == "output"]})
output_bits = {port: mapped["ports"][port]["bits"][0] for port in outputs}


def output_key(port):
    label = net_of_bit[output_bits[port]]
    return key_of_input.get(label, f"cone:{label}")


for gate in final_gates:
    for pin, key in gate["pins"].items():
        if key.startswith("cone:") and key[5:] in output_bits:
            gate["pins"][pin] = output_key(key[5:])
    gates.append(gate)
for register in registers:
    if register["next_state"] in output_bits:
        register["next_state"] = output_key(register["next_state"])
    else:
        register["next_state"] = f"cone:{register['next_state']}"
# Pins of release 1.0's cells that move onto the new registers
patched_names = bit_names(patched)
patched_drivers, patched_loads = drivers_and_loads(patched)
base_drivers, base_loads = drivers_and_loads(base)
base_bit_of = {}
for bit, labels in bit_names(base).items():
    for label in labels:
        base_bit_of[label] = bit
moves = []
new_paths = {register["name"] for register in registers}
# With ECO_QUALIFY set, the new registers' loads sit on driven nets, and
# eco/qualify.py finds the pins that move.
for cell_name, cell in ([] if os.environ.get("ECO_QUALIFY") else patched["cells"].items()):
    path = re.sub(r"\$_[A-Z0-9_]+_$", "", cell_name)
    if path not in new_paths:
        continue
    q = cell["connections"]["Q"][0]
    for load_name, pin in patched_loads.get(q, []):
        load = patched["cells"][load_name]
        if re.sub(r"\$_[A-Z0-9_]+_$", "", load_name) in new_paths:
            continue
        base_cell = base["cells"].get(load_name)
        if base_cell is None:
            # A load inside the copied cone is made by the cone itself.
            continue
        if base_cell["type"] != load["type"]:
            fail(f"{load_name} is a {base_cell['type']} in release 1.0 and a {load['type']} now")
        old = base_cell["connections"][pin][0]
        old_driver = base_drivers.get(old, (None,))[0]
        tied = isinstance(old, str) or (old_driver and base["cells"][old_driver]["type"].startswith("sg13g2_tie"))
        if not tied:
            fail(f"{load_name}/{pin} moves from a driven net onto {path}; only tied pins may move")
        moves.append({"instance": load_name.replace(".", "/"), "pin": pin, "register": path})

plan = {"registers": registers, "inputs": sorted(inputs.keys()), "gates": gates, "moves": moves}
json.dump(plan, open(f"{out}/plan.json", "w"), indent=1)
print(f"ECO PLAN: {len(registers)} registers, {len(gates)} gates, {len(inputs)} inputs, {len(moves)} pin moves")
for register in registers:
    print(f"  register {register['name']} ({register['reset']}), clock like {len(register['clock_peers'])} flops")
for key in sorted(inputs):
    print(f"  input {key}")
for gate in gates:
    print(f"  gate {gate['master']} {gate['pins']}")
for move in moves:
    print(f"  move {move['instance']}/{move['pin']} onto {move['register']}")
