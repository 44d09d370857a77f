#!/usr/bin/env python3
"""Qualification of a driven net for a metal-only ECO.

The patched RTL holds some of the logic that a signal feeds until a new
register is set. On the final netlist, the logic that the signal feeds is
searched for the fewest pins that, moved onto one new net (a net of that
logic forced to a constant while the register is low), give every next state
and output of that logic as in the patched synthesis. The new net's gates and
the moves are added to the plan.

usage: qualify.py PLAN_JSON FINAL_NETLIST PATCHED_MAPPED_JSON LIBERTY SIGNAL QUALIFIER OUT_JSON
"""
import itertools
import json
import re
import sys

plan_path, netlist_path, patched_path, liberty_path, signal_name, qualifier, out_path = sys.argv[1:8]
MAX_FANOUT = 8
MAX_VARIABLES = 20


def fail(message):
    print(f"ECO QUALIFY ERROR: {message}")
    sys.exit(1)


# Cell functions
liberty = open(liberty_path).read()
functions = {}
sequential = set()
for match in re.finditer(r"\n  cell\s*\(\s*\"?(\w+)\"?\s*\)", liberty):
    master = match.group(1)
    end = liberty.find("\n  cell", match.end())
    body = liberty[match.end():end if end > 0 else None]
    pins = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n    \}', body, re.S)
    outputs = [(name, text) for name, text in pins if re.search(r'direction\s*:\s*"?output', text)]
    inputs = [name for name, text in pins if re.search(r'direction\s*:\s*"?input', text)]
    if re.search(r"\b(ff|latch|statetable)\s*\(", body):
        sequential.add(master)
        continue
    if len(outputs) != 1:
        continue
    function = re.search(r'function\s*:\s*"([^"]+)"', outputs[0][1])
    if function:
        functions[master] = (outputs[0][0], function.group(1), inputs)


def compile_function(text):
    if text.strip() in ("0", "1"):
        return (lambda v, ones: ones) if text.strip() == "1" else (lambda v, ones: 0)
    python = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    return eval(f"lambda v, ones: ({python}) & ones")


compiled = {master: compile_function(function) for master, (_, function, _) in functions.items()}


# Final netlist: instances, pins and nets
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


text = open(netlist_path).read()
instances = {}
for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
    pins = {pin: unescape(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
    instances[name] = (master, pins)
drivers = {}
loads = {}
for name, (master, pins) in instances.items():
    output = functions.get(master, (None,))[0]
    for pin, net in pins.items():
        if master in functions and pin == output:
            drivers[net] = name
        elif master in sequential and pin in ("Q", "Q_N", "GCLK"):
            drivers[net] = name
        else:
            loads.setdefault(net, []).append((name, pin))

start = signal_name.replace(".", "/")
if start not in loads:
    fail(f"no net {start} in {netlist_path}")
unit = start.split("/")[0] + "/"

# The signal's logic: combinational cells of its unit in its fan-out, up to
# registers, clock gates and the unit's edge
region = []
seen = set()
queue = [start]
while queue:
    net = queue.pop(0)
    for name, pin in loads.get(net, []):
        master = instances[name][0]
        if name in seen or not name.startswith(unit) or master not in functions:
            continue
        seen.add(name)
        region.append(name)
        queue.append(instances[name][1][functions[master][0]])
fanout_nets = {instances[name][1][functions[instances[name][0]][0]] for name in region}


# Inputs: nets of names that synthesis gives to signals, reached through the
# gates and buffers that feed the logic
def generated(net):
    return re.fullmatch(r"_\d+_|net\d+|hold\d+", net.split("/")[-1]) is not None


support = []
queue = [instances[name][1][pin] for name in region for pin in functions[instances[name][0]][2]]
while queue:
    net = queue.pop(0)
    name = drivers.get(net)
    if name is None or name in seen or instances[name][0] not in functions:
        continue
    master, pins = instances[name]
    if not generated(net) and functions[master][1] != "A":
        continue
    seen.add(name)
    support.append(name)
    queue += [pins[pin] for pin in functions[master][2]]
logic = region + support
region_nets = {instances[name][1][functions[instances[name][0]][0]] for name in logic}


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance).replace("/", ".")


def leaf_of(net):
    """A register's output goes by the register's name, any other net by its own."""
    name = drivers.get(net)
    if name is not None and instances[name][0] in sequential:
        return "q:" + register_name(name)
    return net


order = []
placed = set()


def place(name):
    if name in placed:
        return
    master, pins = instances[name]
    for pin in functions[master][2]:
        net = pins.get(pin)
        if net in region_nets and drivers[net] != name:
            place(drivers[net])
    placed.add(name)
    order.append(name)


for name in sorted(logic):
    place(name)
leaves = set()
for name in logic:
    master, pins = instances[name]
    for pin in functions[master][2]:
        if pins[pin] not in region_nets:
            leaves.add(pins[pin])
for net in sorted(leaves):
    if generated(net) and not leaf_of(net).startswith("q:"):
        fail(f"input {net} of {signal_name}'s logic has no name that synthesis gave")

# Ends: inputs of registers and clock gates, and nets that leave the unit
ends = []
for net in sorted(fanout_nets):
    for name, pin in loads.get(net, []):
        if name in logic:
            continue
        master = instances[name][0]
        if master in sequential and name.startswith(unit):
            ends.append(("pin", name, pin, net))
        else:
            ends.append(("net", net, None, net))
ends = sorted(set(ends))

# Patched synthesis, flattened
design = json.load(open(patched_path))
module = next(module for module in design["modules"].values() if module.get("attributes", {}).get("top"))
bit_labels = {}
label_bit = {}
for name, net in module["netnames"].items():
    for index, bit in enumerate(net["bits"]):
        label = name if len(net["bits"]) == 1 else f"{name}[{net.get('offset', 0) + index}]"
        bit_labels.setdefault(bit, []).append(label)
        label_bit[label] = bit
patched_driver = {}
for name, cell in module["cells"].items():
    for pin, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(pin) == "output":
            for bit in bits:
                patched_driver[bit] = (name, pin)


def canonical(net):
    return net.replace("/", ".")


variables = sorted(canonical(leaf_of(net)) for net in leaves) + ["q:" + qualifier]
if len(variables) > MAX_VARIABLES:
    fail(f"{len(variables)} inputs to the logic of {signal_name}, more than {MAX_VARIABLES}")
size = 1 << len(variables)
ones = (1 << size) - 1


def column(index):
    block = (1 << (1 << index)) - 1
    pattern = 0
    step = 1 << (index + 1)
    for offset in range(0, size, step):
        pattern |= block << (offset + (1 << index))
    return pattern


value_of = {name: column(index) for index, name in enumerate(variables)}
ready = value_of["q:" + qualifier]


def patched_value(bit, memo):
    if bit in ("0", "1"):
        return ones if bit == "1" else 0
    if bit in memo:
        return memo[bit]
    for label in bit_labels.get(bit, []):
        if label in value_of:
            memo[bit] = value_of[label]
            return memo[bit]
    if bit in patched_driver and module["cells"][patched_driver[bit][0]]["type"] in sequential:
        key = "q:" + register_name(patched_driver[bit][0])
        if key not in value_of:
            fail(f"the patched logic reaches {key}, which is no input of {signal_name}'s logic")
        memo[bit] = value_of[key]
        return memo[bit]
    if bit not in patched_driver:
        fail(f"the patched logic reaches {bit_labels.get(bit)}, which no input of {signal_name}'s logic names")
    name, pin = patched_driver[bit]
    cell = module["cells"][name]
    if cell["type"] not in functions:
        fail(f"the patched logic reaches {cell['type']} {name}, which no input of {signal_name}'s logic names")
    inputs = {pin: patched_value(cell["connections"][pin][0], memo) for pin in functions[cell["type"]][2]}
    memo[bit] = compiled[cell["type"]](inputs, ones)
    return memo[bit]


memo = {}
reference = []
for kind, name, pin, net in ends:
    if kind == "pin":
        cell = module["cells"].get(canonical(name))
        if cell is None or pin not in cell["connections"]:
            fail(f"no {canonical(name)}/{pin} in the patched synthesis")
        reference.append(patched_value(cell["connections"][pin][0], memo))
    else:
        bit = label_bit.get(canonical(net), label_bit.get(net))
        if bit is None:
            fail(f"no net {canonical(net)} in the patched synthesis")
        reference.append(patched_value(bit, memo))


def evaluate(moved=(), forced=None):
    """Ends and nets of the final logic, with the pins in moved reading forced."""
    values = {net: value_of[canonical(leaf_of(net))] for net in leaves}
    for name in order:
        master, pins = instances[name]
        inputs = {}
        for pin in functions[master][2]:
            net = pins[pin]
            if (name, pin) in moved:
                inputs[pin] = forced
            else:
                inputs[pin] = values[net]
        values[pins[functions[master][0]]] = compiled[master](inputs, ones)
    return [values[net] for _, _, _, net in ends], values


def forced_value(value, polarity):
    return value | (ones ^ ready) if polarity == "high" else value & ready


unchanged, original = evaluate()
affected = [index for index, (old, new) in enumerate(zip(unchanged, reference)) if old != new]
if not affected:
    fail(f"the patched synthesis changes nothing in {signal_name}'s logic")
print(f"ECO QUALIFY: {signal_name} feeds {len(region)} cells of {unit[:-1]}, {len(leaves)} inputs, {len(ends)} ends, {len(affected)} of them changed")
for index in affected:
    kind, name, pin, net = ends[index]
    print(f"  changed end {name}{'/' + pin if pin else ''}")
with_ready = [value & ready for value in reference]
if [value & ready for value in unchanged] != with_ready:
    fail(f"with {qualifier} high the patched logic differs from the final netlist's")


def fan_in(net):
    cells = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net not in region_nets or drivers[net] in cells:
            continue
        cells.add(drivers[net])
        master, pins = instances[drivers[net]]
        stack += [pins[pin] for pin in functions[master][2]]
    return cells


# For each net of the logic and each forced value: the pins that can read the
# forced net as they are (with the qualifier high), then the fewest of those
# that give the patched ends
pins_in_region = sorted((name, pin) for name in logic for pin in functions[instances[name][0]][2])
solutions = []
for base in sorted(region_nets | {start}):
    upstream = fan_in(base)
    compatible = []
    for name, pin in pins_in_region:
        if name in upstream:
            continue
        if evaluate({(name, pin)}, original[base])[0] == unchanged:
            compatible.append((name, pin))
    for polarity in ("high", "low"):
        forced = forced_value(original[base], polarity)
        for count in range(1, min(MAX_FANOUT, len(compatible)) + 1):
            found = [moved for moved in itertools.combinations(compatible, count) if evaluate(set(moved), forced)[0] == reference]
            if found:
                solutions.append((count, base, polarity, found[0]))
                break
if not solutions:
    fail(f"no pins of {signal_name}'s logic moved onto one forced net give the patched ends")


# Gates of the forced net on spare types: with the base net made by an
# inverter, its input takes the inverter's place
def gates_for(base, polarity):
    master, pins = instances[drivers[base]]
    inverted = functions[master][1] in ("!(A)", "!A")
    source = f"net:{pins['A']}" if inverted else f"net:{base}"
    gates = []
    if not inverted:
        gates.append({"master": "sg13g2_inv_1", "pins": {"A": source, "Y": "cone:qualified_inverse"}, "outputs": ["Y"]})
        source = "cone:qualified_inverse"
    if polarity == "high":
        gates.append({"master": "sg13g2_nand2_1", "pins": {"A": source, "B": f"q:{qualifier}", "Y": "cone:qualified"}, "outputs": ["Y"]})
    else:
        gates.append({"master": "sg13g2_inv_1", "pins": {"A": f"q:{qualifier}", "Y": "cone:qualified_ready_low"}, "outputs": ["Y"]})
        gates.append({"master": "sg13g2_nor2_1", "pins": {"A": source, "B": "cone:qualified_ready_low", "Y": "cone:qualified"}, "outputs": ["Y"]})
    return gates


solutions.sort(key=lambda item: (item[0], len(gates_for(item[1], item[2])), item[1], item[2]))
count, base, polarity, moved = solutions[0]
gates = gates_for(base, polarity)
print(f"ECO QUALIFY: {len(solutions)} solutions; taken: {base} forced {polarity} while {qualifier} is low, {count} pins move, {len(gates)} gates")
for _, other_base, other_polarity, other_moved in solutions[1:6]:
    print(f"  also: {other_base} forced {other_polarity}, pins {[f'{name}/{pin}' for name, pin in other_moved]}")

plan = json.load(open(plan_path))
for gate in gates:
    for pin, key in gate["pins"].items():
        if pin not in gate["outputs"] and key.startswith("net:") and key not in plan["inputs"]:
            plan["inputs"].append(key)
    plan["gates"].append(gate)
for name, pin in moved:
    old = instances[name][1][pin]
    plan["moves"].append({"instance": name, "pin": pin, "key": "cone:qualified", "from": old})
    print(f"  move {name}/{pin} off {old} onto the qualified net")
for gate in gates:
    print(f"  gate {gate['master']} {gate['pins']}")
plan["qualified"] = {"signal": signal_name, "qualifier": qualifier, "base": base, "forced": polarity,
                     "changed_ends": [f"{ends[index][1]}{'/' + ends[index][2] if ends[index][2] else ''}" for index in affected]}
json.dump(plan, open(out_path, "w"), indent=1)
