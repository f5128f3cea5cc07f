#!/usr/bin/env python3
"""Standard-cell power of the whole block at idle, partial and full load, from the testbench's runs
on the gate-level netlists, against the specification's idle and partial-load ratios."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

NAME = "power"
RUNS = ["idle", "partial", "workload"]
TILES = 16
TILE_SCOPE = "mjv_tb/dut/g_tile[{}].u_tile"
BAND_SCOPE = "mjv_tb/dut"
REPLAY_SCOPE = "mjv_power_tile_replay/dut"
TOP_REPLAY_SCOPE = "mjv_power_top_replay/dut"
TILE_INPUTS = [("bx", 1), ("rst_n", 1), ("scan_en", 1), ("winner_valid", 1), ("word_req", 1), ("cl_data", 192),
               ("cl_valid", 4), ("dead_mask", 12), ("min_stations", 3), ("ob_data", 80), ("ob_valid", 2),
               ("r2_jet", 17), ("r2_track", 17), ("r2_veto", 17), ("scan_in", 4), ("threshold_jet", 14),
               ("threshold_track", 14), ("tile_id", 4), ("winner_slot", 3), ("winner_tile", 4), ("word_slot", 3)]
TILE_OUTPUTS = [("claim_valid", 1), ("cand_mask", 6), ("claim_r2", 17), ("claim_slot", 3), ("scan_out", 4),
                ("word_data", 64)]
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

# The kit's clock gate is a statetable cell, which read_liberty skips, so we model it here.
# The enable is caught while the clock is low and released on its rising edge.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_low;
  always_latch if (!CLK) enable_low = ENA | SE;
  assign GCLK = CLK & enable_low;
endmodule
"""

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL)\s", re.M)


def give_up(reason):
    print(f"check {NAME}: FAIL (cannot run: {reason})")
    sys.exit(1)


def run_logged(command, log, timeout, cwd=None, env=None):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd,
                                    env=env)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


# Cell models

def cell_models(netlists, libs, out, log, timeout):
    used = set()
    for path in netlists:
        with open(path) as handle:
            used.update(CELL.findall(handle.read()))
    generated = out + ".yosys.v"
    script = "read_liberty -ignore_miss_func " + " ".join(libs) + "; write_verilog -noattr " + generated
    if run_logged(["yosys", "-q", "-p", script], log, timeout) != 0:
        give_up(f"yosys could not read the Liberty models, see {log}")
    with open(generated) as handle:
        text = handle.read()
    bodies = {match.group(1): match.group(2)
              for match in re.finditer(r"^module (\w+?)_ASAP7_75t_\w+\((.*?)^endmodule", text, re.M | re.S)}

    lines = ["// Written by scripts/check_power.py from the kit's TT Liberty; do not edit.", "`timescale 1ns/1ps", ""]
    missing = []
    for base, flavour in sorted(used):
        name = f"{base}_ASAP7_75t_{flavour}"
        if base.startswith("ICG"):
            lines.append(CLOCK_GATE.format(name=name))
        elif base in bodies:
            lines.append(f"module {name}({bodies[base]}endmodule\n")
        else:
            missing.append(name)
    if missing:
        give_up(f"no Liberty function for {', '.join(missing)}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    return len(used)


# Simulation

def build_bench(name, top, traced, untraced, folder, threads, timeout):
    """A Verilator build, made again only when one of its inputs has changed. Only the nets of the
    traced files are dumped, and the cells' pins take the activity of their nets later."""
    obj = os.path.join(folder, name)
    config = os.path.join(folder, f"{name}.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        for path in untraced:
            handle.write(f'tracing_off -file "{path}"\n')
    command = [
        "verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
        "--top-module", top, "--Mdir", obj, "-o", name, "--build-jobs", str(threads),
        "--verilate-jobs", str(threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1",
        config, *untraced, *traced,
    ]

    digest = hashlib.sha256()
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    digest.update((version + " ".join(command[:command.index("--Mdir")]) + " ".join(traced)).encode())
    for path in untraced + traced:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    key = os.path.join(folder, f"{name}.key")
    binary = os.path.join(obj, name)
    if os.path.isfile(binary) and os.path.isfile(key):
        with open(key) as handle:
            if handle.read().strip() == digest.hexdigest():
                return binary, False

    if os.path.isdir(obj):
        shutil.rmtree(obj)
    if os.path.exists(key):
        os.remove(key)
    log = os.path.join(folder, f"{name}.log")
    code = run_logged(command, log, timeout)
    if code is None:
        give_up(f"the {name} build ran past {timeout} s, see {log}")
    if code != 0 or not os.path.isfile(binary):
        give_up(f"verilator exit {code} on the {name} build, see {log}")
    with open(key, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    return binary, True


def simulate(bench, run, load, work, cycles, timeout):
    """The run in full, judged by the testbench, and again up to the end of its steady window with
    the ports of the top and of every tile recorded."""
    results = {}
    for kind in ("judged", "window"):
        log = os.path.join(work, f"{load}.{kind}.log")
        command = [bench, f"+test={run}"]
        if kind == "window":
            ports = os.path.join(work, f"{load}.ports")
            os.makedirs(ports)
            command += [f"+power_window={cycles}", f"+power_ports={ports}"]
        start = time.time()
        code = run_logged(command, log, timeout, cwd=work)
        with open(log) as handle:
            text = handle.read()
        results[kind] = (code, text, time.time() - start)
    return results


def replay_top(binary, load, work, window, timeout):
    """The top's recorded ports into the top netlist, with the band's activity dumped."""
    saif = os.path.join(work, f"{load}.band.nets.saif")
    outputs = os.path.join(work, f"{load}.ports", "replay.outputs")
    log = os.path.join(work, f"{load}.band.replay.log")
    command = [binary, f"+stimulus={os.path.join(work, load + '.ports', 'top.inputs')}", f"+saif={saif}",
               f"+outputs={outputs}", f"+from_ps={window[0]}", f"+to_ps={window[1]}"]
    code = run_logged(command, log, timeout, cwd=work)
    if code is None:
        give_up(f"the replay of the top in the {load} run ran past {timeout} s, see {log}")
    with open(log) as handle:
        done = re.search(r"^REPLAY done", handle.read(), re.M)
    if code != 0 or not done or not os.path.isfile(saif):
        give_up(f"the replay of the top in the {load} run failed, see {log}")

    # Output changes before the window's end, against the testbench run's
    def changes(path):
        with open(path) as handle:
            return [line for line in handle if int(line.split()[0]) < window[1]]
    recorded = changes(os.path.join(work, f"{load}.ports", "top.outputs"))
    replayed = changes(outputs)
    if recorded != replayed:
        give_up(f"the top replayed differs at its outputs in the {load} run, see {outputs}")
    return saif


def replay(binary, load, tile, work, window, timeout):
    """One tile's recorded ports into the tile netlist alone, with its activity dumped."""
    saif = os.path.join(work, f"{load}.tile{tile}.nets.saif")
    log = os.path.join(work, f"{load}.tile{tile}.replay.log")
    command = [binary, f"+stimulus={os.path.join(work, load + '.ports', f'tile{tile}.ports')}", f"+saif={saif}",
               f"+from_ps={window[0]}", f"+to_ps={window[1]}"]
    code = run_logged(command, log, timeout, cwd=work)
    if code is None:
        give_up(f"the replay of tile {tile} in the {load} run ran past {timeout} s, see {log}")
    with open(log) as handle:
        match = re.search(r"^REPLAY (\d+) cycles, (\d+) output mismatches", handle.read(), re.M)
    if code != 0 or not match or not os.path.isfile(saif):
        give_up(f"the replay of tile {tile} in the {load} run failed, see {log}")
    if int(match.group(2)):
        give_up(f"tile {tile} replayed alone differs at its outputs in {match.group(2)} cycles of the {load} run")
    return saif


# Activity

PORT = re.compile(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
NET = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)\s*$")


def saif_net(expression):
    """A net as Verilator's SAIF names it: bits of a bus escaped, escaped names bare."""
    match = re.fullmatch(r"\\(\S+)(?:\s*\[(\d+)\])?", expression)
    if match:
        return match.group(1) + (f"\\[{match.group(2)}\\]" if match.group(2) else "")
    match = re.fullmatch(r"(\w+)\s*\[(\d+)\]", expression)
    if match:
        return f"{match.group(1)}\\[{match.group(2)}\\]"
    if re.fullmatch(r"[A-Za-z_]\w*", expression):
        return expression
    return None


def read_connections(path):
    """Port bits, and each standard cell with the net on each pin, of a flat netlist."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    ports = []
    for high, low, names in PORT.findall(text):
        for name in (word.strip() for word in names.split(",")):
            if high:
                step = 1 if int(high) >= int(low) else -1
                ports += [f"{name}\\[{bit}\\]" for bit in range(int(low), int(high) + step, step)]
            else:
                ports.append(name)
    instances = []
    for _, name, body in INSTANCE.findall(text):
        pins = [(pin, saif_net(expression)) for pin, expression in PIN.findall(body)]
        instances.append((name.lstrip("\\"), [(pin, net) for pin, net in pins if net]))
    if not instances:
        give_up(f"{path} holds no standard cell")
    return ports, instances


def read_activity(path, scopes):
    """Each net's high time, floating and unknown time and toggle count, for the scopes asked."""
    nets = {scope: {} for scope in scopes}
    stack = []
    timescale = None
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("(TIMESCALE"):
                timescale = stripped[len("(TIMESCALE"):].strip(" )")
            elif stripped.startswith("(INSTANCE "):
                stack.append((stripped.split(None, 1)[1], len(line) - len(line.lstrip(" "))))
            elif stripped == ")" and stack and len(line) - len(line.lstrip(" ")) == stack[-1][1]:
                stack.pop()
            elif stripped.startswith("(") and "(TC " in stripped:
                scope = "/".join(name for name, _ in stack)
                if scope in nets:
                    match = NET.match(line)
                    if not match:
                        give_up(f"{path}: unparsed line {stripped}")
                    nets[scope][match.group(1)] = tuple(int(match.group(k)) for k in range(2, 6))
    if timescale != "1ps":
        give_up(f"{path} has a time scale of {timescale}, not 1ps")
    empty = [scope for scope, table in nets.items() if not table]
    if empty:
        give_up(f"{path} holds no nets of {', '.join(empty)}")
    return nets


def write_saif(path, scope, duration, ports, instances, nets):
    """Pin activity of one level for OpenSTA, which reads pins and not nets. Verilator counts T1
    and TC from the start of the dump, and the window's length is the duration."""
    found = 0
    missing = 0

    def entry(name, net):
        nonlocal found, missing
        states = nets.get(net)
        if states is None:
            missing += 1
            return None
        found += 1
        high, floating, unknown, toggles = states
        low = duration - high - floating - unknown
        if low < 0:
            give_up(f"net {net} of {scope} is high for longer than the window")
        return f"({name} (T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}) (TC {toggles}))"

    names = scope.split("/")
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1ps)",
             f"(DURATION {duration})"]
    lines += [f"(INSTANCE {name}" for name in names]
    lines.append("(NET")
    lines += [line for line in (entry(port, port) for port in ports) if line]
    lines.append(")")
    for instance, pins in instances:
        entries = [line for line in (entry(pin, net) for pin, net in pins) if line]
        if entries:
            lines += [f"(INSTANCE {instance}", "(NET", *entries, "))"]
    lines += [")"] * len(names) + [")"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return found, missing


# Power

def power_session(label, netlist, top, spef, libs, lefs, skip, activities, work, threads, timeout):
    listing = os.path.join(work, f"{label}.activities")
    with open(listing, "w") as handle:
        for name, scope, path in activities:
            handle.write(f"{name} {scope} {path}\n")
    results = os.path.join(work, f"{label}.power")
    if os.path.exists(results):
        os.remove(results)
    env = dict(os.environ, POWER_THREADS=str(threads), POWER_LIBS=" ".join(libs), POWER_TECH_LEF=lefs[0],
               POWER_LEFS=" ".join(lefs[1:]), POWER_NETLIST=netlist, POWER_TOP=top, POWER_SPEF=spef or "",
               POWER_SKIP_CELLS=" ".join(skip), POWER_ACTIVITY_LIST=listing, POWER_RESULTS=results)
    log = os.path.join(work, f"{label}.openroad.log")
    code = run_logged(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "check_power.tcl")], log,
                      timeout, env=env)
    if code is None:
        give_up(f"OpenROAD ran past {timeout} s on the {label}, see {log}")
    with open(log) as handle:
        text = handle.read()
    if code != 0 or "POWER done" not in text:
        give_up(f"OpenROAD exit {code} on the {label}, see {log}")
    if re.search(r"^\[ERROR", text, re.M):
        give_up(f"OpenROAD reported an error on the {label}, see {log}")
    figures = {}
    with open(results) as handle:
        for line in handle:
            match = re.match(r"^(\S+) (\S+) (\S+) (\S+) (\d+) \{?(.*?)\}?$", line.strip())
            if not match:
                give_up(f"{results}: unparsed line {line.strip()}")
            counts = dict((origin, int(count)) for origin, count in re.findall(r"(\w+)\s+(\d+)", match.group(6)))
            if not counts:
                give_up(f"{results}: no annotation counts for {match.group(1)}")

            # The black boxes' pins carry no activity of their own
            counts["unannotated"] = counts.get("unannotated", 0) - int(match.group(5))
            if counts["unannotated"] < 0:
                give_up(f"{results}: fewer pins unannotated than the black boxes have for {match.group(1)}")
            figures[match.group(1)] = {
                "internal": float(match.group(2)), "switching": float(match.group(3)),
                "leakage": float(match.group(4)), "annotation": counts,
            }
    missing = [name for name, _, _ in activities if name not in figures]
    if missing:
        give_up(f"no power for {', '.join(missing)}, see {log}")
    return figures


# Report

def milliwatts(figure):
    return 1000.0 * (figure["internal"] + figure["switching"] + figure["leakage"])


def coverage(figure):
    counts = figure["annotation"]
    total = sum(count for origin, count in counts.items())
    return counts.get("saif", 0) / total if total else 0.0


def write_report(path, args, totals, ratios, figures, windows, bench_runs, cells, simulations, seconds, rebuilt,
                 corner_totals):
    full = sum(totals["workload"])
    lines = [
        "Standard-cell power of mjv_top at the typical corner",
        "",
        f"Tile: {args.tile_netlist} with {args.tile_spef}",
        f"Band: {args.top_netlist} with " + (args.top_spef if args.top_spef else
                                               "no wire parasitics (pin and port loads only)"),
        f"Liberty: {len(args.libs)} TT files of the kit; {cells} cell types simulated",
        f"Activity: {args.cycles} cycles of each run's loaded windows, from the testbench on the netlists",
        "",
        "load      bench run   window (ns)       16 tiles (mW)  band (mW)  total (mW)  of full load",
    ]
    for load in RUNS:
        tile_sum, band_power = totals[load]
        first, last = windows[load]
        lines.append(f"{load:9s} {bench_runs[load]:11s} {first / 1000:7.0f} to {last / 1000:<7.0f} "
                     f"{tile_sum:13.2f} {band_power:10.2f} {tile_sum + band_power:11.2f} "
                     f"{100.0 * (tile_sum + band_power) / full:12.1f}%")
    lines += [
        "",
        f"Limits: idle at most {args.idle_limit:g}% (measured {ratios['idle']:.1f}%), "
        f"partial load at most {args.partial_limit:g}% (measured {ratios['partial']:.1f}%).",
        "",
        "tile  " + "  ".join(f"{load + ' (mW)':>15s}" for load in RUNS),
    ]
    for tile in range(TILES):
        lines.append(f"{tile:4d}  " + "  ".join(f"{milliwatts(figures[f'{load}/tile{tile}']):15.3f}" for load in RUNS))
    lines += ["", "split of the total     internal (mW)  switching (mW)  leakage (mW)"]
    for load in RUNS:
        parts = [sum(figures[name][part] for name in figures if name.startswith(load + "/")) * 1000.0
                 for part in ("internal", "switching", "leakage")]
        lines.append(f"{load:22s} {parts[0]:13.2f} {parts[1]:15.2f} {parts[2]:13.3f}")
    if corner_totals:
        lines += [
            "",
            "Full load at other corners, from the workload's activity and the same parasitics",
            "",
            "corner  Liberty                       16 tiles (mW)  band (mW)  total (mW)  of TT",
        ]
        for corner, (tile_sum, band_power, kit_files, tile_lib) in corner_totals.items():
            lines.append(f"{corner:7s} {kit_files:2d} kit files, "
                         f"{os.path.basename(tile_lib):14s} {tile_sum:13.2f} {band_power:10.2f} "
                         f"{tile_sum + band_power:11.2f} {100.0 * (tile_sum + band_power) / full:6.1f}%")
    lowest = min(100.0 * coverage(figure) for figure in figures.values())
    simulated = min(figure["simulated"] for figure in figures.values())
    lines += [
        "",
        f"Pins with simulated activity: at least {simulated:.2f}% of the cells' connected pins found in the "
        f"dump, and at least {lowest:.2f}% of all pins annotated in OpenROAD, in every tile and in the band.",
        f"Run time: {seconds['build']:.0f} s to build the bench{'' if rebuilt else ' (reused)'}, "
        f"{seconds['simulation']:.0f} s to simulate, "
        f"{seconds['total']:.0f} s in all.",
    ]
    for load in RUNS:
        lines.append(f"  {load}: judged run {simulations[load]['judged'][2]:.0f} s, "
                     f"window run {simulations[load]['window'][2]:.0f} s")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the design description, which names the testbench's files")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", default="", help="empty while the top has no extracted parasitics")
    parser.add_argument("--libs", nargs="+", required=True, help="the kit's TT Liberty, every flavour")
    parser.add_argument("--tile-lib", required=True, help="the tile's typical timing model")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="the kit's cell LEFs")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench-dir", required=True, help="the built testbench, kept between runs")
    parser.add_argument("--report", required=True)
    parser.add_argument("--cycles", type=int, default=1000)
    parser.add_argument("--idle-limit", type=float, required=True, help="percent of full load")
    parser.add_argument("--partial-limit", type=float, required=True, help="percent of full load")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="percent of pins")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--bench-run", action="append", default=[], metavar="LOAD=RUN",
                        help="take a load's activity from another run of the bench")
    parser.add_argument("--corner-libs", nargs="+", default=[], metavar="CORNER=LIB",
                        help="the kit's Liberty of another corner, for the full load there")
    parser.add_argument("--corner-tile-libs", nargs="+", default=[], metavar="CORNER=LIB",
                        help="the tile's timing model of each corner in --corner-libs")
    args = parser.parse_args()

    started = time.time()
    for tool in ("yosys", "verilator", "openroad", "make"):
        if not shutil.which(tool):
            give_up(f"{tool} is not installed")
    for path in [args.tile_netlist, args.tile_spef, args.top_netlist, args.tile_lib, args.tech_lef, args.tile_lef,
                 *args.libs, *args.lefs, *([args.top_spef] if args.top_spef else [])]:
        if not os.path.isfile(path):
            give_up(f"{path} is missing")
    try:
        with open(args.design) as handle:
            bench_files = [os.path.join(ROOT, path) for path in json.load(handle)["bench"]["files"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        give_up(f"no testbench files in {args.design}: {error}")
    for path in bench_files:
        if not os.path.isfile(path):
            give_up(f"{path} is missing")
    bench_runs = {load: load for load in RUNS}
    for item in args.bench_run:
        load, _, run = item.partition("=")
        if load not in RUNS or not run:
            give_up(f"--bench-run {item} is not LOAD=RUN with a load of {', '.join(RUNS)}")
        bench_runs[load] = run

    # Other corners, by name
    corner_libs = {}
    for item in args.corner_libs:
        corner, _, path = item.partition("=")
        if not corner or not path:
            give_up(f"--corner-libs {item} is not CORNER=LIB")
        corner_libs.setdefault(corner, []).append(path)
    corner_tile_libs = {}
    for item in args.corner_tile_libs:
        corner, _, path = item.partition("=")
        if not corner or not path or corner in corner_tile_libs:
            give_up(f"--corner-tile-libs {item} is not CORNER=LIB, once for each corner")
        corner_tile_libs[corner] = path
    if set(corner_libs) != set(corner_tile_libs):
        give_up(f"corners with kit Liberty ({' '.join(sorted(corner_libs)) or 'none'}) and with a tile model "
                f"({' '.join(sorted(corner_tile_libs)) or 'none'}) differ")
    for path in [path for paths in corner_libs.values() for path in paths] + list(corner_tile_libs.values()):
        if not os.path.isfile(path):
            give_up(f"{path} is missing")

    work = os.path.abspath(args.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    netlists = [os.path.abspath(path) for path in (args.tile_netlist, args.top_netlist)]

    # Testbench on the netlists, and each tile alone
    folder = os.path.abspath(args.bench_dir)
    os.makedirs(folder, exist_ok=True)
    models = os.path.join(folder, "cells.v")
    cells = cell_models(netlists, args.libs, models, os.path.join(work, "models.log"), args.timeout)
    tile_ports, tile_cells = read_connections(netlists[0])
    top_ports, top_cells = read_connections(netlists[1])
    expected = {"clk"} | {name if width == 1 else f"{name}\\[{bit}\\]"
                          for name, width in TILE_INPUTS + TILE_OUTPUTS for bit in range(width)}
    if set(tile_ports) != expected or len(tile_ports) != len(expected):
        give_up(f"{args.tile_netlist} does not have the ports that the replay drives and compares")
    # Verilator fails internally (V3Localize) when it traces the testbench's own variables, and a
    # file with tracing off hides what it instantiates, so the testbench's scope alone is left out.
    # Verilator fails internally (V3Localize) when it traces the testbench, and a file with tracing
    # off hides everything instantiated in it. So the testbench records the ports of the top and
    # of each tile, and two replays of those recordings give the activity.
    builds = {
        "bench": ("mjv_tb", [], [models, *netlists, *bench_files, *[os.path.join(HERE, name) for name in (
            "power_window.sv", "power_top_ports.sv", "power_tile_ports.sv")]]),
        "top_replay": ("mjv_power_top_replay", [netlists[1], os.path.join(HERE, "power_top_replay.sv")],
                       [models, netlists[0]]),
        "tile_replay": ("mjv_power_tile_replay", [netlists[0], os.path.join(HERE, "power_tile_replay.sv")],
                        [models]),
    }
    jobs = max(1, args.threads // len(builds))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(builds)) as pool:
        futures = {name: pool.submit(build_bench, name, top, traced, untraced, folder, jobs, args.timeout)
                   for name, (top, traced, untraced) in builds.items()}
        binaries = {name: future.result() for name, future in futures.items()}
    bench = binaries["bench"][0]
    rebuilt = any(fresh for _, fresh in binaries.values())
    built = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.threads, len(RUNS))) as pool:
        futures = {load: pool.submit(simulate, bench, bench_runs[load], load, work, args.cycles, args.timeout)
                   for load in RUNS}
        simulations = {load: future.result() for load, future in futures.items()}

    windows = {}
    for load in RUNS:
        for kind in ("judged", "window"):
            code, text, _ = simulations[load][kind]
            log = os.path.join(work, f"{load}.{kind}.log")
            if code is None:
                give_up(f"the {load} run ran past {args.timeout} s, see {log}")
        code, text, _ = simulations[load]["judged"]
        if code != 0 or "BENCH PASS" not in text:
            give_up(f"the bench fails its {bench_runs[load]} run on the netlists, see {work}/{load}.judged.log")
        code, text, _ = simulations[load]["window"]
        match = re.search(r"^POWER window (\d+) (\d+) ps, (\d+) cycles", text, re.M)
        if code != 0 or not match:
            give_up(f"the {load} run gave no activity window, see {work}/{load}.window.log")
        windows[load] = (int(match.group(1)), int(match.group(2)))
        recorded = sorted(os.listdir(os.path.join(work, f"{load}.ports")))
        if recorded != sorted([f"tile{tile}.ports" for tile in range(TILES)] + ["top.inputs", "top.outputs"]):
            give_up(f"the {load} run recorded {len(recorded)} tiles' ports, not one file for each of {TILES}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {(load, tile): pool.submit(replay, binaries["tile_replay"][0], load, tile, work, windows[load],
                                             args.timeout) for load in RUNS for tile in range(TILES)}
        futures.update({(load, "band"): pool.submit(replay_top, binaries["top_replay"][0], load, work,
                                                    windows[load], args.timeout) for load in RUNS})
        replays = {key: future.result() for key, future in futures.items()}
    simulated = time.time()

    # Activity of each tile and of the band
    tile_activities = []
    band_activities = []
    pins = {}
    for load in RUNS:
        first, last = windows[load]
        nets = read_activity(replays[(load, "band")], [TOP_REPLAY_SCOPE])[TOP_REPLAY_SCOPE]
        clock = nets.get("clk")
        if clock is None or clock[3] != 2 * args.cycles:
            give_up(f"the band does not see {2 * args.cycles} clock edges in the {load} window")
        path = os.path.join(work, f"{load}.band.saif")
        pins[f"{load}/band"] = write_saif(path, BAND_SCOPE, last - first, top_ports, top_cells, nets)
        band_activities.append((f"{load}/band", BAND_SCOPE, path))
        for tile in range(TILES):
            nets = read_activity(replays[(load, tile)], [REPLAY_SCOPE])[REPLAY_SCOPE]
            clock = nets.get("clk")
            if clock is None or clock[3] != 2 * args.cycles:
                give_up(f"tile {tile} does not see {2 * args.cycles} clock edges in the {load} window")
            name = f"{load}/tile{tile}"
            path = os.path.join(work, f"{load}.tile{tile}.saif")
            scope = TILE_SCOPE.format(tile)
            pins[name] = write_saif(path, scope, last - first, tile_ports, tile_cells, nets)
            tile_activities.append((name, scope, path))

    # Power at TT
    lefs = [args.tech_lef, *args.lefs]
    tiles = power_session("tiles", netlists[0], "mjv_tile", args.tile_spef, args.libs, lefs, [], tile_activities,
                          work, args.threads, args.timeout)
    band = power_session("band", netlists[1], "mjv_top", args.top_spef, [*args.libs, args.tile_lib],
                         [*lefs, args.tile_lef], ["mjv_tile"], band_activities, work, args.threads, args.timeout)
    figures = {**tiles, **band}
    for name, (found, missing) in pins.items():
        figures[name]["simulated"] = 100.0 * found / (found + missing)

    # Full load at other corners
    # Only the Liberty changes. The activity is the workload's from the simulation at TT, and
    # the extraction is the same one, since the flow extracts a single set of parasitics.
    corner_figures = {}
    for corner, libs in corner_libs.items():
        tile_load = [activity for activity in tile_activities if activity[0].startswith("workload/")]
        band_load = [activity for activity in band_activities if activity[0].startswith("workload/")]
        corner_tiles = power_session(f"tiles.{corner}", netlists[0], "mjv_tile", args.tile_spef, libs, lefs, [],
                                     tile_load, work, args.threads, args.timeout)
        corner_band = power_session(f"band.{corner}", netlists[1], "mjv_top", args.top_spef,
                                    [*libs, corner_tile_libs[corner]], [*lefs, args.tile_lef], ["mjv_tile"],
                                    band_load, work, args.threads, args.timeout)
        for name, figure in {**corner_tiles, **corner_band}.items():
            figure["simulated"] = figures[name]["simulated"]
            corner_figures[f"{corner} {name}"] = figure

    poor = sorted(name for name, figure in {**figures, **corner_figures}.items()
                  if min(100.0 * coverage(figure), figure["simulated"]) < args.min_annotated)
    if poor:
        give_up(f"under {args.min_annotated:g}% of the pins have simulated activity in {', '.join(poor)}")

    # Figures and verdict
    totals = {}
    for load in RUNS:
        tile_sum = sum(milliwatts(figures[f"{load}/tile{tile}"]) for tile in range(TILES))
        totals[load] = (tile_sum, milliwatts(figures[f"{load}/band"]))
    full = sum(totals["workload"])
    if full <= 0.0:
        give_up("the full load gives no power")
    ratios = {load: 100.0 * sum(totals[load]) / full for load in ("idle", "partial")}
    corner_totals = {}
    for corner in corner_libs:
        tile_sum = sum(milliwatts(corner_figures[f"{corner} workload/tile{tile}"]) for tile in range(TILES))
        corner_totals[corner] = (tile_sum, milliwatts(corner_figures[f"{corner} workload/band"]),
                                 len(corner_libs[corner]), corner_tile_libs[corner])
    failed = []
    if ratios["idle"] > args.idle_limit:
        failed.append(f"idle over {args.idle_limit:g}%")
    if ratios["partial"] > args.partial_limit:
        failed.append(f"partial load over {args.partial_limit:g}%")

    write_report(args.report, args, totals, ratios, figures, windows, bench_runs, cells, simulations,
                 {"build": built - started, "simulation": simulated - built, "total": time.time() - started}, rebuilt,
                 corner_totals)
    for load in RUNS:
        tile_sum, band_power = totals[load]
        print(f"  {load:9s} {tile_sum + band_power:8.2f} mW (16 tiles {tile_sum:.2f}, band {band_power:.2f})")
    for corner, (tile_sum, band_power, _, _) in corner_totals.items():
        print(f"  workload {corner} {tile_sum + band_power:8.2f} mW (16 tiles {tile_sum:.2f}, band {band_power:.2f})")
    band_note = "" if args.top_spef else ", band without wires"
    figures_text = (f"idle {sum(totals['idle']):.2f} mW = {ratios['idle']:.1f}%, "
                    f"partial {sum(totals['partial']):.2f} mW = {ratios['partial']:.1f}% "
                    f"of full load {full:.2f} mW, {args.cycles} cycles a run{band_note}")
    if failed:
        print(f"check {NAME}: FAIL ({figures_text}; {'; '.join(failed)})")
        sys.exit(1)
    print(f"check {NAME}: PASS ({figures_text})")


if __name__ == "__main__":
    main()
