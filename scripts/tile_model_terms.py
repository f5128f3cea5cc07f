#!/usr/bin/env python3
"""Tile-edge paths timed flat and through the tile's Liberty view, taken apart term by term."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))
from check_flat_timing import CannotRun, corner_liberty, fingerprint, need, pairs, run_tool  # noqa: E402

TILE = re.compile(r"^g_tile\[\d+\]\.u_tile(/|$)")
LINE = re.compile(r"^\s*(?P<slew>-?[\d.]+)?\s+(?P<delay>-?[\d.]+)\s+(?P<time>-?[\d.]+)\s+(?P<edge>[\^v])\s+"
                  r"(?P<pin>\S+) \((?P<cell>[^)]+)\)$")
TERM = re.compile(r"^\s*(?P<delay>-?[\d.]+)\s+(?P<time>-?[\d.]+)\s+(?P<what>clock uncertainty|clock reconvergence "
                  r"pessimism|library setup time|library hold time)$")
INPUT_DELAY = re.compile(r"^\s*(?P<delay>-?[\d.]+)\s+(?P<time>-?[\d.]+)\s+[\^v]\s+input external delay$")
SLACK = re.compile(r"^\s*(?P<slack>-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")
COLUMNS = ["launch clock, top", "launch clock, tile", "data, top", "wire at tile pin", "tile arc",
           "capture clock, top", "capture clock, tile", "check", "pessimism removal", "uncertainty"]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--tile-view", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--kit-lib", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--rst", help="also write the tables in reStructuredText to this file")
    return parser.parse_args()


def session(kind, arguments, mode, corner, sdc, flat_out):
    out = Path(arguments.work) / f"{kind}_{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    top_spef = need(pairs(arguments.top_spef, "top parasitics").get(corner), f"top parasitics at {corner}")
    liberty = corner_liberty(arguments.kit_lib, corner, arguments.work)
    netlists = [need(arguments.top_netlist, "top netlist")]
    environment = {"TERMS_KIND": kind, "TERMS_OUT": str(out), "TERMS_PATHS": str(arguments.paths),
                   "TERMS_SDC": sdc, "TERMS_TOP_SPEF": top_spef}
    inputs = [*netlists, top_spef, sdc, *liberty, SCRIPTS / "tile_edge_paths.tcl"]
    if kind == "flat":
        netlists.append(need(arguments.tile_netlist, "tile netlist"))
        tile_spef = need(pairs(arguments.tile_spef, "tile parasitics").get(corner), f"tile parasitics at {corner}")
        environment["TERMS_TILE_SPEF"] = tile_spef
        inputs += [netlists[-1], tile_spef]
    else:
        view = need(pairs(arguments.tile_view, "tile views").get(corner), f"tile view at {corner}")
        liberty = liberty + [view]
        environment["TERMS_FLAT"] = str(flat_out)
        inputs += [view] + sorted(Path(flat_out).glob("paths_*.tsv"))
    environment["TERMS_LIBERTY"] = " ".join(liberty)
    environment["TERMS_NETLISTS"] = " ".join(netlists)
    stamp = out / "inputs.txt"
    key = fingerprint(inputs)
    if not (stamp.is_file() and stamp.read_text() == key):
        stamp.unlink(missing_ok=True)
        run_tool(["sta", "-no_splash", "-threads", str(arguments.threads), "-exit",
                  str(SCRIPTS / "tile_edge_paths.tcl")], out / "session.log", arguments.timeout, environment)
        stamp.write_text(key)
    summary = {}
    for line in (out / "summary.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[1] == "done":
            summary["done"] = True
        else:
            summary[(fields[1], fields[2])] = None if fields[4] == "none" else float(fields[4])
    if not summary.get("done"):
        raise CannotRun(f"{kind} session {mode} {corner} did not finish, see {out}/session.log")
    return out, summary


# One report_checks path in full_clock_expanded form, into its terms
# Points inside a tile exist only in the flat analysis. The first of them on a clock or data
# path into the tile is an input pin, whose delay is the wire from the top's driver, and is
# counted with the top, as the view counts the wire to its pin.
def terms(block, kind, direction):
    start = re.search(r"^Startpoint: (\S+)", block, re.M)[1]
    end = re.search(r"^Endpoint: (\S+)", block, re.M)[1]
    launch, rest = block.split("data arrival time", 1)
    capture = rest.split("data required time", 1)[0]
    points = [point for point in map(LINE.match, launch.splitlines()) if point]
    # The launch clock ends at the startpoint's clock pin, or at the tile's clock pin in the view
    # A path from a port has no launch clock points, and its input delay counts as launch clock
    clock_end = next((index for index, point in enumerate(points) if point["pin"].startswith(start + "/")), -1)
    found = dict.fromkeys(COLUMNS, 0.0)

    def clock(points, side):
        entered = False
        for point in points:
            inside = kind == "flat" and bool(TILE.match(point["pin"]))
            part = "tile" if inside and entered else "top"
            entered = entered or inside
            found[f"{side} clock, {part}"] += float(point["delay"])

    clock(points[:clock_end + 1], "launch")
    for line in launch.splitlines():
        delay = INPUT_DELAY.match(line)
        if delay:
            found["launch clock, top"] += float(delay["delay"])
    clock([point for point in map(LINE.match, capture.splitlines()) if point], "capture")
    slew = None
    previous_inside = kind == "view" and direction == "out"
    for point in points[clock_end + 1:]:
        delay = float(point["delay"])
        inside = bool(TILE.match(point["pin"]))
        if direction == "in" and inside and slew is None:
            found["wire at tile pin"] += delay
            slew = float(point["slew"])
        elif direction == "out" and previous_inside and not inside and slew is None:
            found["wire at tile pin"] += delay
            slew = float(point["slew"])
        elif inside:
            found["tile arc"] += delay
        else:
            found["data, top"] += delay
        previous_inside = inside
    for line in capture.splitlines():
        term = TERM.match(line)
        if term:
            name = {"clock uncertainty": "uncertainty", "clock reconvergence pessimism": "pessimism removal"}.get(
                term["what"], "check")
            found[name] += float(term["delay"])
    slack = next(match for match in map(SLACK.match, rest.splitlines()) if match)
    return {"start": start, "end": end, "slack": float(slack["slack"]), "slew": slew, **found}


def read_paths(report, kind, direction):
    text = Path(report).read_text()
    blocks = ["Startpoint:" + block for block in text.split("Startpoint:")[1:]]
    return [terms(block, kind, direction) for block in blocks]


# Each term as what it adds to the slack, with the tile's own terms as one
GROUPS = {"launch clock": ["launch clock, top"], "top data and wire": ["data, top", "wire at tile pin"],
          "tile side": ["launch clock, tile", "tile arc", "capture clock, tile", "check"],
          "capture clock": ["capture clock, top"], "pessimism removal": ["pessimism removal"],
          "uncertainty": ["uncertainty"]}
ARRIVAL = {"launch clock, top", "launch clock, tile", "data, top", "wire at tile pin", "tile arc"}


def contributions(path, side):
    found = {}
    for group, names in GROUPS.items():
        total = 0.0
        for name in names:
            sign = -1.0 if (name in ARRIVAL) == (side == "max") else 1.0
            total += sign * path[name]
        found[group] = total
    return found


def short(name):
    return re.sub(r"\$_\w+$", "", name)


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def write_rst(path, worst, rows):
    parts = ["Worst slack through the tiles' pins (ps)", "",
             rst_table(["mode", "corner", "check", "direction", "flat", "view", "view less flat"],
                       [[mode, corner, "setup" if side == "max" else "hold", direction, show(flat), show(view),
                         show(None if flat is None or view is None else view - flat)]
                        for mode, corner, side, direction, flat, view in worst])]
    groups = {}
    for mode, corner, side, direction, flat_path, view_path in rows:
        groups.setdefault((mode, corner, side, direction), []).append((flat_path, view_path))
    for (mode, corner, side, direction), pairs_found in groups.items():
        check = "setup" if side == "max" else "hold"
        table = []
        for flat_path, view_path in pairs_found:
            flat_terms = contributions(flat_path, side)
            view_terms = contributions(view_path, side)
            gaps = [view_terms[group] - flat_terms[group] for group in GROUPS]
            gap = view_path["slack"] - flat_path["slack"]
            if abs(sum(gaps) - gap) > 0.5:
                raise CannotRun(f"terms of {flat_path['start']} add up to {sum(gaps):.1f}, not {gap:.1f}")
            table.append([f"{short(flat_path['start'])} to {short(flat_path['end'])}", show(flat_path["slack"]),
                          show(view_path["slack"]), show(gap), show(flat_path["slew"]), *map(show, gaps)])
        parts += ["", f"{mode} {corner}, {check}, paths {'into' if direction == 'in' else 'out of'} the tiles: "
                  "slack, pin slew and each term's share of view less flat (ps)", "",
                  rst_table(["path", "flat", "view", "view less flat", "pin slew", *GROUPS], table)]
    Path(path).write_text("\n".join(parts) + "\n")


def show(value):
    return "" if value is None else f"{value:.1f}"


def main():
    arguments = parse_arguments()
    Path(arguments.work).mkdir(parents=True, exist_ok=True)
    rows = []
    worst = []
    try:
        for mode, sdc in pairs(arguments.sdc, "constraints").items():
            need(sdc, f"constraints of mode {mode}")
            for corner in arguments.corners:
                flat_out, flat = session("flat", arguments, mode, corner, sdc, None)
                view_out, view = session("view", arguments, mode, corner, sdc, flat_out)
                for side in ["max", "min"]:
                    for direction in ["in", "out"]:
                        worst.append((mode, corner, side, direction, flat[(side, direction)], view[(side, direction)]))
                        flat_paths = read_paths(flat_out / f"paths_{side}_{direction}.rpt", "flat", direction)
                        view_paths = read_paths(view_out / f"paths_{side}_{direction}.rpt", "view", direction)
                        if len(flat_paths) != len(view_paths):
                            raise CannotRun(f"{len(flat_paths)} flat and {len(view_paths)} view paths for "
                                            f"{mode} {corner} {side} {direction}")
                        for flat_path, view_path in zip(flat_paths, view_paths):
                            rows.append((mode, corner, side, direction, flat_path, view_path))
    except (CannotRun, OSError, StopIteration, TypeError) as error:
        print(f"tile model terms: cannot run: {error}")
        return 1

    if arguments.rst:
        try:
            write_rst(arguments.rst, worst, rows)
        except CannotRun as error:
            print(f"tile model terms: cannot run: {error}")
            return 1
    print("Worst slack through the tiles' pins (ps)")
    print(f"{'mode':6} {'corner':6} {'check':6} {'direction':9} {'flat':>8} {'view':>8} {'view - flat':>11}")
    for mode, corner, side, direction, flat, view in worst:
        check = "setup" if side == "max" else "hold"
        gap = None if flat is None or view is None else view - flat
        print(f"{mode:6} {corner:6} {check:6} {direction:9} {show(flat):>8} {show(view):>8} {show(gap):>11}")
    print()
    print("Paths, flat against view; terms in ps, each as delay added along the path")
    for mode, corner, side, direction, flat_path, view_path in rows:
        check = "setup" if side == "max" else "hold"
        print(f"{mode} {corner} {check} {direction}: {flat_path['start']} -> {flat_path['end']}")
        print(f"    {'':8} {'slack':>7} {'slew':>6} " + " ".join(f"{name[:12]:>12}" for name in COLUMNS))
        for kind, path in [("flat", flat_path), ("view", view_path)]:
            print(f"    {kind:8} {path['slack']:7.1f} {show(path['slew']):>6} "
                  + " ".join(f"{path[name]:12.1f}" for name in COLUMNS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
