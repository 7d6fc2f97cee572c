#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(HERE)
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [
    os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
    os.path.join(KIT, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib"),
]


def read_chains(path):
    chains = {}
    current = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "chain":
                current = int(fields[1])
                chains[current] = []
            elif fields and fields[0] == "end":
                current = None
            elif current is not None and len(fields) == 4 and fields[1] == "flop":
                chains[current].append(fields[0].replace("\\", ""))
    if sorted(chains) != list(range(6)) or not all(chains.values()):
        sys.exit(f"FAIL {path} does not describe six chains")
    return chains


def break_link(netlist, name):
    """Ties the scan input of one flop low, which cuts its chain there."""
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name) + r"\s"
    match = re.search(r"\bsg13g2_sdf\w+\s+" + escaped + r"\s*\((.*?)\);", netlist, re.S)
    if not match:
        sys.exit(f"FAIL flop {name} is not in the netlist")
    pins = re.sub(r"\.SCD\((.*?)\)(?=\s*[,)]|\s*$)", ".SCD(1'b0)", match.group(1), count=1, flags=re.S)
    if pins == match.group(1):
        sys.exit(f"FAIL flop {name} has no scan input in the netlist")
    return netlist[:match.start(1)] + pins + netlist[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--break-chain", type=int, help="cut this chain in the middle before simulating")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    chains = read_chains(options.chains)
    netlist = options.netlist
    if options.break_chain is not None:
        flops = chains[options.break_chain]
        victim = flops[len(flops) // 2]
        with open(options.netlist) as stream:
            text = break_link(stream.read(), victim)
        netlist = os.path.join(options.work, "netlist_broken.v")
        with open(netlist, "w") as stream:
            stream.write(text)
        print(f"chain {options.break_chain} cut at {victim}, flop {len(flops) // 2} of {len(flops)}")

    models = os.path.join(options.work, "cells.v")
    subprocess.run([sys.executable, os.path.join(HERE, "scan_cell_models.py"), "--netlist", netlist,
                    "--out", models, *LIBERTY], check=True)

    # zeros for the unknowns of the macro views, which only reach functional inputs here
    build = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--build-jobs", "4", "--x-assign", "0", "--x-initial", "0",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-COMBDLY",
        "--top-module", "scan_shift_tb", "--Mdir", os.path.join(options.work, "obj"), "-o", "scan_shift",
        models, netlist, os.path.join(REPO, "tests", "cases", "scan_shift_tb.sv"),
    ]
    subprocess.run(build, check=True, stdout=subprocess.DEVNULL)

    lengths = ",".join(str(len(flops)) for _, flops in sorted(chains.items()))
    run = subprocess.run([os.path.join(options.work, "obj", "scan_shift"), f"+lengths={lengths}"],
                         capture_output=True, text=True, timeout=1800)
    print(run.stdout, end="")
    print(run.stderr, end="", file=sys.stderr)
    if run.returncode or "PASS scan shift" not in run.stdout or "FAIL" in run.stdout:
        sys.exit(1)


if __name__ == "__main__":
    main()
