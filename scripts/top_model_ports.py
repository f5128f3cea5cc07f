#!/usr/bin/env python3
"""Worst port slack of each interface of mjv_top, timed through its Liberty view and by sign-off."""

import argparse
import os
import re
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))
from check_flat_timing import CannotRun, need, run_tool  # noqa: E402

# Interfaces by their port sets in the functional SDC
INTERFACES = [("cluster lanes", "cluster_ports"), ("object lanes", "object_ports"), ("result lane", "result_ports"),
              ("APB in", "apb_inputs"), ("APB out", "apb_outputs")]
SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
DRIVER_LIBS = "asap7sc7p5t_INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz"
# A view's slack above sign-off's by more than this (ps) is marked optimistic
OPTIMISTIC_PS = 5.0

DELAY = re.compile(r"^set_(?P<direction>input|output)_delay -clock (?P<clock>\w+) -(?P<side>max|min) "
                   r"(?P<delay>-?[\d.]+) (?P<target>.+)$")
ARRIVAL = re.compile(r"^# arrival\s+(?P<clock>\w+)\s+(?P<corner>\w+)\s+(?P<mean>-?[\d.]+)\s+(?P<late>-?[\d.]+)\s+"
                     r"(?P<early>-?[\d.]+)\s+\S+$")
WRITTEN = re.compile(r"^# Port delays are plain numbers for the (\w+) corner")
PORT_SET = re.compile(r"^set (\w+) \[get_ports \{([^}]*)\}\]$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);$")

STA_SCRIPT = """\
foreach lib $::env(PORTS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PORTS_WRAPPER)
link_design mjv_top_view
read_sdc $::env(PORTS_SDC)
if {$::env(PORTS_EARLY_DERATE) ne ""} {
  set view_cell [get_lib_cells */mjv_top]
  if {![llength $view_cell]} {
    error "no cell mjv_top in the view"
  }
  set_timing_derate -early -cell_delay $::env(PORTS_EARLY_DERATE) $view_cell
}
set out [open $::env(PORTS_OUT) w]
foreach side {max min} {
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out [join [list $side [get_full_name [get_property $path startpoint]] \\
      [get_full_name [get_property $path endpoint]] [get_property $path slack]] "\\t"]
  }
}
puts $out done
close $out
"""


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views", help="folder of make views")
    parser.add_argument("--signoff", default="build/signoff/mjv_top/timing", help="timing folder of the sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--early-derate", type=float,
                        help="early derate on the view's arcs, in place of the SDC's for every cell")
    parser.add_argument("--corners", nargs="+", default=list(SIGNOFF_CORNERS))
    parser.add_argument("--kit-lib", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--work", default="build/views/work/ports")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


def glob_pattern(text):
    # SDC patterns know only *; brackets are bus indices
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


# Port sets, clock arrivals and delay lines of the stand-alone SDC
def read_sdc(path):
    lines = Path(need(path, "stand-alone SDC")).read_text().splitlines()
    written = None
    arrivals = {}
    port_sets = {}
    for line in lines:
        if WRITTEN.match(line):
            written = WRITTEN.match(line)[1]
        elif ARRIVAL.match(line):
            match = ARRIVAL.match(line)
            arrivals[(match["clock"], match["corner"])] = (float(match["late"]), float(match["early"]))
        elif PORT_SET.match(line):
            name, patterns = PORT_SET.match(line).groups()
            port_sets[name] = [glob_pattern(pattern) for pattern in patterns.split()]
        elif re.match(r"^\s*set_(input|output)_delay", line) and not DELAY.match(line):
            raise CannotRun(f"unparsed delay line in {path}: {line}")
    if written is None or not arrivals:
        raise CannotRun(f"{path} gives no corner or no clock arrivals")
    for label, name in INTERFACES:
        if name not in port_sets:
            raise CannotRun(f"no port set {name} ({label}) in {path}")
    return lines, written, arrivals, port_sets


# The SDC with its delays moved from the corner it was written for to another
def shifted_sdc(lines, written, arrivals, corner):
    result = []
    for line in lines:
        match = DELAY.match(line)
        if not match:
            result.append(line)
            continue
        index = 0 if match["side"] == "max" else 1
        key, base = (match["clock"], corner), (match["clock"], written)
        if key not in arrivals or base not in arrivals:
            raise CannotRun(f"no arrival of {match['clock']} at {corner} or {written}")
        shift = arrivals[key][index] - arrivals[base][index]
        if match["direction"] == "output":
            shift = -shift
        delay = float(match["delay"]) + shift
        result.append(f"set_{match['direction']}_delay -clock {match['clock']} -{match['side']} {delay:.1f} "
                      f"{match['target']}")
    return "\n".join(result) + "\n"


# Specification budgets, from the -max delays of the interfaces at the written corner
def budgets(lines, written, arrivals):
    found = {}
    for line in lines:
        match = DELAY.match(line)
        if not match or match["side"] != "max" or not match["target"].startswith("$"):
            continue
        late = arrivals[(match["clock"], written)][0]
        value = float(match["delay"]) + (late if match["direction"] == "output" else -late)
        found[match["target"][1:]] = f"{value:.0f} {'in' if match['direction'] == 'input' else 'out'}"
    return found


def wrapper(netlist):
    declarations = []
    inside = False
    for line in Path(need(netlist, "top netlist")).read_text().splitlines():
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


def interface_of(port, port_sets):
    for label, name in INTERFACES:
        if any(pattern.match(port) for pattern in port_sets[name]):
            return label
    return None


# Worst slack (ps) by interface and side: paths that start at an interface's input or end at its output
def worst_by_interface(rows, port_sets):
    worst = {}
    for side, start, end, slack in rows:
        for port in (start, end):
            label = interface_of(port, port_sets)
            if label:
                key = (label, side)
                worst[key] = min(worst.get(key, slack), slack)
    return worst


# Worst slack (ps) at each output port and side
def worst_by_output(rows, port_sets):
    worst = {}
    for side, _, end, slack in rows:
        if interface_of(end, port_sets):
            worst[(end, side)] = min(worst.get((end, side), slack), slack)
    return worst


def view_slacks(arguments, corner, lines, written, arrivals, port_sets):
    work = Path(arguments.work) / corner
    work.mkdir(parents=True, exist_ok=True)
    views = Path(arguments.views)
    view = need(str(views / f"mjv_top_{corner}.lib"), f"Liberty view at {corner}")
    drivers = [need(str(Path(arguments.kit_lib) / DRIVER_LIBS.format(vt=vt, corner=SIGNOFF_CORNERS[corner])),
                    "kit Liberty") for vt in ["L", "R", "SL"]]
    (work / "wrapper.v").write_text(wrapper(str(views / "mjv_top.v")))
    (work / "constraints.sdc").write_text(shifted_sdc(lines, written, arrivals, corner))
    (work / "paths.tcl").write_text(STA_SCRIPT)
    out = work / "paths.tsv"
    out.unlink(missing_ok=True)
    environment = {"PORTS_LIBS": " ".join(drivers + [view]), "PORTS_WRAPPER": str(work / "wrapper.v"),
                   "PORTS_SDC": str(work / "constraints.sdc"), "PORTS_OUT": str(out),
                   "PORTS_EARLY_DERATE": "" if arguments.early_derate is None else str(arguments.early_derate)}
    run_tool(["sta", "-no_splash", "-threads", str(arguments.threads), "-exit", str(work / "paths.tcl")],
             work / "session.log", arguments.timeout, environment)
    text = out.read_text().splitlines() if out.is_file() else []
    if not text or text[-1] != "done":
        raise CannotRun(f"the view's session at {corner} did not finish, see {work}/session.log")
    rows = []
    for line in text[:-1]:
        side, start, end, slack = line.split("\t")
        rows.append((side, start, end, float(slack)))
    return worst_by_interface(rows, port_sets), worst_by_output(rows, port_sets)


def signoff_slacks(arguments, corner, port_sets):
    facts = Path(arguments.signoff) / arguments.mode / SIGNOFF_CORNERS[corner] / "sta.tsv"
    rows = []
    for line in Path(need(str(facts), f"sign-off timing at {corner}")).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise CannotRun(f"unparsed slack line in {facts}: {line}")
        side, _, _, slack, end, start = fields[1:]
        rows.append((side, start, end, float(slack) * 1000))
    if not rows:
        raise CannotRun(f"no slacks in {facts}")
    return worst_by_interface(rows, port_sets), worst_by_output(rows, port_sets)


def print_table(header, table, left):
    widths = [max(len(str(row[index])) for row in [header] + table) for index in range(len(header))]
    for row in [header] + table:
        print("  ".join(str(cell).ljust(width) if index < left else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))


def show(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    arguments = parse_arguments()
    try:
        lines, written, arrivals, port_sets = read_sdc(str(Path(arguments.views) / f"mjv_top_{arguments.mode}.sdc"))
        budget = budgets(lines, written, arrivals)
        results = {}
        for corner in arguments.corners:
            results[corner] = (signoff_slacks(arguments, corner, port_sets),
                               view_slacks(arguments, corner, lines, written, arrivals, port_sets))
    except (CannotRun, KeyError, ValueError, OSError) as error:
        print(f"top model ports: cannot run: {error}")
        return 1

    derate = "the SDC's" if arguments.early_derate is None else f"{arguments.early_derate:.2f}"
    print(f"Worst port slack (ps) in mode {arguments.mode}: the view of {arguments.views} alone, its arcs early at "
          f"{derate}, against sign-off ({arguments.signoff})")
    header = ["interface", "budget", "corner", "setup, sign-off", "setup, view", "difference",
              "hold, sign-off", "hold, view", "difference"]
    table = []
    optimistic = []
    for label, name in INTERFACES:
        for corner in arguments.corners:
            (signoff, _), (view, _) = results[corner]
            row = [label, budget.get(name, "none"), SIGNOFF_CORNERS[corner]]
            for side in ["max", "min"]:
                reference, timed = signoff.get((label, side)), view.get((label, side))
                difference = None if reference is None or timed is None else timed - reference
                row += [show(reference), show(timed), show(difference)]
                if difference is not None and difference > OPTIMISTIC_PS:
                    optimistic.append(f"{label} {'setup' if side == 'max' else 'hold'} at "
                                      f"{SIGNOFF_CORNERS[corner]} by {difference:.1f} ps")
            table.append(row)
    print_table(header, table, 3)

    # Each output port against its own sign-off slack, since an interface's worst port can hide
    # a port whose view is far more optimistic
    print("Output ports where the view is furthest above sign-off (ps)")
    header = ["interface", "corner", "setup, port", "difference", "hold, port", "difference"]
    table = []
    unmatched = []
    for label, _ in INTERFACES:
        for corner in arguments.corners:
            (_, signoff), (_, view) = results[corner]
            row = [label, SIGNOFF_CORNERS[corner]]
            for side in ["max", "min"]:
                ports = [(port, slack) for (port, wanted), slack in signoff.items()
                         if wanted == side and interface_of(port, port_sets) == label]
                if not ports:
                    break
                unmatched += [f"{port} {side} at {SIGNOFF_CORNERS[corner]}" for port, _ in ports
                              if (port, side) not in view]
                difference, port = max(((view[(port, side)] - slack, port) for port, slack in ports
                                        if (port, side) in view), default=(None, "none"))
                row += [port, show(difference)]
                if difference is not None and difference > OPTIMISTIC_PS:
                    optimistic.append(f"{port} {'setup' if side == 'max' else 'hold'} at "
                                      f"{SIGNOFF_CORNERS[corner]} by {difference:.1f} ps")
            else:
                table.append(row)
    print_table(header, table, 2)
    if unmatched:
        print("not timed through the view: " + "; ".join(unmatched))
    print(f"view more than {OPTIMISTIC_PS:.0f} ps optimistic: " + ("; ".join(optimistic) if optimistic else "nowhere"))
    return 1 if unmatched else 0


if __name__ == "__main__":
    sys.exit(main())
