# Antenna data of a hardened block's abstract into its master in a top's database (openroad -python)
import argparse
import os
import sys

import odb


# openroad -python prints a traceback for SystemExit, so failures leave by os._exit.
def fail(message):
    print(f"antenna_master: {message}", file=sys.stderr, flush=True)
    sys.stdout.flush()
    os._exit(1)


def read_abstract(path, macro):
    """Antenna lines of each pin of one macro, as (keyword, model, area, layer name)."""
    pins = {}
    inside = False
    pin = None
    model = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            inside = False
        elif inside and words[:1] == ["PIN"]:
            pin = words[1]
            model = None
            pins[pin] = []
        elif pin is not None and words[:1] in (["PORT"], ["END"]):
            pin = None
        elif pin is not None and words[:1] == ["ANTENNAMODEL"]:
            model = words[1]
        elif pin is not None and words[:1] and words[0].startswith("ANTENNA"):
            if len(words) != 5 or words[2] != "LAYER" or words[4] != ";":
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
            pins[pin].append((words[0], model, float(words[1]), words[3]))
    if not pins:
        fail(f"{path} has no pins of {macro}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("abstract")
    parser.add_argument("output")
    parser.add_argument("--macro", default="sif_lane")
    arguments = parser.parse_args()

    for path in (arguments.database, arguments.abstract):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.database) is None:
        fail(f"cannot read {arguments.database}")
    technology = database.getTech()
    master = database.findMaster(arguments.macro)
    if master is None:
        fail(f"{arguments.database} has no master {arguments.macro}")

    pins = read_abstract(arguments.abstract, arguments.macro)
    names = {mterm.getName() for mterm in master.getMTerms()}
    if names != set(pins):
        fail(f"the pins of {arguments.abstract} differ from those of the master {arguments.macro}")

    # The odb API only adds entries, so a master that has any already is left alone.
    for mterm in master.getMTerms():
        if mterm.hasDefaultAntennaModel() or mterm.getDiffArea():
            fail(f"{arguments.macro}/{mterm.getName()} already has antenna data")

    entries = 0
    for mterm in master.getMTerms():
        for keyword, model, area, layer_name in pins[mterm.getName()]:
            layer = technology.findLayer(layer_name)
            if layer is None:
                fail(f"{arguments.macro}/{mterm.getName()}: no layer {layer_name}")
            if keyword == "ANTENNAGATEAREA":
                if model != "OXIDE1":
                    fail(f"{arguments.macro}/{mterm.getName()}: gate area under {model}")
                mterm.createDefaultAntennaModel().addGateAreaEntry(area, layer)
            elif keyword == "ANTENNADIFFAREA":
                mterm.addDiffAreaEntry(area, layer)
            elif keyword == "ANTENNAPARTIALMETALAREA":
                mterm.addPartialMetalAreaEntry(area, layer)
            elif keyword == "ANTENNAPARTIALCUTAREA":
                mterm.addPartialCutAreaEntry(area, layer)
            else:
                fail(f"{arguments.macro}/{mterm.getName()}: {keyword} is not read")
            entries += 1

    bare = [mterm.getName() for mterm in master.getMTerms()
            if mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND") and not mterm.hasDefaultAntennaModel()]
    if bare:
        fail(f"{len(bare)} inputs of {arguments.macro} have no gate area in {arguments.abstract}, first {bare[0]}")
    gated = sum(1 for mterm in master.getMTerms() if mterm.hasDefaultAntennaModel())
    odb.write_db(database, arguments.output)
    print(f"antenna_master: {arguments.macro}: {entries} antenna entries on {len(pins)} pins, "
          f"{gated} with gate area, wrote {arguments.output}")


main()
