#!/usr/bin/env python3
"""Write a damaged copy of a SPEF file for the fault runs of the project's timing checks.

Every net that matches --net (a regular expression on its name), or that connects to an instance
whose name matches --instance, gets its capacitances and resistances multiplied by --factor. The
script fails if no net was damaged, so that a fault run can never pass on an untouched copy.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("damaged")
    parser.add_argument("--net", help="regular expression on net names")
    parser.add_argument("--instance", help="regular expression on instance names")
    parser.add_argument("--factor", type=float, default=20.0)
    parser.add_argument("--limit", type=int, default=0, help="damage at most this many nets (0: all)")
    args = parser.parse_args()
    if not args.net and not args.instance:
        sys.exit("spef_damage: FAIL: give --net or --instance")

    net_pattern = re.compile(args.net) if args.net else None
    instance_pattern = re.compile(args.instance) if args.instance else None
    names = {}
    damaged = 0
    with open(args.source) as source:
        lines = source.readlines()

    # NAME MAP
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*D_NET") or line.startswith("*PORTS"):
                break
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1].replace("\\", "")
    if not names:
        sys.exit(f"spef_damage: FAIL: no name map in {args.source}")

    def name_of(token):
        return names.get(token, token).replace("\\", "")

    # NETS
    # A net is read whole, judged, and written back scaled or as it was.
    out = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.startswith("*D_NET"):
            out.append(line)
            index += 1
            continue
        end = index
        while not lines[end].startswith("*END"):
            end += 1
        block = lines[index:end + 1]
        index = end + 1
        net = name_of(block[0].split()[1])
        hit = bool(net_pattern and net_pattern.search(net))
        if instance_pattern and not hit:
            for entry in block:
                fields = entry.split()
                if len(fields) >= 2 and fields[0] == "*I":
                    instance = name_of(fields[1].rsplit(":", 1)[0])
                    if instance_pattern.search(instance):
                        hit = True
                        break
        if not hit or (args.limit and damaged >= args.limit):
            out.extend(block)
            continue
        damaged += 1
        section = None
        for entry in block:
            fields = entry.split()
            if entry.startswith("*D_NET"):
                fields[2] = f"{float(fields[2]) * args.factor:.6g}"
                out.append(" ".join(fields) + "\n")
            elif entry.startswith("*CAP") or entry.startswith("*RES") or entry.startswith("*CONN"):
                section = fields[0]
                out.append(entry)
            elif section in ("*CAP", "*RES") and len(fields) in (3, 4) and fields[0].isdigit():
                fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
                out.append(" ".join(fields) + "\n")
            else:
                out.append(entry)

    if not damaged:
        sys.exit("spef_damage: FAIL: no net matched, nothing was damaged")
    with open(args.damaged, "w") as handle:
        handle.writelines(out)
    print(f"spef_damage: {damaged} nets scaled by {args.factor:g} in {args.damaged}")


if __name__ == "__main__":
    main()
