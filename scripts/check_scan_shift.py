#!/usr/bin/env python3
"""Scan shift simulation of a netlist through every chain that the flow stitched, flat or with its tiles."""

import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_cell_models  # noqa: E402
import netlist  # noqa: E402

NAME = "scan-shift"
SCAN_FLOP = re.compile(r"^SDF")
KIT_CELL = re.compile(r"^(\w+?)(?:x\w*)?_ASAP7_75t_(?:L|R|SL)$")
KIT_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
EXTRA_SHIFTS = 200
SEED = 7


def give_up(reason):
    print(f"check {NAME}: FAIL (cannot run: {reason})")
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                give_up(f"{path}:{number} is not 'chain position instance'")
            chain, position = int(words[0]), int(words[1])
            members = chains.setdefault(chain, [])
            if position != len(members):
                give_up(f"{path}:{number} puts position {position} after {len(members)} flops")
            members.append(words[2].replace("\\", ""))
    return chains


def read_module(path, name=None):
    try:
        modules = netlist.read_verilog(path)
    except (OSError, ValueError, IndexError) as error:
        give_up(f"{path}: {error}")
    if name is None:
        if len(modules) != 1:
            give_up(f"{path} holds {len(modules)} modules, not one")
        return next(iter(modules.values()))
    if name not in modules or len(modules) != 1:
        give_up(f"{path} does not hold module {name} alone")
    return modules[name]


def bare_name(name):
    """An instance name as the chain lists write it, without escapes."""
    return name.replace("\\", "")


def port_bits(module, port):
    width = module.ports[port][1]
    return [port] if width == 1 else [f"{port}[{i}]" for i in range(width)]


class Connections:
    """Drivers of each bit of one module, for tracing a chain's links back through repeaters."""

    def __init__(self, module, submodules):
        self.module = module
        self.inputs = set()
        for port, (direction, _) in module.ports.items():
            if direction == "input":
                self.inputs.update(port_bits(module, port))
        self.alias = {}
        for left, right in module.assigns:
            self.alias.update(zip(left, right))
        self.driver = {}
        self.instances = {}
        for inst in module.instances:
            self.instances[bare_name(inst.name)] = inst
            if inst.master in submodules:
                outputs = {p for p, (d, _) in submodules[inst.master].ports.items() if d == "output"}
            elif KIT_CELL.match(inst.master):
                outputs = KIT_OUTPUTS
            else:
                give_up(f"{module.name} instantiates {inst.master}, which is neither a kit cell nor a given module")
            for pin, bits in inst.pins.items():
                if pin in outputs:
                    for index, bit in enumerate(reversed(bits)):
                        self.driver[bit] = (inst, pin, index, len(bits))

    def pin_bit(self, inst, pin, index=0):
        bits = inst.pins.get(pin, [])
        if index >= len(bits):
            return None
        return bits[len(bits) - 1 - index]

    def source(self, bit):
        """What drives a bit, through buffers and inverters: a port bit, an instance pin, or nothing."""
        inversions = 0
        for _ in range(10000):
            if bit is None:
                return "nothing", inversions
            if bit in self.alias:
                bit = self.alias[bit]
                continue
            if bit in self.inputs:
                return f"port {bit}", inversions
            if re.fullmatch(r"\d+'[bdhoBDHO]\w+", bit):
                return f"constant {bit}", inversions
            if bit not in self.driver:
                return f"undriven net {bit}", inversions
            inst, pin, index, width = self.driver[bit]
            base = KIT_CELL.match(inst.master)
            if base and REPEATER.match(base.group(1)):
                inversions += 1 if INVERTER.match(base.group(1)) else 0
                bit = self.pin_bit(inst, "A")
                continue
            name = bare_name(inst.name)
            return (f"{name}/{pin}[{index}]" if width > 1 else f"{name}/{pin}"), inversions
        return "a loop of repeaters", inversions


def shift_cone(connections, members, submodule_inputs, outputs):
    """Cells that a shift through some chains can depend on: their flops and tiles, and the logic in
    front of the flops' scan, clock and enable pins, the tiles' inputs and the scan outputs. A flop
    outside the chains that this logic reads is kept without its own inputs. Returns the cells kept
    and the input port bits that they read.

    submodule_inputs lists, for each given module, the input port bits that its own cone reads.
    """
    keep = set()
    reached = set()
    stack = list(outputs)
    for inst in connections.module.instances:
        if bare_name(inst.name) not in members:
            continue
        keep.add(bare_name(inst.name))
        if inst.master in submodule_inputs:
            for bit in submodule_inputs[inst.master]:
                port, _, index = bit.partition("[")
                stack.append(connections.pin_bit(inst, port, int(index.rstrip("]") or 0)))
        else:
            stack += [bit for pin in ("SI", "SE", "CLK") for bit in inst.pins.get(pin, [])]
    while stack:
        bit = stack.pop()
        while bit in connections.alias:
            bit = connections.alias[bit]
        if bit in connections.inputs:
            reached.add(bit)
            continue
        if bit not in connections.driver:
            continue
        inst = connections.driver[bit][0]
        if bare_name(inst.name) in keep or inst.master in submodule_inputs:
            continue
        keep.add(bare_name(inst.name))
        if not SCAN_FLOP.match(inst.master):
            stack += [bit for pin, bits in inst.pins.items() if pin not in KIT_OUTPUTS for bit in bits]
    return keep, reached


def write_pruned(source, target, keep, submodules):
    """Copy a netlist without the cells and tiles that are not kept. Returns how many were left out."""
    with open(source) as handle:
        text = handle.read()
    masters = "|".join([r"\w+_ASAP7_75t_(?:L|R|SL)", *submodules])
    statement = re.compile(rf"^[ \t]*(?:{masters})[ \t]+(\\\S+|\w+)\s*\(.*?\);[ \t]*\n", re.M | re.S)
    dropped = 0

    def drop(match):
        nonlocal dropped
        if bare_name(netlist.clean(match.group(1))) in keep:
            return match.group(0)
        dropped += 1
        return ""

    text = statement.sub(drop, text)
    with open(target, "w") as handle:
        handle.write(text)
    return dropped


def strip_timing(path):
    """Drop the timing gates and checks of the kit's sequential models, in place.

    They feed only zero-valued timing checks, and in Icarus they are most of the events of a flop.
    The checks' delayed copies of the inputs become plain buffers.
    """
    with open(path) as handle:
        text = handle.read()

    def strip(match):
        body = match.group(0)
        timing = re.search(r"\n\s*// Timing\n.*?endspecify\n", body, re.S)
        if not timing:
            return body
        inputs = re.findall(r"\w+", " ".join(re.findall(r"^\s*input\s+([^;]*);", body, re.M)))
        copies = "".join(f"\tbuf (delayed_{pin}, {pin});\n" for pin in inputs if f"delayed_{pin}" in body)
        return body[:timing.start()] + "\n" + copies + body[timing.end():]

    text = re.sub(r"^module \w+.*?^endmodule", strip, text, flags=re.M | re.S)
    with open(path, "w") as handle:
        handle.write(text)


def check_links(connections, label, links):
    """Each link is a sink, the bit it reads, and the source that the chain list implies."""
    faults = []
    for sink, bit, expected in links:
        found, inversions = connections.source(bit)
        if found != expected or inversions % 2:
            odd = " through an odd number of inverters" if inversions % 2 else ""
            faults.append(f"{label} {sink} reads {found}{odd}, not {expected}")
    return faults


def chain_links(connections, chains, scan_in, scan_out, enable, entries=None):
    """Links of a module's chains, from the chain's entry through its listed flops to its scan output.

    entries gives the source of a chain's first flop where tiles stand between it and the scan input.
    """
    module = connections.module
    links = []
    for c in range(module.ports[scan_in][1]):
        source = (entries or {}).get(c, f"port {port_bits(module, scan_in)[c]}")
        for name in chains.get(c, []):
            inst = connections.instances[name]
            links.append((f"{name}/SI", connections.pin_bit(inst, "SI"), source))
            links.append((f"{name}/SE", connections.pin_bit(inst, "SE"), f"port {enable}"))
            source = f"{name}/QN"
        output = port_bits(module, scan_out)[c]
        links.append((f"port {output}", output, source))
    return links


def tile_links(connections, tiles, columns, per_tile, scan_in, scan_enable):
    """Top chain c threads tile chain c mod 4 up column c div 4, from row 0 to the top row."""
    entries, links = {}, []
    for c in range(columns * per_tile):
        column, k = divmod(c, per_tile)
        source = f"port {scan_in}[{c}]"
        for row in range(len(tiles) // columns):
            name = tiles[column + columns * row]
            inst = connections.instances[name]
            links.append((f"{name}/scan_in[{k}]", connections.pin_bit(inst, "scan_in", k), source))
            source = f"{name}/scan_out[{k}]"
        entries[c] = source
    for name in tiles:
        inst = connections.instances[name]
        links.append((f"{name}/scan_en", connections.pin_bit(inst, "scan_en"), f"port {scan_enable}"))
    return entries, links


def testbench(module, clocks, scan_enable, scan_in, scan_out, tie_high, simulated):
    """A bench that shifts random bits into the simulated chains, given as port index and length."""
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    chains = len(simulated)
    shifts = max(length for _, length in simulated) + EXTRA_SHIFTS
    connections = []
    for port, (direction, width) in sorted(module.ports.items()):
        if port in clocks:
            lines.append(f"  reg {port} = 1'b0;")
        elif port == scan_enable:
            lines.append(f"  reg {port} = 1'b1;")
        elif port == scan_in:
            lines.append(f"  reg [{width - 1}:0] {port} = 'x;")
        elif port == scan_out:
            lines.append(f"  wire [{width - 1}:0] {port};")
        elif direction == "input":
            value = "1'b1" if port in tie_high else "1'b0"
            connections.append(f"    .{port}({{{width}{{{value}}}}})")
            continue
        else:
            connections.append(f"    .{port}()")
            continue
        connections.append(f"    .{port}({port})")
    lines += ["", f"  {module.name} dut (", ",\n".join(connections), "  );", ""]
    lines += [
        f"  localparam int CHAINS = {chains};",
        f"  localparam int SHIFTS = {shifts};",
        "  int port [CHAINS];",
        "  int length [CHAINS];",
        "  logic [SHIFTS:1] pattern [CHAINS];",
        "  int compared [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int known_early [CHAINS];",
        "  int first_mismatch [CHAINS];",
        f"  int seed = {SEED};",
        "  logic expected;",
        "",
    ]
    lines += [f"  always #5 {clock} = !{clock};" for clock in clocks]
    lines += [
        "",
        "  initial begin",
    ]
    for c, (index, length) in enumerate(simulated):
        lines += [f"    port[{c}] = {index};", f"    length[{c}] = {length};"]
    lines += [
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      compared[c] = 0;",
        "      mismatches[c] = 0;",
        "      known_early[c] = 0;",
        "      first_mismatch[c] = -1;",
        "    end",
        "",
        "    // Each chain inverts once a flop, so its output is the input of length - 1 edges",
        "    // before, inverted when the length is odd, and unknown until the chain is full.",
        "    for (int k = 1; k <= SHIFTS; k++) begin",
        f"      @(negedge {clocks[0]});",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        pattern[c][k] = $random(seed);",
        f"        {scan_in}[port[c]] = pattern[c][k];",
        "      end",
        f"      @(posedge {clocks[0]});",
        "      #1;",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (k < length[c]) begin",
    ]
    lines += [
        f"          if (!$isunknown({scan_out}[port[c]])) known_early[c]++;",
        "        end else begin",
        "          expected = pattern[c][k - length[c] + 1] ^ length[c][0];",
        "          compared[c]++;",
        f"          if ({scan_out}[port[c]] !== expected) begin",
        "            mismatches[c]++;",
        "            if (first_mismatch[c] < 0) first_mismatch[c] = k;",
        "          end",
        "        end",
        "      end",
        "    end",
        "",
        "    for (int c = 0; c < CHAINS; c++) begin",
        '      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches (first after edge %0d), %0d known before the chain was full",',
        "               port[c], length[c], compared[c], mismatches[c], first_mismatch[c], known_early[c]);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def run_bounded(command, timeout, output):
    """Run a command in its own process group, so that a time-out also stops the compilers it starts."""
    process = subprocess.Popen(command, stdout=output or subprocess.PIPE,
                               stderr=subprocess.STDOUT if output else subprocess.PIPE, text=True,
                               start_new_session=True)
    try:
        out, err = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return None, "", ""
    return process.returncode, out or "", err or ""


def run_logged(command, log, timeout, what):
    with open(log, "w") as handle:
        code, _, _ = run_bounded(command, timeout, handle)
    if code is None:
        give_up(f"{what} ran past {timeout} s, see {log}")
    if code != 0:
        give_up(f"{what} exit {code}, see {log}")


def simulate(work, sources, timeout):
    """Compile and run one bench in Icarus. Returns the simulator's output."""
    simulation = os.path.join(work, "scan_shift.vvp")
    run_logged(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", simulation, *sources],
               os.path.join(work, "compile.log"), timeout, "iverilog")
    log = os.path.join(work, "simulation.log")
    code, out, err = run_bounded(["vvp", "-n", simulation], timeout, None)
    with open(log, "w") as handle:
        handle.write(out + err)
    if code is None:
        give_up(f"simulation ran past {timeout} s, see {log}")
    if code != 0:
        give_up(f"vvp exit {code}, see {log}")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's chain list: chain, position, instance")
    parser.add_argument("--tile-netlist", help="netlist of the tile that the top instantiates")
    parser.add_argument("--tile-chains", help="the tile's chain list")
    parser.add_argument("--tile-module", default="mjv_tile")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clocks that shift, all at 10 ns")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--tie-high", nargs="*", default=[], help="inputs held high, such as a reset")
    parser.add_argument("--prune", action="store_true",
                        help="simulate only the cells that shifting depends on, one column of tiles at a time")
    parser.add_argument("--threads", type=int, default=1, help="simulations at once")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    started = time.monotonic()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            give_up(f"{tool} is not installed")
    hierarchical = bool(args.tile_netlist or args.tile_chains)
    inputs = [args.netlist, args.chains] + ([args.tile_netlist, args.tile_chains] if hierarchical else [])
    for path in inputs:
        if not path or not os.path.isfile(path):
            give_up(f"{path or 'the tile netlist or chain list'} is missing")
    module = read_module(args.netlist)
    chains = read_chains(args.chains)
    tile = read_module(args.tile_netlist, args.tile_module) if hierarchical else None
    tile_chains = read_chains(args.tile_chains) if hierarchical else {}
    submodules = {tile.name: tile} if tile else {}

    # The lists against the netlists
    for port in (*args.clocks, args.scan_enable, args.scan_in, args.scan_out, *args.tie_high):
        if port not in module.ports:
            give_up(f"{module.name} has no port {port}")
    count = module.ports[args.scan_in][1]
    if module.ports[args.scan_out][1] != count or any(c >= count for c in chains):
        give_up(f"chains {sorted(chains)} listed against {count} scan inputs and "
                f"{module.ports[args.scan_out][1]} scan outputs")
    levels = [(module, chains)] + ([(tile, tile_chains)] if tile else [])
    unlisted = plain = 0
    for level, listed_chains in levels:
        scan_flops = {bare_name(i.name) for i in level.instances if SCAN_FLOP.match(i.master)}
        listed = [name for members in listed_chains.values() for name in members]
        missing = [name for name in listed if name not in scan_flops]
        if missing:
            give_up(f"{len(missing)} listed flops are not scan flops of {level.name}, first {missing[0]}")
        if len(set(listed)) != len(listed):
            give_up(f"a flop of {level.name} is listed twice")
        copies = 1 if level is module else sum(1 for i in module.instances if i.master == level.name)
        unlisted += copies * (len(scan_flops) - len(listed))
        plain += copies * sum(1 for i in level.instances if re.match(r"^(DFF|ASYNC_DFF)", i.master))

    # Links, port to port
    # Tile s stands in column s mod 4 and row s div 4, and each column carries per_tile chains.
    faults = []
    top = Connections(module, submodules)
    entries = None
    lengths = [len(chains.get(c, [])) for c in range(count)]
    if tile:
        tiles = sorted((bare_name(i.name) for i in module.instances if i.master == tile.name),
                       key=lambda name: [int(n) for n in re.findall(r"\d+", name)])
        per_tile = tile.ports[args.scan_in][1]
        columns = int(round(len(tiles) ** 0.5))
        if columns * columns != len(tiles) or sorted(tile_chains) != list(range(per_tile)) \
                or columns * per_tile > count:
            give_up(f"{len(tiles)} tiles of {len(tile_chains)} chains do not fill {count} chains by column")
        entries, links = tile_links(top, tiles, columns, per_tile, args.scan_in, args.scan_enable)
        faults += check_links(top, module.name, links)
        inner = Connections(tile, {})
        faults += check_links(inner, tile.name, chain_links(inner, tile_chains, args.scan_in, args.scan_out,
                                                             args.scan_enable))
        for c in entries:
            lengths[c] += columns * len(tile_chains[c % per_tile])
    faults += check_links(top, module.name, chain_links(top, chains, args.scan_in, args.scan_out, args.scan_enable,
                                                        entries))
    if min(lengths) < 1:
        give_up(f"chain {lengths.index(min(lengths))} holds no flop")

    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)

    # Groups of chains, each simulated on its own: a column of tiles with its band segments, and
    # the chains without tiles
    if tile and args.prune:
        groups = [(f"column{k}", list(range(k * per_tile, (k + 1) * per_tile)), tiles[k::columns])
                  for k in range(columns)]
        groups.append(("band", [c for c in range(count) if c not in entries], []))
    else:
        groups = [("all", list(range(count)), tiles if tile else [])]

    # Pruning
    # Every other cell only feeds the flops' D pins, which scan_en deselects, so the shift is the same
    # without it. A D pin left floating reads unknown, so a flop that is not in shift mode shows up.
    tile_inputs = {}
    sources = {}
    used = []
    if args.prune and tile:
        inner_members = {name for members in tile_chains.values() for name in members}
        keep, tile_inputs[tile.name] = shift_cone(inner, inner_members, {}, port_bits(tile, args.scan_out))
        pruned = os.path.join(args.work, f"{tile.name}_shift.v")
        if write_pruned(args.tile_netlist, pruned, keep, []) != len(tile.instances) - len(keep):
            give_up(f"{pruned} leaves out other cells than the cone")
        print(f"  {tile.name}: {len(keep)} of {len(tile.instances)} cells simulated")
        used += [i for i in tile.instances if bare_name(i.name) in keep]
        tile_source = pruned
    else:
        used += tile.instances if tile else []
        tile_source = args.tile_netlist
    for group, chain_ids, group_tiles in groups:
        work = os.path.join(args.work, group)
        os.makedirs(work)
        if args.prune:
            members = {name for c in chain_ids for name in chains.get(c, [])} | set(group_tiles)
            outputs = [port_bits(module, args.scan_out)[c] for c in chain_ids]
            keep, _ = shift_cone(top, members, tile_inputs, outputs)
            pruned = os.path.join(work, f"{module.name}_shift.v")
            if write_pruned(args.netlist, pruned, keep, list(submodules)) != len(module.instances) - len(keep):
                give_up(f"{pruned} leaves out other cells than the cone")
            print(f"  {group}: {len(keep)} of {len(module.instances)} cells of {module.name} simulated")
            used += [i for i in module.instances if bare_name(i.name) in keep]
            sources[group] = [pruned] + ([tile_source] if group_tiles else [])
        else:
            used += module.instances
            sources[group] = [args.netlist] + ([tile_source] if tile else [])

    # Cell models
    models = os.path.join(args.work, "cells.v")
    cells = {i.master for i in used if KIT_CELL.match(i.master)}
    functional = {i.master for i in used if i.pins and KIT_CELL.match(i.master)}
    generated = subprocess.run([sys.executable, kit_cell_models.__file__, "--kit", args.kit_models, "--out", models,
                                "--cells", *sorted({master.rsplit("_ASAP7", 1)[0] for master in functional})],
                               capture_output=True, text=True)
    if generated.returncode != 0:
        give_up(f"cell models: {generated.stderr.strip() or generated.stdout.strip()}")
    if args.prune:
        strip_timing(models)

    # Taps and fillers, which a netlist written from a database still holds, have no pins
    physical = os.path.join(args.work, "physical_cells.v")
    with open(physical, "w") as handle:
        handle.write("// Generated by scripts/check_scan_shift.py: empty cells without pins\n")
        handle.writelines(f"module {master};\nendmodule\n" for master in sorted(cells - functional))

    # Simulations
    def run_group(group, chain_ids):
        work = os.path.join(args.work, group)
        bench = os.path.join(work, "scan_shift_tb.sv")
        with open(bench, "w") as handle:
            handle.write(testbench(module, args.clocks, args.scan_enable, args.scan_in, args.scan_out,
                                   args.tie_high, [(c, lengths[c]) for c in chain_ids]))
        return simulate(work, [models, physical, *sources[group], bench], args.timeout)

    prepared = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        outputs = list(pool.map(lambda group: run_group(group[0], group[1]), groups))
    finished = time.monotonic()

    results = {}
    for (group, chain_ids, _), out in zip(groups, outputs):
        found = re.findall(r"^chain (\d+): length (\d+), (\d+) bits compared, (\d+) mismatches .*?, "
                           r"(\d+) known before", out, re.M)
        if sorted(int(r[0]) for r in found) != chain_ids:
            give_up(f"{len(found)} of {len(chain_ids)} chain results from {group}, see its simulation.log")
        results.update({int(r[0]): (r, line) for r, line in zip(found, re.findall(r"^chain .*$", out, re.M))})

    bad = []
    for c in sorted(results):
        (chain, length, compared, mismatches, early), line = results[c]
        print("  " + line)
        if int(mismatches) or int(early) or int(compared) == 0:
            bad.append(chain)
    for fault in faults[:20]:
        print("  " + fault)
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more broken links")
    if unlisted:
        print(f"  {unlisted} scan flops of the netlist are in no chain")
    if plain:
        print(f"  {plain} flops of the netlist are not scan flops")
    print(f"  icarus: {prepared - started:.0f} s to prepare, {finished - prepared:.0f} s to build and simulate "
          f"{len(groups)} {'groups' if len(groups) > 1 else 'group'} on {args.threads} threads")
    shifts = max(lengths) + EXTRA_SHIFTS
    name = f"{module.name} with {len(tiles)} {tile.name}" if tile else module.name
    figures = f"{name}, {count} chains of {', '.join(map(str, lengths))} flops, up to {shifts} shifts"
    if bad or unlisted or plain or faults:
        reasons = []
        if bad:
            reasons.append(f"chains {', '.join(bad)} do not shift")
        if faults:
            reasons.append(f"{len(faults)} links differ from the chain lists")
        if unlisted or plain:
            reasons.append(f"{unlisted + plain} flops outside the chains")
        print(f"check {NAME}: FAIL ({figures}; {'; '.join(reasons)})")
        sys.exit(1)
    print(f"check {NAME}: PASS ({figures}, every bit out after exactly the chain's length)")


if __name__ == "__main__":
    main()
