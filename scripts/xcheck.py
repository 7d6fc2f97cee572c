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
FLOP = re.compile(r"^(\s*sg13g2_s?df\w+\s+)(\\\S+\s|[A-Za-z_][\w$]*\s)(\s*\()(.*?)(\);)", re.M | re.S)


def remove_reset(netlist, pattern):
    """Ties the reset of every flop whose name or output matches, so it powers up unknown."""
    count = 0

    def edit(match):
        nonlocal count
        pins = match.group(4)
        output = re.search(r"\.Q\((.*?)\)", pins, re.S)
        if not (re.search(pattern, match.group(2)) or (output and re.search(pattern, output.group(1)))):
            return match.group(0)
        pins, changed = re.subn(r"\.RESET_B\((.*?)\)(?=\s*[,)]|\s*$)", ".RESET_B(1'b1)", pins, count=1, flags=re.S)
        count += changed
        return match.group(1) + match.group(2) + match.group(3) + pins + match.group(5)

    netlist = FLOP.sub(edit, netlist)
    if not count:
        sys.exit(f"FAIL no flop with a reset matches {pattern}")
    return netlist, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--unreset", help="flops whose name or output matches lose their reset")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    netlist = options.netlist
    if options.unreset:
        with open(netlist) as stream:
            text, count = remove_reset(stream.read(), options.unreset)
        netlist = os.path.join(options.work, "netlist_unreset.v")
        with open(netlist, "w") as stream:
            stream.write(text)
        print(f"{count} flops matching {options.unreset} lost their reset")

    models = os.path.join(options.work, "cells.v")
    subprocess.run([sys.executable, os.path.join(HERE, "scan_cell_models.py"), "--netlist", netlist,
                    "--out", models, *LIBERTY], check=True)

    program = os.path.join(options.work, "xcheck.vvp")
    subprocess.run(["iverilog", "-g2012", "-s", "xcheck_tb", "-o", program,
                    models, netlist, os.path.join(REPO, "tests", "cases", "xcheck_tb.sv")], check=True)
    run = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=3600)
    print(run.stdout, end="")
    print(run.stderr, end="", file=sys.stderr)
    if run.returncode or "PASS xcheck" not in run.stdout or "FAIL" in run.stdout:
        sys.exit(1)


if __name__ == "__main__":
    main()
