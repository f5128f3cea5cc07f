#!/usr/bin/env python3
"""Flat timing of the top with its tiles linked in, and the clock arrival at every flop."""

import argparse
import fcntl
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
CORNERS = ["SS", "FF"]
KIT_KINDS = ["AO_{vt}VT_{corner}_nldm_211120.lib.gz", "OA_{vt}VT_{corner}_nldm_211120.lib.gz",
             "SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
             "SEQ_{vt}VT_{corner}_nldm_220123.lib"]

# The clock-to-gated-clock arc of the kit's ICG cells carries this condition. OpenSTA then passes
# no clock edge where scan_en holds the gate open, and leaves every flop behind it unclocked.
ICG_CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$')


class CannotRun(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["timing", "clock-tree"])
    parser.add_argument("--top-netlist", help="the top's final netlist")
    parser.add_argument("--top-spef", nargs="*", default=[], metavar="CORNER=FILE",
                        help="the top's extracted parasitics by corner")
    parser.add_argument("--top-db", help="a placed database of the top, used with estimated parasitics "
                        "when there is no final netlist")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--tile-view", help="the tile's slow Liberty view, to estimate the top's wires")
    parser.add_argument("--tile-report", help="report.json of the tile's own sign-off run")
    parser.add_argument("--tiles", type=int, default=16, help="instances of the tile in the top")
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--kit-lib", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--lock", help="file held while sessions run, so that they run one at a time")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--insertion-limit", type=float, default=600.0, help="ps")
    parser.add_argument("--skew-limit", type=float, default=100.0, help="ps")
    return parser.parse_args()


def pairs(values, what):
    found = {}
    for value in values:
        key, separator, path = value.partition("=")
        if not separator or not key or not path:
            raise CannotRun(f"{what} '{value}' is not KEY=FILE")
        found[key] = path
    return found


def need(path, what):
    if not path or not Path(path).is_file():
        raise CannotRun(f"no {what} ({path or 'not given'})")
    return path


# Small files count by content, large ones by size and time
def fingerprint(paths):
    digest = hashlib.sha256()
    for path in paths:
        status = Path(path).stat()
        if status.st_size < 1 << 20:
            stamp = hashlib.sha256(Path(path).read_bytes()).hexdigest()
        else:
            stamp = f"{status.st_size} {status.st_mtime_ns}"
        digest.update(f"{Path(path).resolve()} {stamp}\n".encode())
    return digest.hexdigest()


def run_tool(command, log, timeout, environment):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, **environment})
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} ended with code {result.returncode}, see {log}")


# Kit Liberty of one corner, with the ICG arcs freed of their condition in copies under work
def corner_liberty(kit_lib, corner, work):
    files = []
    for vt in ["L", "R", "SL"]:
        for kind in KIT_KINDS:
            path = Path(kit_lib) / ("asap7sc7p5t_" + kind.format(vt=vt, corner=corner))
            need(str(path), "kit Liberty")
            if not kind.startswith("SEQ"):
                files.append(str(path))
                continue
            copy = Path(work) / "liberty" / path.name
            kept = []
            removed = 0
            arc = None
            for line in path.read_text().splitlines(keepends=True):
                group = re.match(r"^\s*(\w+)\s*\(", line)
                if group:
                    arc = "" if group[1] == "timing" else None
                arc_type = re.match(r"^\s*timing_type\s*:\s*(\w+)", line)
                if arc_type and arc is not None:
                    arc = arc_type[1]
                if arc and arc.startswith("combinational") and ICG_CONDITION.match(line):
                    removed += 1
                    continue
                kept.append(line)
            if not removed:
                raise CannotRun(f"{path} has no conditional ICG arc to free")
            text = "".join(kept)
            if not copy.is_file() or copy.read_text() != text:
                copy.parent.mkdir(parents=True, exist_ok=True)
                copy.write_text(text)
            files.append(str(copy))
    return files


# The top's netlist and parasitics by corner, either final or estimated from a database
def top_inputs(arguments, work):
    if arguments.top_netlist and Path(arguments.top_netlist).is_file():
        spefs = pairs(arguments.top_spef, "top parasitics")
        for corner in arguments.corners:
            need(spefs.get(corner), f"top parasitics at {corner}")
        return arguments.top_netlist, spefs, f"top {arguments.top_netlist} with its extracted parasitics"
    if not arguments.top_db:
        raise CannotRun(f"no final netlist of the top ({arguments.top_netlist}) and no database to estimate from")
    need(arguments.top_db, "database of the top")
    need(arguments.tile_view, "slow Liberty view of the tile")
    estimate = Path(work) / "estimate"
    estimate.mkdir(parents=True, exist_ok=True)
    netlist = estimate / "mjv_top.v"
    spef = estimate / "mjv_top.spef"
    stamp = estimate / "inputs.txt"
    key = fingerprint([arguments.top_db, arguments.tile_view, SCRIPTS / "flat_estimate.tcl"])
    if not (stamp.is_file() and stamp.read_text() == key and netlist.is_file() and spef.is_file()):
        stamp.unlink(missing_ok=True)
        liberty = corner_liberty(arguments.kit_lib, "SS", work) + [arguments.tile_view]
        run_tool(["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "flat_estimate.tcl")],
                 estimate / "estimate.log", arguments.timeout,
                 {"FLAT_THREADS": str(arguments.threads), "FLAT_DB": arguments.top_db,
                  "FLAT_LIBERTY": " ".join(liberty), "FLAT_NETLIST": str(netlist), "FLAT_SPEF": str(spef)})
        stamp.write_text(key)
    note = f"top {netlist} written from {arguments.top_db}, with parasitics estimated from placement"
    return str(netlist), {corner: str(spef) for corner in arguments.corners}, note


def read_summary(path):
    summary = {}
    for line in Path(path).read_text().splitlines():
        key, separator, value = line.partition("\t")
        if not separator:
            raise CannotRun(f"unreadable line in {path}: {line!r}")
        summary[key] = value
    return summary


# One sta session for each mode and corner, reused while its inputs stay the same
def run_sessions(arguments, work):
    top_netlist, top_spefs, note = top_inputs(arguments, work)
    need(arguments.tile_netlist, "tile netlist")
    tile_spefs = pairs(arguments.tile_spef, "tile parasitics")
    sdcs = pairs(arguments.sdc, "constraints")
    sessions = {}
    for mode, sdc in sdcs.items():
        need(sdc, f"constraints of mode {mode}")
        for corner in arguments.corners:
            if corner not in CORNERS:
                raise CannotRun(f"corner {corner} is not one of {', '.join(CORNERS)}")
            tile_spef = need(tile_spefs.get(corner), f"tile parasitics at {corner}")
            liberty = corner_liberty(arguments.kit_lib, corner, work)
            out = Path(work) / f"{mode}_{corner}"
            out.mkdir(parents=True, exist_ok=True)
            inputs = [top_netlist, arguments.tile_netlist, top_spefs[corner], tile_spef, sdc, *liberty,
                      SCRIPTS / "flat_timing.tcl"]
            key = fingerprint(inputs)
            stamp = out / "inputs.txt"
            summary_file = out / "summary.tsv"
            if not (stamp.is_file() and stamp.read_text() == key and summary_file.is_file()):
                stamp.unlink(missing_ok=True)
                summary_file.unlink(missing_ok=True)
                start = time.time()
                run_tool(["sta", "-no_splash", "-threads", str(arguments.threads), "-exit",
                          str(SCRIPTS / "flat_timing.tcl")],
                         out / "session.log", arguments.timeout,
                         {"FLAT_LIBERTY": " ".join(liberty),
                          "FLAT_NETLISTS": f"{top_netlist} {arguments.tile_netlist}",
                          "FLAT_TOP": "mjv_top", "FLAT_TILE": "mjv_tile",
                          "FLAT_TOP_SPEF": top_spefs[corner], "FLAT_TILE_SPEF": tile_spef,
                          "FLAT_SDC": sdc, "FLAT_OUT": str(out)})
                stamp.write_text(key)
                print(f"session {mode} {corner}: {time.time() - start:.0f} s")
            else:
                print(f"session {mode} {corner}: reused from {out}")
            summary = read_summary(summary_file)
            if summary.get("done") != "1":
                raise CannotRun(f"session {mode} {corner} did not finish, see {out}/session.log")
            if int(summary.get("tiles", 0)) != arguments.tiles:
                raise CannotRun(f"session {mode} {corner} linked {summary.get('tiles')} tiles, "
                                f"not {arguments.tiles}")
            sessions[(mode, corner)] = (out, summary)
    return sessions, note, sdcs


def slack(summary, key):
    value = summary.get(f"{key}_slack")
    if value is None:
        raise CannotRun(f"the session wrote no {key} slack")
    return None if value == "none" else float(value)


def path_text(summary, key):
    if summary.get(f"{key}_slack") in (None, "none"):
        return "no path"
    return (f"{summary[key + '_start']} -> {summary[key + '_end']} "
            f"({summary[key + '_launch']} to {summary[key + '_capture']})")


def show(value):
    return "none" if value is None else f"{value:.1f}"


def tile_own_slacks(report):
    if not report:
        return {}
    figures = json.loads(Path(need(report, "tile sign-off report")).read_text()).get("figures", {})
    found = {}
    for name, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns", name)
        if match:
            found[(match[1], match[2], match[3])] = value * 1000.0
    return found


# Drivers that load a net and still have no parasitics, listed by the session
def unannotated(out):
    report = Path(out) / "unannotated.txt"
    if not report.is_file():
        raise CannotRun(f"no list of unannotated drivers in {out}")
    return [line for line in report.read_text().splitlines() if line.strip()]


def check_timing(arguments, sessions, note):
    own = tile_own_slacks(arguments.tile_report)
    failures = []
    worst = {}
    print(f"flat timing: {note}; tile {arguments.tile_netlist}, {arguments.tiles} instances")
    print("slack in ps         setup    hold   tile edge setup/hold   tile inside setup/hold   tile's own run setup/hold")
    for (mode, corner), (out, summary) in sessions.items():
        figures = {key: slack(summary, key) for key in
                   ["setup", "hold", "tile_edge_setup", "tile_edge_hold", "tile_inside_setup", "tile_inside_hold"]}
        own_setup = own.get(("setup", mode, corner))
        own_hold = own.get(("hold", mode, corner))
        print(f"{mode:6} {corner:4} {show(figures['setup']):>12} {show(figures['hold']):>7} "
              f"{show(figures['tile_edge_setup']):>14} {show(figures['tile_edge_hold']):>7} "
              f"{show(figures['tile_inside_setup']):>16} {show(figures['tile_inside_hold']):>7} "
              f"{show(own_setup):>20} {show(own_hold):>7}")
        for check in ["setup", "hold"]:
            value = figures[check]
            if value is None:
                failures.append(f"no {check} path in {mode} {corner}")
                continue
            if check not in worst or value < worst[check][0]:
                worst[check] = (value, f"{mode} {corner}")
            if value < 0:
                failures.append(f"{check} {value:.1f} ps in {mode} {corner}")
        dropped = unannotated(out)
        if dropped:
            failures.append(f"{len(dropped)} loaded drivers without parasitics in {mode} {corner}, "
                            f"first {dropped[0]}")
        unclocked = int(summary.get("unclocked_registers", -1))
        if unclocked != 0:
            failures.append(f"{unclocked} registers without a clock in {mode} {corner}")
    print("worst paths")
    for (mode, corner), (out, summary) in sessions.items():
        for key in ["setup", "hold", "tile_edge_setup", "tile_edge_hold", "tile_inside_setup", "tile_inside_hold"]:
            print(f"  {mode} {corner} {key.replace('_', ' ')} {show(slack(summary, key))} ps: {path_text(summary, key)}")
        print(f"  reports in {out}")
    print("loss on tile paths against the tile's own run (own worst less flat worst of edge and inside, ps)")
    for (mode, corner), (out, summary) in sessions.items():
        losses = []
        for check in ["setup", "hold"]:
            flat = [value for value in (slack(summary, f"tile_edge_{check}"), slack(summary, f"tile_inside_{check}"))
                    if value is not None]
            own_value = own.get((check, mode, corner))
            if flat and own_value is not None:
                losses.append(f"{check} {own_value - min(flat):.1f}")
            else:
                losses.append(f"{check} not known")
        print(f"  {mode} {corner}: {', '.join(losses)}")
    figures = ", ".join(f"worst {check} {worst[check][0]:.1f} ps in {worst[check][1]}" for check in ["setup", "hold"]
                        if check in worst) + estimated(note)
    if failures:
        print(f"check flat-timing: FAIL ({'; '.join(failures)}; {figures})")
        return 1
    print(f"check flat-timing: PASS ({figures})")
    return 0


def estimated(note):
    return "; the top's wires estimated from its placement" if "estimated" in note else ""


def read_arrivals(out):
    path = Path(out) / "arrivals.tsv"
    if not path.is_file():
        raise CannotRun(f"no clock arrivals in {out}")
    arrivals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise CannotRun(f"unreadable line {number} of {path}")
        pin, clock, value = fields
        try:
            arrival = float(value)
        except ValueError:
            raise CannotRun(f"no arrival at {pin} in {path}")
        if abs(arrival) > 1e9:
            raise CannotRun(f"no {clock} edge reaches {pin}")
        arrivals.setdefault(clock, []).append((arrival, pin))
    return arrivals


# Clock-path slew limits in the constraints, if any
def clock_slew_limits(sdcs):
    limits = []
    for sdc in sdcs.values():
        text = re.sub(r"\\\n", " ", Path(sdc).read_text())
        for line in text.splitlines():
            line = line.split("#", 1)[0]
            if "set_max_transition" not in line:
                continue
            if "-clock_path" in line or "get_clocks" in line or "all_clocks" in line:
                numbers = re.findall(r"(?<![\w.-])(\d+(?:\.\d+)?)(?![\w.])", line)
                if not numbers:
                    raise CannotRun(f"unparsed clock slew limit in {sdc}: {line.strip()}")
                limits.append((float(numbers[0]), sdc))
    return limits


def check_clock_tree(arguments, sessions, note, sdcs):
    failures = []
    print(f"clock tree, flat: {note}")
    print("arrival of the rising edge at each flop's clock pin from the clock port, without derates (ps)")
    worst_insertion = (0.0, "")
    worst_skew = (0.0, "")
    for (mode, corner), (out, summary) in sessions.items():
        arrivals = read_arrivals(out)
        if "clk" not in arrivals:
            raise CannotRun(f"no clk flops in {mode} {corner}")
        for clock in sorted(arrivals, key=lambda name: name != "clk"):
            values = sorted(arrivals[clock])
            first, last = values[0], values[-1]
            skew = last[0] - first[0]
            groups = {"tile": [a for a, pin in values if pin.startswith("g_tile")],
                      "top": [a for a, pin in values if not pin.startswith("g_tile")]}
            spread = ", ".join(f"{name} {min(group):.1f} to {max(group):.1f} ({len(group)})"
                               for name, group in groups.items() if group)
            print(f"  {mode} {corner} {clock}: {len(values)} flops, insertion {last[0]:.1f} at {last[1]}, "
                  f"earliest {first[0]:.1f} at {first[1]}, skew {skew:.1f}; {spread}")
            if last[0] > worst_insertion[0]:
                worst_insertion = (last[0], f"{clock} {mode} {corner}")
            if skew > worst_skew[0]:
                worst_skew = (skew, f"{clock} {mode} {corner}")
            if last[0] > arguments.insertion_limit:
                failures.append(f"{clock} insertion {last[0]:.1f} ps in {mode} {corner}")
            if skew > arguments.skew_limit:
                failures.append(f"{clock} skew {skew:.1f} ps in {mode} {corner}")
    limits = clock_slew_limits(sdcs)
    slews = {key: float(summary["clock_slew"]) for key, (out, summary) in sessions.items()}
    worst_slew = max(slews.items(), key=lambda item: item[1])
    if limits:
        limit = min(value for value, sdc in limits)
        for (mode, corner), value in slews.items():
            pin = sessions[(mode, corner)][1]["clock_slew_pin"]
            print(f"  clock-tree slew {mode} {corner}: {value:.1f} ps at {pin} (limit {limit:g})")
            if value > limit:
                failures.append(f"clock-tree slew {value:.1f} ps at {pin} in {mode} {corner}")
    else:
        print(f"  clock-tree slew: the check does not apply, since no set_max_transition in "
              f"{', '.join(sdcs.values())} names clocks or clock paths; largest seen "
              f"{worst_slew[1]:.1f} ps in {' '.join(worst_slew[0])}")
    figures = (f"insertion {worst_insertion[0]:.1f} ps ({worst_insertion[1]}), skew {worst_skew[0]:.1f} ps "
               f"({worst_skew[1]}), limits {arguments.insertion_limit:g} and {arguments.skew_limit:g}"
               + estimated(note))
    if failures:
        print(f"check clock-tree: FAIL ({'; '.join(failures)}; {figures})")
        return 1
    print(f"check clock-tree: PASS ({figures})")
    return 0


def main():
    arguments = parse_arguments()
    name = "flat-timing" if arguments.check == "timing" else "clock-tree"
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        # One flat session at a time, since each takes several GB
        lock_path = Path(arguments.lock or work / "lock")
        lock_path.parent.mkdir(parents=True, exist_ok=True)
        lock = open(lock_path, "w")
        fcntl.flock(lock, fcntl.LOCK_EX)
        sessions, note, sdcs = run_sessions(arguments, work)
        if arguments.check == "timing":
            return check_timing(arguments, sessions, note)
        return check_clock_tree(arguments, sessions, note, sdcs)
    except (CannotRun, KeyError, ValueError, OSError) as error:
        print(f"check {name}: FAIL (cannot run: {error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
