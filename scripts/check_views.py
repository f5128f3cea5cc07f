#!/usr/bin/env python3
"""Port-by-port check of mjv_top's early and late Liberty views against its final layout."""

import argparse
import fcntl
import gzip
import hashlib
import os
import queue
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))
from check_flat_timing import CannotRun, corner_liberty, need, pairs  # noqa: E402

MODES = ["func", "shift"]
# View name, sign-off name and flow name of each corner
CORNERS = [("ss", "SS", "slow"), ("tt", "TT", "typical"), ("ff", "FF", "fast")]
EDGES = ["early", "late"]
DRIVER_LIB = "asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"

# Ports timed flat, through the tiles' own netlists and parasitics, since chains 0 to 15 start
# inside a tile and scan_en reaches every tile's flops and gates
FLAT_PORTS = ["scan_in", "scan_en"]

INTERFACES = [
    ("cluster lanes", ["cl_bx", "cl_valid", "cl_data"]),
    ("object lanes", ["ob_valid", "ob_data"]),
    ("result lane", ["res_bx", "res_valid", "res_data"]),
    ("APB in", ["apb_addr", "apb_sel", "apb_enable", "apb_write", "apb_wdata"]),
    ("APB out", ["apb_rdata", "apb_ready", "apb_slverr"]),
    ("scan in", ["scan_in"]),
    ("scan out", ["scan_out"]),
    ("scan enable", ["scan_en"]),
    ("resets", ["rst_n", "presetn"]),
]

# A view may be optimistic by this much (ps). The context and the layout have the same budgets,
# derates, drivers and loads, so what is left is numerical: the stand-alone SDC's port delays
# and the arrivals that move them to another corner are written to 0.1 ps (0.15 ps together),
# and the view's tables are read between their grid points of slew and load, where the layout
# times the exact slew and load at each pin. An arc that misses this needs margin in the view.
TOLERANCE_PS = 1.0

# Ports that the specification gives no budget. scan_en switches only while the chains shift,
# and the context times it at the whole cycle of each clock to compare the view with the layout.
# The layout itself misses that budget at the slow corner, so a slack below zero there fails
# neither side, and only the tolerance applies.
UNBUDGETED = ["scan_en"]

ARRIVAL = re.compile(r"^# arrival\s+(?P<clock>\w+)\s+(?P<corner>\w+)\s+(?P<mean>-?[\d.]+)\s+(?P<late>-?[\d.]+)\s+"
                     r"(?P<early>-?[\d.]+)\s+(?P<register>\S+)$")
WRITTEN = re.compile(r"^# Port delays are plain numbers for the (\w+) corner")
DELAY = re.compile(r"^(?P<indent>\s*)set_(?P<direction>input|output)_delay -clock (?P<clock>\w+) "
                   r"-(?P<side>max|min) (?P<delay>-?[\d.]+) (?P<target>.+)$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);$")
LIBRARY = re.compile(r"^library\s*\(\s*\"?([\w.]+)\"?\s*\)")
# The kit's own complaint about its output-port timing groups, which sign-off suppresses too
KIT_WARNING = re.compile(r"^Warning 1212: \S*/asap7sc7p5t_\w+\.lib(\.gz)? line \d+, timing group from output port\.$")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="time the views and the layout port by port and compare")
    check.add_argument("--views", required=True, help="folder of make views")
    check.add_argument("--legacy", action="store_true",
                       help="the folder holds one view a corner (mjv_top_slow.lib and so on), timed in "
                       "functional mode under the early derate given, as a report")
    check.add_argument("--early-derate", type=float, help="with --legacy, the early derate on the view's arcs")
    check.add_argument("--signoff", required=True, help="the top's sign-off run")
    check.add_argument("--tile-signoff", required=True, help="the tile's sign-off run")
    check.add_argument("--tile-lib", nargs="+", required=True, metavar="CORNER=FILE",
                       help="the tile's Liberty views by sign-off corner")
    check.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
    check.add_argument("--kit-lib", required=True)
    check.add_argument("--work", required=True, help="folder of the layout sessions, shared between runs")
    check.add_argument("--run", required=True, help="folder of this run's view session and results")
    check.add_argument("--threads", type=int, default=4)
    check.add_argument("--cpus", nargs="+", default=["0-3", "4-7"],
                       help="CPU list of each session slot; one slot a list")
    check.add_argument("--timeout", type=int, default=1800, help="seconds for each session")

    corrupt = commands.add_parser("corrupt", help="write a copy of a view set with one arc changed")
    corrupt.add_argument("--views", required=True)
    corrupt.add_argument("--out", required=True)
    corrupt.add_argument("--port", required=True)
    corrupt.add_argument("--kind", required=True, choices=["output-delay", "hold", "drop-hold"],
                         help="output-delay: the cell_rise and cell_fall tables; hold: the hold_rising tables; "
                         "drop-hold: the hold_rising arcs removed")
    corrupt.add_argument("--libraries", nargs="+", required=True, help="base names of the libraries to change")
    corrupt.add_argument("--add", type=float, default=0.0, help="ps added to every value")
    return parser.parse_args()


def cpu_list(text):
    found = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        found.update(range(int(first), int(last or first) + 1))
    return found


# Whole-content hashes, once a run for each file
hashes = {}


def content_key(paths, extra=""):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        path = str(Path(path).resolve())
        if path not in hashes:
            file_digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 22), b""):
                    file_digest.update(block)
            hashes[path] = file_digest.hexdigest()
        digest.update(f"{path} {hashes[path]}\n".encode())
    return digest.hexdigest()


# Session slots: at most one session a slot, pinned to the slot's CPUs
slots = queue.Queue()


def run_session(command, log, timeout, environment):
    cpus = slots.get()
    try:
        start = time.time()
        with open(log, "w") as output:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True,
                                       env={**os.environ, **environment},
                                       preexec_fn=lambda: os.sched_setaffinity(0, cpus))
            try:
                code = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log}")
        if code != 0:
            raise CannotRun(f"{command[0]} ended with code {code}, see {log}")
        return time.time() - start
    finally:
        slots.put(cpus)


# Rows of a session: label, port, edge, side, launch, capture, slack, far end
def read_rows(path, what):
    lines = Path(path).read_text().splitlines() if Path(path).is_file() else []
    if not lines or lines[-1] != "done":
        raise CannotRun(f"the {what} did not finish, see {Path(path).parent}")
    rows = []
    references = {}
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 3:
            references[fields[1]] = fields[2]
            continue
        if len(fields) != 8 or fields[2] not in ("rise", "fall") or fields[3] not in ("max", "min"):
            raise CannotRun(f"unparsed line in {path}: {line}")
        rows.append((fields[0], fields[1], fields[2], fields[3], fields[4], fields[5], float(fields[6]), fields[7]))
    return rows, references


# Layout sessions
class Layout:
    def __init__(self, arguments):
        self.arguments = arguments
        self.work = Path(arguments.work)
        signoff = Path(arguments.signoff)
        tile = Path(arguments.tile_signoff)
        self.db = need(str(signoff / "layout/final.odb"), "the top's sign-off database")
        self.netlist = need(str(signoff / "layout/final.v"), "the top's sign-off netlist")
        self.tile_netlist = need(str(tile / "layout/final.v"), "the tile's sign-off netlist")
        self.tile_libs = pairs(arguments.tile_lib, "tile Liberty")
        self.sdcs = pairs(arguments.sdc, "constraints")
        for mode in MODES:
            need(self.sdcs.get(mode), f"constraints of mode {mode}")
        self.spef = {}
        self.tile_spef = {}
        for _, corner, _ in CORNERS:
            self.spef[corner] = need(str(signoff / f"parasitics/{corner}.spef"), f"the top's parasitics at {corner}")
            self.tile_spef[corner] = need(str(tile / f"parasitics/{corner}.spef"), f"the tile's parasitics at {corner}")
            need(self.tile_libs.get(corner), f"the tile's Liberty view at {corner}")
        self.tools = subprocess.run(["sta", "-version"], capture_output=True, text=True).stdout + \
            subprocess.run(["openroad", "-version"], capture_output=True, text=True).stdout

    # A session runs again when the content of one of its inputs has changed
    def cached(self, folder, inputs, extra, command, environment, what):
        folder.mkdir(parents=True, exist_ok=True)
        out = folder / "ports.tsv"
        stamp = folder / "inputs.txt"
        key = content_key(inputs, extra + self.tools)
        if stamp.is_file() and stamp.read_text() == key and out.is_file():
            print(f"session {what}: reused from {folder}")
            return read_rows(out, what)
        stamp.unlink(missing_ok=True)
        out.unlink(missing_ok=True)
        elapsed = run_session(command, folder / "session.log", self.arguments.timeout,
                              {**environment, "VIEWS_CHECK_OUT": str(out)})
        result = read_rows(out, what)
        stamp.write_text(key)
        print(f"session {what}: {elapsed:.0f} s")
        return result

    def top(self, mode, corner):
        liberty = corner_liberty(self.arguments.kit_lib, corner, self.work) + [self.tile_libs[corner]]
        script = SCRIPTS / "check_views_layout.tcl"
        inputs = [self.db, self.spef[corner], self.sdcs[mode], *liberty, script, SCRIPTS / "check_views_ports.tcl"]
        environment = {"VIEWS_CHECK_THREADS": str(self.arguments.threads), "VIEWS_CHECK_LIBERTY": " ".join(liberty),
                       "VIEWS_CHECK_DB": self.db, "VIEWS_CHECK_SPEF": self.spef[corner],
                       "VIEWS_CHECK_SDC": str(Path(self.sdcs[mode]).resolve()),
                       "VIEWS_CHECK_FLAT": " ".join(FLAT_PORTS), "VIEWS_CHECK_LABEL": f"{mode}_{corner}"}
        command = ["openroad", "-no_init", "-no_splash", "-exit", str(script)]
        return self.cached(self.work / f"top_{mode}_{corner}", inputs, " ".join(FLAT_PORTS), command, environment,
                           f"layout {mode} {corner}")

    def flat(self, mode, corner, references):
        liberty = corner_liberty(self.arguments.kit_lib, corner, self.work)
        script = SCRIPTS / "check_views_flat.tcl"
        inputs = [self.netlist, self.tile_netlist, self.spef[corner], self.tile_spef[corner], self.sdcs[mode],
                  *liberty, script, SCRIPTS / "check_views_ports.tcl"]
        pinned = " ".join(f"{clock} {{{pin}}}" for clock, pin in sorted(references.items()))
        environment = {"VIEWS_CHECK_LIBERTY": " ".join(liberty),
                       "VIEWS_CHECK_NETLISTS": f"{self.netlist} {self.tile_netlist}",
                       "VIEWS_CHECK_TOP_SPEF": self.spef[corner], "VIEWS_CHECK_TILE_SPEF": self.tile_spef[corner],
                       "VIEWS_CHECK_SDC": str(Path(self.sdcs[mode]).resolve()), "VIEWS_CHECK_REFERENCES": pinned,
                       "VIEWS_CHECK_LABEL": f"{mode}_{corner}"}
        command = ["sta", "-no_splash", "-threads", str(self.arguments.threads), "-exit", str(script)]
        return self.cached(self.work / f"flat_{mode}_{corner}", inputs, pinned, command, environment,
                           f"flat {mode} {corner}")


# The stand-alone SDC of a mode: its delay lines, the corner they are written for, and the arrival
# of each clock at the reference register at every corner (late, early, register)
def read_sdc(path):
    lines = Path(need(path, "stand-alone SDC")).read_text().splitlines()
    written = None
    arrivals = {}
    for line in lines:
        if WRITTEN.match(line):
            written = WRITTEN.match(line)[1]
        elif ARRIVAL.match(line):
            match = ARRIVAL.match(line)
            arrivals[(match["clock"], match["corner"])] = (float(match["late"]), float(match["early"]),
                                                           match["register"])
        elif re.match(r"^\s*set_(input|output)_delay", line) and not DELAY.match(line):
            raise CannotRun(f"unparsed delay line in {path}: {line}")
    if written is None or not arrivals:
        raise CannotRun(f"{path} gives no corner or no clock arrivals")
    return lines, written, arrivals


def arrival(arrivals, clock, corner):
    if (clock, corner) not in arrivals:
        raise CannotRun(f"the stand-alone SDC gives no arrival of {clock} at the {corner} corner")
    return arrivals[(clock, corner)]


# The SDC's delays moved from the corner it was written for to another: a -max delay by the
# change of the late arrival, a -min delay by the early one, an output delay the other way
def shifted_sdc(lines, written, arrivals, corner):
    result = []
    for line in lines:
        match = DELAY.match(line)
        if not match:
            result.append(line)
            continue
        index = 0 if match["side"] == "max" else 1
        shift = arrival(arrivals, match["clock"], corner)[index] - arrival(arrivals, match["clock"], written)[index]
        if match["direction"] == "output":
            shift = -shift
        result.append(f"{match['indent']}set_{match['direction']}_delay -clock {match['clock']} -{match['side']} "
                      f"{float(match['delay']) + shift:.2f} {match['target']}")
    return result


# scan_en's budget: the whole cycle of each clock, from the reference register's late edge for
# setup and its early edge for hold, as in the flat sessions
def scan_enable_constraints(arrivals, corner):
    lines = ["unset_case_analysis [get_ports scan_en]"]
    for clock in ["clk", "pclk"]:
        late, early, _ = arrival(arrivals, clock, corner)
        lines.append(f"set_input_delay -clock {clock} -max {late:.2f} -add_delay [get_ports scan_en]")
        lines.append(f"set_input_delay -clock {clock} -min {early:.2f} -add_delay [get_ports scan_en]")
    lines += ["set_false_path -from [get_clocks clk] -to [get_clocks pclk]",
              "set_false_path -from [get_clocks pclk] -to [get_clocks clk]"]
    return "\n".join(lines) + "\n"


# Every bit of the netlist's ports, by direction
def port_bits(netlist):
    bits = []
    inside = False
    for line in Path(need(netlist, "netlist of the views")).read_text().splitlines():
        if line.startswith("module mjv_top "):
            inside = True
        elif inside and DECLARATION.match(line):
            direction, width, name = DECLARATION.match(line).groups()
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                bits += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits.append(name)
        elif inside and bits:
            break
    return bits


def wrapper(netlist):
    declarations = []
    inside = False
    for line in Path(need(netlist, "netlist of the views")).read_text().splitlines():
        if line.startswith("module mjv_top "):
            inside = True
        elif inside and DECLARATION.match(line):
            declarations.append(DECLARATION.match(line).groups())
        elif inside and declarations:
            break
    if not declarations:
        raise CannotRun(f"no ports of mjv_top in {netlist}")
    names = [name for _, _, name in declarations]
    text = [f"module mjv_top_view ({', '.join(names)});"]
    text += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    text.append(f"  mjv_top u_top ({', '.join(f'.{name}({name})' for name in names)});")
    text.append("endmodule")
    return "\n".join(text) + "\n"


def library_name(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            match = LIBRARY.match(line.strip())
            if match:
                return match[1]
    raise CannotRun(f"no library name in {path}")


# The view sessions: one scene for each mode and corner, the early library as -liberty_min and
# the late one as -liberty_max, with the kit's driver cell of the corner. The second session
# times scan_en alone, with its budget in place of the mode's case analysis.
def view_sessions(arguments, run, pool):
    views = Path(arguments.views)
    context = run / "context"
    context.mkdir(parents=True, exist_ok=True)
    (context / "wrapper.v").write_text(wrapper(str(views / "mjv_top.v")))
    modes = ["func"] if arguments.legacy else MODES
    libraries = []
    drivers = {}
    for corner, signoff, _ in CORNERS:
        driver = need(str(Path(arguments.kit_lib) / DRIVER_LIB.format(corner=signoff)), "the kit's driver library")
        libraries.append(driver)
        drivers[corner] = library_name(driver)
    scenes = {False: [], True: []}
    chosen = {}
    for mode in modes:
        lines, written, arrivals = read_sdc(str(views / f"mjv_top_{mode}.sdc"))
        for corner, signoff, flow in CORNERS:
            if arguments.legacy:
                files = {edge: str(views / f"mjv_top_{flow}.lib") for edge in EDGES}
            else:
                files = {edge: str(views / f"mjv_top_{mode}_{corner}_{edge}.lib") for edge in EDGES}
            for edge, path in files.items():
                need(path, f"{edge} library of {mode} at {corner}")
                if path not in libraries:
                    libraries.append(path)
                name = library_name(path)
                if name != Path(path).stem:
                    raise CannotRun(f"{path} holds library {name}, not {Path(path).stem}")
            scene = f"{mode}_{signoff}"
            text = shifted_sdc(lines, written, arrivals, corner=flow)
            if arguments.legacy:
                if arguments.early_derate is None:
                    raise CannotRun("--legacy needs --early-derate")
                text.append(f"set_timing_derate -early -cell_delay {arguments.early_derate} [get_lib_cells */mjv_top]")
            else:
                text += ["set_timing_derate -early -cell_delay 1.0 [get_lib_cells */mjv_top]",
                         "set_timing_derate -late -cell_delay 1.0 [get_lib_cells */mjv_top]"]
            text = "\n".join(text) + "\n"
            (context / f"{scene}.sdc").write_text(text)
            (context / f"{scene}_scan_en.sdc").write_text(text + scan_enable_constraints(arrivals, flow))
            for scan_enable, sdc in ((False, f"{scene}.sdc"), (True, f"{scene}_scan_en.sdc")):
                scenes[scan_enable].append([scene, str(context / sdc), [drivers[corner], Path(files["early"]).stem],
                                            [drivers[corner], Path(files["late"]).stem]])
            for clock in ["clk", "pclk"]:
                chosen[(mode, signoff, clock)] = arrival(arrivals, clock, flow)[2]

    def session(scan_enable):
        label = "scan_en" if scan_enable else "ports"
        (context / f"scenes_{label}.tcl").write_text("set scenes {\n" + "".join(
            "  {" + " ".join("{" + (" ".join(item) if isinstance(item, list) else item) + "}" for item in scene) + "}\n"
            for scene in scenes[scan_enable]) + "}\n")
        out = context / f"{label}.tsv"
        out.unlink(missing_ok=True)
        environment = {"VIEWS_CHECK_SCENES": str(context / f"scenes_{label}.tcl"),
                       "VIEWS_CHECK_LIBERTY": " ".join(libraries), "VIEWS_CHECK_WRAPPER": str(context / "wrapper.v"),
                       "VIEWS_CHECK_SCAN_ENABLE": str(int(scan_enable)), "VIEWS_CHECK_OUT": str(out)}
        log = context / f"{label}.log"
        elapsed = run_session(["sta", "-no_splash", "-threads", str(arguments.threads), "-exit",
                               str(SCRIPTS / "check_views_context.tcl")], log, arguments.timeout, environment)
        print(f"session views, {'scan_en' if scan_enable else 'every other port'}: {elapsed:.0f} s")
        rows, _ = read_rows(out, f"view session of {label}")
        warnings = []
        for line in log.read_text().splitlines():
            if re.match(r"^(Warning|Error)", line) and not KIT_WARNING.match(line) and line not in warnings:
                warnings.append(line)
        return rows, warnings

    return [pool.submit(session, scan_enable) for scan_enable in (False, True)], chosen, \
        [scene[0] for scene in scenes[False]]


def interface_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for label, bases in INTERFACES:
        if base in bases:
            return label
    raise CannotRun(f"port {port} belongs to no interface")


# Worst slack of each port, edge, side and capture clock in each scene
def worst(rows):
    found = {}
    ends = {}
    for label, port, edge, side, launch, capture, slack, far in rows:
        key = (label, port, edge, side, capture)
        if key not in found or slack < found[key]:
            found[key] = slack
            ends[key] = far
    return found, ends


def show(value):
    return "none" if value is None else f"{value:.1f}"


def print_table(header, table, left):
    widths = [max(len(str(row[index])) for row in [header] + table) for index in range(len(header))]
    for row in [header] + table:
        print("  ".join(str(cell).ljust(width) if index < left else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))


def check(arguments):
    run = Path(arguments.run)
    run.mkdir(parents=True, exist_ok=True)
    for text in arguments.cpus:
        slots.put(cpu_list(text))
    layout = Layout(arguments)
    modes = ["func"] if arguments.legacy else MODES
    Path(arguments.work).mkdir(parents=True, exist_ok=True)

    # Layout sessions first, two at a time, and the view sessions beside them. A run holds the
    # layout folder's lock, so that two runs never write the same session.
    lock = open(Path(arguments.work) / "lock", "w")
    fcntl.flock(lock, fcntl.LOCK_EX)
    for _, corner, _ in CORNERS:
        corner_liberty(arguments.kit_lib, corner, arguments.work)
    with ThreadPoolExecutor(max_workers=len(arguments.cpus)) as pool:
        tops = {(mode, corner): pool.submit(layout.top, mode, corner) for mode in modes for _, corner, _ in CORNERS}
        views, table_registers, scenes = view_sessions(arguments, run, pool)
        flats = {key: pool.submit(lambda key=key: layout.flat(*key, tops[key].result()[1])) for key in tops}
        layout_rows = []
        references = {}
        for key in tops:
            rows, chosen = tops[key].result()
            layout_rows += rows
            references[key] = chosen
            flat_rows, _ = flats[key].result()
            layout_rows += [row for row in flat_rows if re.sub(r"\[\d+\]$", "", row[1]) in FLAT_PORTS]
        view_rows = []
        warnings = []
        for future in views:
            rows, found = future.result()
            view_rows += rows
            warnings += [warning for warning in found if warning not in warnings]
    lock.close()

    # The stand-alone SDC must count from the registers that sign-off picks
    failures = []
    for (mode, corner), chosen in references.items():
        for clock in ["clk", "pclk"]:
            register = table_registers.get((mode, corner, clock))
            if chosen.get(clock) != register:
                failures.append(f"the stand-alone SDC of {mode} counts {clock} at {corner} from {register}, "
                                f"sign-off from {chosen.get(clock)}")
    for warning in warnings:
        failures.append(f"view session: {warning}")

    layout_worst, layout_ends = worst(layout_rows)
    view_worst, view_ends = worst(view_rows)
    for label, port, *_ in layout_rows + view_rows:
        if label not in scenes:
            raise CannotRun(f"rows of an unknown scene {label}")
    results = []
    for key in sorted(set(layout_worst) | set(view_worst)):
        label, port, edge, side, capture = key
        mode, corner = label.split("_")
        reference, timed = layout_worst.get(key), view_worst.get(key)
        difference = None if reference is None or timed is None else timed - reference
        results.append((interface_of(port), mode, corner, port, edge, side, capture, reference, timed, difference,
                        layout_ends.get(key, ""), view_ends.get(key, "")))

    if not results:
        raise CannotRun("no port was timed on either side")

    # Results file
    with open(run / "results.tsv", "w") as handle:
        handle.write("\t".join(["interface", "mode", "corner", "port", "edge", "check", "clock", "layout_ps",
                                "view_ps", "view_minus_layout_ps", "layout_far_end"]) + "\n")
        for interface, mode, corner, port, edge, side, capture, reference, timed, difference, far, _ in results:
            handle.write("\t".join([interface, mode, corner, port, edge, "setup" if side == "max" else "hold",
                                    capture, show(reference), show(timed), show(difference), far]) + "\n")

    # Judgement
    judged = not arguments.legacy
    failing_ports = []
    for interface, mode, corner, port, edge, side, capture, reference, timed, difference, far, _ in results:
        what = f"{port} {edge} {'setup' if side == 'max' else 'hold'} ({capture}) in {mode} {corner}"
        problem = None
        if reference is None:
            problem = f"{what}: timed through the view ({timed:.1f} ps), not on the layout"
        elif timed is None:
            problem = f"{what}: timed on the layout ({reference:.1f} ps), not through the view"
        elif difference > TOLERANCE_PS:
            problem = f"{what}: view optimistic by {difference:.1f} ps ({timed:.1f} against {reference:.1f})"
        elif timed < 0 <= reference and port not in UNBUDGETED:
            problem = f"{what}: the view fails ({timed:.1f} ps) where the layout passes ({reference:.1f} ps)"
        if problem:
            failures.append(problem)
            if port not in failing_ports:
                failing_ports.append(port)

    # Reports
    title = (f"release 1.1's view of {arguments.views}, its arcs early at {arguments.early_derate}" if arguments.legacy
             else f"the views of {arguments.views}")
    print(f"Port slack (ps) through {title}, against the layout of {arguments.signoff}")
    print(f"{len(results)} port, edge, check and scene pairs; results in {run / 'results.tsv'}")
    timed_ports = {r[3] for r in results}
    untimed = [port for port in port_bits(str(Path(arguments.views) / "mjv_top.v"))
               if port not in timed_ports and port not in ("clk", "pclk")]
    print(f"ports timed on neither side in any scene: {' '.join(untimed) if untimed else 'none'}")
    print("Largest pessimism of the view (layout less view) by interface and mode")
    table = []
    for label, _ in INTERFACES:
        for mode in modes:
            pairs_found = [r for r in results if r[0] == label and r[1] == mode and r[9] is not None]
            if not pairs_found:
                table.append([label, mode, "none", "", "", "not timed in this mode"])
                continue
            largest = max(pairs_found, key=lambda r: -r[9])
            smallest = min(pairs_found, key=lambda r: -r[9])
            table.append([label, mode, f"{-largest[9]:.1f}",
                          f"{largest[3]} {largest[4]} {'setup' if largest[5] == 'max' else 'hold'} {largest[2]}",
                          f"{-smallest[9]:.1f}",
                          f"{smallest[3]} {smallest[4]} {'setup' if smallest[5] == 'max' else 'hold'} {smallest[2]}"])
    print_table(["interface", "mode", "largest", "where", "smallest", "where"], table, 2)

    print("Worst slack by interface, mode and corner (ps)")
    table = []
    for label, _ in INTERFACES:
        for mode in modes:
            for _, corner, _ in CORNERS:
                row = [label, mode, corner]
                found = False
                for side in ["max", "min"]:
                    chosen = [r for r in results if r[0] == label and r[1] == mode and r[2] == corner and r[5] == side]
                    layout_values = [r[7] for r in chosen if r[7] is not None]
                    view_values = [r[8] for r in chosen if r[8] is not None]
                    found = found or bool(chosen)
                    row += [show(min(layout_values, default=None)), show(min(view_values, default=None))]
                if found:
                    table.append(row)
    print_table(["interface", "mode", "corner", "setup, layout", "setup, view", "hold, layout", "hold, view"], table, 3)

    if not judged:
        print(f"views legacy: report only, {len(failures)} pairs outside the check's rules")
        return 0
    (run / "failures.txt").write_text("".join(f"{failure}\n" for failure in failures))
    if failures:
        shown = 40
        print(f"{len(failures)} failures, all in {run / 'failures.txt'}:")
        for failure in failures[:shown]:
            print(f"  {failure}")
        if len(failures) > shown:
            print(f"  and {len(failures) - shown} more")
        print(f"failing ports: {' '.join(failing_ports)} ")
        print(f"check views: FAIL ({len(failures)} failures, first: {failures[0]})")
        return 1
    optimistic = max(results, key=lambda r: r[9])
    print(f"check views: PASS ({len(results)} pairs in {len(scenes)} scenes; largest optimism "
          f"{optimistic[9]:.1f} ps at {optimistic[3]} {optimistic[4]} "
          f"{'setup' if optimistic[5] == 'max' else 'hold'} in {optimistic[1]} {optimistic[2]}, "
          f"tolerance {TOLERANCE_PS} ps)")
    return 0


# Timing groups of one pin: first and last line of each, and its timing type
def timing_groups(lines, port):
    groups = []
    in_pin = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r'^\s*pin\("', line):
            in_pin = re.match(rf'^\s*pin\("{re.escape(port)}"\)', line) is not None
        if in_pin and re.match(r"^\s*timing\(\)\s*\{", line):
            depth = 0
            timing_type = None
            for last in range(index, len(lines)):
                depth += lines[last].count("{") - lines[last].count("}")
                match = re.match(r"^\s*timing_type\s*:\s*(\w+);", lines[last])
                if match:
                    timing_type = match[1]
                if depth == 0:
                    break
            groups.append((index, last, timing_type))
            index = last
        index += 1
    return groups


# Adds to every value of the named tables inside lines[first:last + 1]
def shift_tables(lines, first, last, tables, add):
    changed = 0
    in_table = in_values = False
    for index in range(first, last + 1):
        table = re.match(r"^\s*(\w+)\(\w+\)\s*\{", lines[index])
        if table:
            in_table = table[1] in tables
        if in_table and re.match(r"^\s*values\(", lines[index]):
            in_values = True
        if in_values:
            lines[index] = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number[0]) + add:.5f}",
                                  lines[index])
            if ");" in lines[index]:
                changed += 1
                in_table = in_values = False
    return changed


# A bad view set: every file copied, one port's arcs changed in the libraries named
def corrupt(arguments):
    source, out = Path(arguments.views), Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    names = ["mjv_top.v", "mjv_top_func.sdc", "mjv_top_shift.sdc"] + [
        f"mjv_top_{mode}_{corner}_{edge}.lib" for mode in MODES for corner, _, _ in CORNERS for edge in EDGES]
    changed = 0
    for name in names:
        path = Path(need(str(source / name), f"view file {name}"))
        if Path(name).stem not in arguments.libraries:
            shutil.copyfile(path, out / name)
            continue
        lines = path.read_text().splitlines(keepends=True)
        count = 0
        for first, last, timing_type in reversed(timing_groups(lines, arguments.port)):
            if arguments.kind == "output-delay" and timing_type in ("rising_edge", "combinational"):
                count += shift_tables(lines, first, last, ["cell_rise", "cell_fall"], arguments.add)
            elif arguments.kind == "hold" and timing_type == "hold_rising":
                count += shift_tables(lines, first, last, ["rise_constraint", "fall_constraint"], arguments.add)
            elif arguments.kind == "drop-hold" and timing_type == "hold_rising":
                del lines[first:last + 1]
                count += 1
        if not count:
            raise CannotRun(f"no {arguments.kind} arc of {arguments.port} in {path}")
        (out / name).write_text("".join(lines))
        changed += 1
        what = "hold arcs removed" if arguments.kind == "drop-hold" else f"tables changed by {arguments.add:+g} ps"
        print(f"corrupt: {count} {what} at {arguments.port} in {name}")
    if changed != len(arguments.libraries):
        raise CannotRun(f"{changed} of the {len(arguments.libraries)} libraries named were found")
    return 0


def main():
    arguments = parse_arguments()
    try:
        if arguments.command == "corrupt":
            return corrupt(arguments)
        return check(arguments)
    except (CannotRun, KeyError, ValueError, OSError) as error:
        if arguments.command == "check" and not arguments.legacy:
            print(f"check views: FAIL (cannot run: {error})")
        else:
            print(f"views {arguments.command}: cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
