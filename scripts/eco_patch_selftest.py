#!/usr/bin/env python3
"""Self-test of the ECO's comparison: no change between a netlist and itself, and exactly one
changed register input when one register's input is moved to another net."""

import argparse
import os
import re
import subprocess
import sys


def changed(arguments, released, patched, work):
    os.makedirs(work, exist_ok=True)
    command = [sys.executable, "-B", os.path.join(os.path.dirname(__file__), "eco_patch.py"),
               "--released", released, "--patched", patched, "--work", f"{work}/compare",
               "--patch", f"{work}/patch.txt", "--report", f"{work}/report.txt"] + arguments
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stdout + run.stderr)
        raise SystemExit(f"eco_patch selftest: FAIL (the comparison could not run in {work})")
    with open(f"{work}/report.txt") as handle:
        return [line.split()[1:] for line in handle if line.startswith("changed ")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True)
    parser.add_argument("--register", required=True, help="register whose D input is rewired")
    parser.add_argument("--work", required=True)
    args, rest = parser.parse_known_args()

    same = changed(rest, args.released, args.released, f"{args.work}/same")
    if same:
        print(f"eco_patch selftest: FAIL (a netlist against itself changes {len(same)} endpoints)")
        return 1

    # The register's D moves to its own output, which no synthesis of the RTL gives.
    with open(args.released) as handle:
        text = handle.read()
    pattern = re.compile(r"(\\" + re.escape(args.register) + r"\s*\(\s*\.CLK\([^)]*\),\s*\.D\()([^)]*)(\),\s*\.QN\(([^)]*)\))")
    match = pattern.search(text)
    if not match:
        print(f"eco_patch selftest: FAIL (no register {args.register} with CLK, D and QN in {args.released})")
        return 1
    bad = text[:match.start()] + match.group(1) + match.group(4) + match.group(3) + text[match.end():]
    bad_netlist = f"{args.work}/rewired.v"
    with open(bad_netlist, "w") as handle:
        handle.write(bad)
    found = changed(rest, args.released, bad_netlist, f"{args.work}/rewired")
    if found != [[args.register, "D"]]:
        print(f"eco_patch selftest: FAIL (one rewired register input gave {found})")
        return 1
    print(f"eco_patch selftest: PASS (no change against itself; {args.register} D found alone)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
