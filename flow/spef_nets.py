#!/usr/bin/env python3
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_nets.py SPEF NET_LIST OUT")
    spef_path, list_path, out_path = sys.argv[1:]
    with open(list_path) as names:
        wanted = {plain(line.strip()) for line in names if line.strip()}

    indices = {}
    kept = 0
    with open(spef_path) as spef, open(out_path, "w") as out:
        section = "header"
        keep = True
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                token = line.split()[1]
                name = indices.get(token, token)
                keep = plain(name) in wanted
                kept += keep
            elif section == "names" and line.startswith("*"):
                index, name = line.split(None, 1)
                indices[index] = name.strip()
            if section != "nets" or keep:
                out.write(line)

    if not indices:
        sys.exit(f"spef_nets.py: {spef_path} has no name map")
    print(f"spef_nets.py: {kept} of {len(wanted)} listed nets copied to {out_path}")
    if kept < len(wanted) * 0.9:
        sys.exit(f"spef_nets.py: fewer than 90% of the listed nets are in {spef_path}")


if __name__ == "__main__":
    main()
