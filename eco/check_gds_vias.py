#!/usr/bin/env python3
"""Check that a merged GDS holds every via of its DEF."""

import argparse
import collections
import re
import sys

import klayout.db as db

from compare_wires import wiring
from def_sections import net_entries, read_def, section


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    # Count the vias of the signal and supply wiring
    text = read_def(args.def_file)
    expected = collections.Counter()
    for _, entry in net_entries(section(text, "NETS")):
        expected.update(shape[1] for shape in wiring(entry) if shape[0] == "via")
    expected.update(re.findall(r"\) (\w+)(?= |\n)", section(text, "SPECIALNETS")))
    expected = collections.Counter({name: count for name, count in expected.items() if name.lower().startswith("via")})

    # Count the via cells placed in the top cell
    # The DEF reader of the merge names each via's cell VIA_ and the via's name.
    layout = db.Layout()
    layout.read(args.gds)
    found = collections.Counter()
    for instance in layout.top_cell().each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            found[name[4:]] += instance.size() if instance.is_regular_array() else 1

    faults = [f"{name}: {count} in the DEF, {found[name]} in the GDS"
              for name, count in sorted(expected.items()) if found[name] != count]
    faults += [f"{name}: none in the DEF, {count} in the GDS" for name, count in sorted(found.items()) if name not in expected]
    print(f"gds vias: {sum(expected.values())} vias of {len(expected)} kinds in the DEF, {sum(found.values())} in the GDS")
    for fault in faults:
        print(f"gds vias: FAIL: {fault}")
    if faults:
        print(f"gds vias: FAIL: {len(faults)} via kinds differ")
        sys.exit(1)
    print("gds vias: PASS")


if __name__ == "__main__":
    main()
