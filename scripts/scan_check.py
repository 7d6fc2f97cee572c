#!/usr/bin/env python3
import re
import sys

CHAINS = 6
SPREAD = 0.05
FIRST_STAGE = re.compile(r"(^|\.)stage1(\[\d+\])?(\$_\S+)?$")


def first_stage(cell):
    return any(FIRST_STAGE.search(name.replace("\\", "")) for name in (cell["name"], cell["net"]))


def read(path):
    census = None
    chains = []
    chain = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "flops" and len(fields) == 2 and chain is None:
                census = int(fields[1])
            elif fields[0] == "chain" and len(fields) == 5 and chain is None:
                chain = {"index": int(fields[1]), "in": fields[2], "out": fields[3],
                         "stated": int(fields[4]), "cells": []}
            elif fields[0] == "end" and len(fields) == 1 and chain is not None:
                chains.append(chain)
                chain = None
            elif len(fields) == 4 and fields[1] in ("flop", "latch") and chain is not None:
                chain["cells"].append({"name": fields[0], "kind": fields[1],
                                       "root": fields[2], "net": fields[3]})
            else:
                raise SystemExit(f"FAIL {path}:{number}: unreadable line: {line.rstrip()}")
    if chain is not None:
        raise SystemExit(f"FAIL {path}: chain {chain['index']} has no end")
    if census is None:
        raise SystemExit(f"FAIL {path}: no flop count")
    return census, chains


def check(census, chains):
    faults = []
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        faults.append(f"chains {[chain['index'] for chain in chains]}, expected 0 to {CHAINS - 1}")

    lengths = {}
    seen = {}
    for chain in chains:
        k = chain["index"]
        cells = chain["cells"]
        flops = [cell for cell in cells if cell["kind"] == "flop"]
        lengths[k] = len(flops)
        if (chain["in"], chain["out"]) != (f"LINK_SYM[{k}]", f"PIX[{k}]"):
            faults.append(f"chain {k} runs from {chain['in']} to {chain['out']}")
        if chain["stated"] != len(flops):
            faults.append(f"chain {k} states {chain['stated']} flops and lists {len(flops)}")
        for flop in flops:
            if flop["name"] in seen:
                faults.append(f"{flop['name']} is on chains {seen[flop['name']]} and {k}")
            seen[flop["name"]] = k
        if not cells or cells[-1]["kind"] != "flop":
            faults.append(f"chain {k} does not end on a flop")
        elif first_stage(cells[-1]):
            faults.append(f"chain {k} ends on synchronizer first stage {cells[-1]['name']}")
        if cells and cells[0]["kind"] != "flop":
            faults.append(f"chain {k} starts on a latch")

        # a latch joins exactly the flops whose roots differ, on the launching root
        for position, cell in enumerate(cells):
            before = cells[position - 1] if position else None
            after = cells[position + 1] if position + 1 < len(cells) else None
            if cell["kind"] == "latch":
                if before is None or after is None or before["kind"] != "flop" or after["kind"] != "flop":
                    faults.append(f"chain {k}: lockup {cell['name']} is not between two flops")
                elif before["root"] == after["root"]:
                    faults.append(f"chain {k}: lockup {cell['name']} joins two {before['root']} flops")
                elif cell["root"] != before["root"]:
                    faults.append(f"chain {k}: lockup {cell['name']} is on {cell['root']}, its launching flop on {before['root']}")
            elif after is not None and after["kind"] == "flop" and after["root"] != cell["root"]:
                faults.append(f"chain {k}: {cell['name']} ({cell['root']}) feeds {after['name']} ({after['root']}) without a lockup")
            if cell["kind"] == "flop" and first_stage(cell) and (after is None or after["kind"] != "flop"):
                faults.append(f"chain {k}: synchronizer first stage {cell['name']} does not feed a flop directly")

    if len(seen) != census:
        faults.append(f"{len(seen)} of {census} flops are on a chain")
    if lengths:
        shortest = min(lengths.values())
        longest = max(lengths.values())
        if shortest == 0 or longest > shortest * (1 + SPREAD):
            faults.append(f"chain lengths {shortest} to {longest} differ by more than {SPREAD:.0%}")
    return lengths, faults


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: scan_check.py CHAINS")
    census, chains = read(sys.argv[1])
    lengths, faults = check(census, chains)
    lockups = sum(cell["kind"] == "latch" for chain in chains for cell in chain["cells"])
    for k, length in sorted(lengths.items()):
        print(f"chain {k}: {length} flops")
    print(f"{sum(lengths.values())} of {census} flops on {len(chains)} chains, {lockups} lockup latches")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS scan chains")


if __name__ == "__main__":
    main()
