#!/usr/bin/env python3
"""Static drop of the top and its tiles together, per rail, from both levels' drop analyses."""

import argparse
import csv
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-ir", required=True, help="the top's ir folder (NET.voltage.csv, NET.log)")
    parser.add_argument("--tile-ir", required=True, help="the tile's ir folder")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--power-net", default="VDD", help="the rail whose supply the percentages count from")
    parser.add_argument("--tile-instances", default=r"g_tile\[\d+\]\.u_tile",
                        help="regular expression for the tile instances' names in the top")
    parser.add_argument("--tiles", type=int, default=16)
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, per rail")
    parser.add_argument("--top-share", type=float, default=2.0, help="percent, shown only")
    parser.add_argument("--tile-share", type=float, default=1.0, help="percent, shown only")
    return parser.parse_args()


def supply(folder, net):
    log = Path(folder) / f"{net}.log"
    if not log.is_file():
        raise CannotRun(f"no {log}")
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", log.read_text(), re.M)
    if not match:
        raise CannotRun(f"no supply voltage in {log}")
    return float(match[1])


# Rows of a voltage file as (instance, voltage), with the database's escapes taken out
def voltages(folder, net):
    path = Path(folder) / f"{net}.voltage.csv"
    if not path.is_file():
        raise CannotRun(f"no {path}")
    rows = []
    with open(path, newline="") as channel:
        reader = csv.reader(channel)
        header = next(reader, None)
        if header is None or header[0] != "Instance" or header[-1] != "Voltage":
            raise CannotRun(f"{path} does not start with the expected header")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise CannotRun(f"unreadable line {number} of {path}")
            try:
                rows.append((row[0].replace("\\", ""), float(row[-1])))
            except ValueError:
                raise CannotRun(f"unreadable voltage on line {number} of {path}")
    if not rows:
        raise CannotRun(f"{path} has no rows")
    return rows


def main():
    arguments = parse_arguments()
    try:
        reference = supply(arguments.tile_ir, arguments.power_net)
        tile_pattern = re.compile(arguments.tile_instances)
        failures = []
        figures = []
        print(f"combined static drop: top {arguments.top_ir}, tile {arguments.tile_ir}, supply {reference:g} V")

        # Worst drop inside the tile, fed at its pins at the rail's voltage
        tile_worst = {}
        for net in arguments.nets:
            rail = supply(arguments.tile_ir, net)
            tile_worst[net] = max((abs(voltage - rail), name) for name, voltage in voltages(arguments.tile_ir, net))
            drop, where = tile_worst[net]
            print(f"tile {net}: {1000 * drop:.2f} mV, {100.0 * drop / reference:.2f}% at {where}")

        top_reference = supply(arguments.top_ir, arguments.power_net)
        if abs(top_reference - reference) > 1e-6:
            raise CannotRun(f"the levels were analysed at {top_reference} V and {reference} V")
        print("rail   top at tile pins        tile inside          together   limit   top's worst anywhere")
        for net in arguments.nets:
            rail = supply(arguments.tile_ir, net)
            if abs(supply(arguments.top_ir, net) - rail) > 1e-6:
                raise CannotRun(f"the levels give {net} different voltages")

            # Worst drop at the tiles' supply pins in the top's analysis
            top_rows = voltages(arguments.top_ir, net)
            at_tiles = [(abs(voltage - rail), name) for name, voltage in top_rows if tile_pattern.fullmatch(name)]
            found = {name for drop, name in at_tiles}
            if len(found) != arguments.tiles:
                raise CannotRun(f"{net}: the top's voltage file has pins of {len(found)} tile instances, "
                                f"not {arguments.tiles}")
            top_drop, top_where = max(at_tiles)
            top_anywhere, anywhere_where = max((abs(voltage - rail), name) for name, voltage in top_rows)
            tile_drop, tile_where = tile_worst[net]

            # A tile's pins sit at most top_drop from the rail, and with its currents fixed the
            # tile's grid adds at most its own ideal-supply drop to that, so the sum bounds every cell.
            together = top_drop + tile_drop
            percent = {key: 100.0 * value / reference for key, value in
                       [("top", top_drop), ("tile", tile_drop), ("together", together), ("anywhere", top_anywhere)]}
            print(f"{net:5} {1000 * top_drop:6.2f} mV {percent['top']:5.2f}%  "
                  f"{1000 * tile_drop:6.2f} mV {percent['tile']:5.2f}%  "
                  f"{1000 * together:6.2f} mV {percent['together']:5.2f}%  {arguments.limit:g}%   "
                  f"{1000 * top_anywhere:6.2f} mV at {anywhere_where}")
            print(f"      top's worst tile pin at {top_where}, tile's worst cell {tile_where}; "
                  f"shares {arguments.top_share:g}% top, {arguments.tile_share:g}% tile")
            figures.append(f"{net} {percent['together']:.2f}%")
            if percent["together"] > arguments.limit:
                failures.append(f"{net} {percent['together']:.2f}% over {arguments.limit:g}%")
    except CannotRun as error:
        print(f"check ir-combined: FAIL (cannot run: {error})")
        return 1
    if failures:
        print(f"check ir-combined: FAIL ({'; '.join(failures)}; {', '.join(figures)})")
        return 1
    print(f"check ir-combined: PASS ({', '.join(figures)}, limit {arguments.limit:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
