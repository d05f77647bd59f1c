#!/usr/bin/env python3
"""Splice the routed touched nets into the patched layout."""

import argparse
import sys

from def_sections import net_entries, read_def, section


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the edits and the old wiring")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session with the touched nets routed")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = [line.split()[0] for line in open(args.nets) if line.strip()]
    patched = read_def(args.patched)
    routed = read_def(args.routed)

    # The router uses the library's vias only, so both layouts must name the same vias
    if section(patched, "VIAS") != section(routed, "VIAS"):
        sys.exit("splice: the routed layout defines other vias than the patched one")

    # Take each touched net's entry from the routed layout
    routed_entries = dict(net_entries(routed))
    lines = patched.splitlines(keepends=True)
    begin = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    out = lines[:begin + 1]
    replaced = 0
    for name, entry in net_entries("".join(lines[begin:end + 1])):
        if name in touched:
            if name not in routed_entries:
                sys.exit(f"splice: the routed layout has no net {name}")
            out.append(routed_entries[name])
            replaced += 1
        else:
            out.append(entry)
    out.extend(lines[end:])
    if replaced != len(touched):
        sys.exit(f"splice: {replaced} of {len(touched)} touched nets found in the patched layout")

    with open(args.out, "w") as stream:
        stream.writelines(out)
    print(f"splice: {replaced} nets taken from the routed layout into {args.out}")


if __name__ == "__main__":
    main()
