#!/usr/bin/env python3
"""Copy a SPEF without the D_NET sections of the named nets.

The ECO's placement session reads the start's extracted parasitics for the nets that it leaves as
they are. A start net that gained or lost pins would keep the parasitics of its old wiring, which
knew nothing of the new loads, so its section is left out and the session estimates it instead.
Names are compared without escapes, since the database and the SPEF escape different characters.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_without.py IN.spef NAMES OUT.spef")
    source, names_file, target = sys.argv[1:]
    wanted = {plain(line.rstrip("\n")) for line in open(names_file) if line.strip()}
    index = {}
    dropped = 0
    section = None
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if section is None and line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line[1:2].isdigit() and line.strip():
                section = "body"
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    index[fields[0]] = plain(fields[1])
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_without: unparsed line {line!r}")
                name = index.get(fields[1], plain(fields[1]))
                skipping = name in wanted
                if skipping:
                    dropped += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = len(wanted) - dropped
    print(f"spef_without: {dropped} of {len(wanted)} nets left out of {target}, {missing} not in the SPEF")


if __name__ == "__main__":
    main()
