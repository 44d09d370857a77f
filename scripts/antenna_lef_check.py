# Annotated abstract against its source: same geometry, antenna data on every signal pin, clean read-back
import argparse
import json
import os
import re
import subprocess
import sys

CHECK = "antenna_lef"


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


def read_back(lef):
    # Runs inside openroad -python and prints each pin's gate and diffusion area.
    from openroad import Tech

    tech = Tech()
    tech.readLef(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    tech.readLef(lef)
    pins = {}
    for library in tech.getDB().getLibs():
        for master in library.getMasters():
            for mterm in master.getMTerms():
                gate = 0.0
                if mterm.hasDefaultAntennaModel():
                    gate = sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
                diffusion = sum(area for area, _ in mterm.getDiffArea())
                pins[mterm.getName()] = [gate, diffusion]
    print("PINS " + json.dumps(pins))


def openroad_read(lef):
    command = ["openroad", "-python", "-no_init", "-no_splash", os.path.abspath(__file__), "--read-back", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    pins = [line for line in log.splitlines() if line.startswith("PINS ")]
    if result.returncode != 0 or len(pins) != 1:
        fail(f"openroad could not read {lef}:\n{log}")
    messages = [line for line in log.splitlines() if re.match(r"\[(WARNING|ERROR)", line)]
    # Paths differ between the two files, so messages are compared without them.
    messages = {line.replace(lef, "LEF") for line in messages}
    return json.loads(pins[0][5:]), messages


def parse_pins(lines):
    pins = {}
    pin = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = {"name": words[1], "direction": None, "use": None, "antenna": [], "port": False}
            pins[words[1]] = pin
        elif pin is not None and words[:2] == ["END", pin["name"]]:
            pin = None
        elif words[:1] and words[0].startswith("ANTENNA"):
            if pin is None or pin["port"]:
                fail(f"line {number}: antenna data outside a pin's head ({line.strip()})")
            pin["antenna"].append(words)
        elif pin is not None and words[:1] == ["DIRECTION"]:
            pin["direction"] = words[1]
        elif pin is not None and words[:1] == ["USE"]:
            pin["use"] = words[1]
        elif pin is not None and words[:1] == ["PORT"]:
            pin["port"] = True
    return pins


def area(words, pin_name):
    if len(words) != 5 or words[2] != "LAYER" or words[4] != ";":
        fail(f"pin {pin_name}: malformed line '{' '.join(words)}'")
    value = float(words[1])
    if value <= 0:
        fail(f"pin {pin_name}: {words[0]} {words[1]} is not positive")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("original", nargs="?")
    parser.add_argument("annotated", nargs="?")
    parser.add_argument("--read-back")
    arguments = parser.parse_args()
    if arguments.read_back:
        read_back(arguments.read_back)
        return
    if not arguments.original or not arguments.annotated:
        fail("usage: antenna_lef_check.py ORIGINAL ANNOTATED")
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    for path in (arguments.original, arguments.annotated):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Geometry
    original = open(arguments.original).read().split("\n")
    annotated = open(arguments.annotated).read().split("\n")
    stripped = [line for line in annotated if not line.lstrip().startswith("ANTENNA")]
    for number, (before, after) in enumerate(zip(original, stripped), 1):
        if before != after:
            fail(f"line {number} of the source differs once antenna lines are taken out:\n  {before}\n  {after}")
    if len(original) != len(stripped):
        fail(f"the source has {len(original)} lines, the annotated copy {len(stripped)} without antenna lines")

    # Antenna lines of each pin
    pins = parse_pins(annotated)
    expected = {}
    for name, pin in pins.items():
        kinds = [words[0] for words in pin["antenna"]]
        if pin["use"] in ("POWER", "GROUND"):
            if kinds:
                fail(f"supply pin {name} has antenna data")
            continue
        if "ANTENNAPARTIALMETALAREA" not in kinds:
            fail(f"pin {name} has no ANTENNAPARTIALMETALAREA")
        gate = sum(area(words, name) for words in pin["antenna"] if words[0] == "ANTENNAGATEAREA")
        diffusion = sum(area(words, name) for words in pin["antenna"] if words[0] == "ANTENNADIFFAREA")
        for words in pin["antenna"]:
            if words[0] in ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
                area(words, name)
        if pin["direction"] in ("INPUT", "INOUT"):
            model = kinds.index("ANTENNAMODEL") if "ANTENNAMODEL" in kinds else None
            if model is None or pin["antenna"][model][1:] != ["OXIDE1", ";"] or "ANTENNAGATEAREA" not in kinds[model:]:
                fail(f"input {name} has no ANTENNAGATEAREA under ANTENNAMODEL OXIDE1")
        if pin["direction"] in ("OUTPUT", "INOUT") and diffusion <= 0:
            fail(f"output {name} has no ANTENNADIFFAREA")
        expected[name] = [gate, diffusion]

    # Read-back by OpenROAD
    source_pins, source_messages = openroad_read(arguments.original)
    read_pins, messages = openroad_read(arguments.annotated)
    new_messages = sorted(messages - source_messages)
    if new_messages:
        fail("reading the annotated copy gives messages that the source does not:\n  " + "\n  ".join(new_messages))
    if set(read_pins) != set(source_pins):
        fail("OpenROAD reads other pins from the annotated copy than from the source")
    for name, (gate, diffusion) in expected.items():
        read_gate, read_diffusion = read_pins.get(name, [0.0, 0.0])
        if abs(read_gate - gate) > 1e-6 or abs(read_diffusion - diffusion) > 1e-6:
            fail(f"pin {name}: OpenROAD reads gate {read_gate} and diffusion {read_diffusion}, "
                 f"the file states {gate} and {diffusion}")

    signals = len(expected)
    inputs = sum(1 for name in expected if pins[name]["direction"] in ("INPUT", "INOUT"))
    print(f"PASS {CHECK}: {arguments.annotated} equals {arguments.original} without its antenna lines, "
          f"{signals} signal pins carry antenna data ({inputs} with gate area), read back without new messages")


main()
