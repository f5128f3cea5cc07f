#!/usr/bin/env python3
"""Early and late Liberty views of mjv_top by mode, from the port timing measured on its layout."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ["func", "shift"]
CORNER_TAGS = {"slow": "ss", "typical": "tt", "fast": "ff"}
EDGES = ["rise", "fall"]


class ViewError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, choices=list(CORNER_TAGS))
    parser.add_argument("--work", required=True, help="folder of the measured port timing")
    parser.add_argument("--out", required=True)
    parser.add_argument("--data-slews", required=True)
    parser.add_argument("--clock-slews", required=True)
    parser.add_argument("--loads", required=True)
    return parser.parse_args()


def numbers(text):
    return [float(value) for value in text.split()]


# Measured timing of one session: constraint tables, clocked and combinational output arcs
class Measured:
    def __init__(self, path):
        self.constraints = defaultdict(dict)
        self.outputs = defaultdict(dict)
        self.through = defaultdict(dict)
        self.clock_tree = defaultdict(dict)
        lines = Path(path).read_text().splitlines()
        if not lines or lines[-1] != "done":
            raise ViewError(f"{path} is incomplete")
        for line in lines[:-1]:
            fields = line.split("\t")
            kind = fields[0]
            if kind == "constraint" and len(fields) == 8:
                pin, check, edge, clock, data_slew, clock_slew, value = fields[1:]
                self.constraints[(pin, check, clock)].setdefault(edge, {})[(float(data_slew), float(clock_slew))] = \
                    float(value)
            elif kind == "output" and len(fields) == 9:
                pin, clock, side, edge, clock_slew, load, delay, slew = fields[1:]
                self.outputs[(pin, clock)].setdefault((side, edge), {})[(float(clock_slew), float(load))] = \
                    (float(delay), float(slew))
            elif kind == "through_arc" and len(fields) == 9:
                pin, source, side, edge, data_slew, load, delay, slew = fields[1:]
                self.through[(pin, source)].setdefault((side, edge), {})[(float(data_slew), float(load))] = \
                    (float(delay), float(slew))
            elif kind == "clock_tree" and len(fields) == 6:
                pin, side, edge, value, _ = fields[1:]
                self.clock_tree[pin][(side, edge)] = float(value)
            elif kind in ("level", "through"):
                continue
            else:
                raise ViewError(f"unparsed line in {path}: {line}")


# Ports, buses and clock-tree arcs of the skeleton that write_timing_model gives
class Skeleton:
    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines()
        self.header = []
        self.types = []
        self.area = None
        self.pins = {}
        self.order = []
        self.parse(path)

    def parse(self, path):
        index = 1
        while index < len(self.lines) and not re.match(r"^\s*(lu_table_template|type \(|cell \()", self.lines[index]):
            if not re.match(r"^\s*comment\s*:", self.lines[index]):
                self.header.append(self.lines[index])
            index += 1
        while index < len(self.lines):
            line = self.lines[index]
            if re.match(r"^\s*type \(", line):
                end = self.block_end(index)
                self.types.append(self.lines[index:end + 1])
                index = end + 1
            elif re.match(r"^\s*lu_table_template", line):
                index = self.block_end(index) + 1
            elif re.match(r"^\s*cell \(", line):
                self.parse_cell(index + 1, self.block_end(index))
                break
            else:
                index += 1
        if self.area is None or not self.pins:
            raise ViewError(f"no cell in {path}")

    def block_end(self, start):
        depth = 0
        for index in range(start, len(self.lines)):
            depth += self.lines[index].count("{") - self.lines[index].count("}")
            if depth == 0:
                return index
        raise ViewError(f"unclosed group at line {start + 1} of the skeleton")

    def parse_cell(self, start, end):
        index = start
        bus = None
        bus_end = None
        while index < end:
            line = self.lines[index]
            if bus is not None and index > bus_end:
                bus = None
            if re.match(r"^\s*area\s*:", line):
                self.area = line.split(":")[1].strip().rstrip(";")
            elif match := re.match(r'^\s*bus\("([^"]+)"\)', line):
                bus = match[1]
                bus_end = self.block_end(index)
                self.order.append(("bus", bus, self.bus_attributes(index, bus_end)))
            elif match := re.match(r'^\s*pin\("([^"]+)"\)', line):
                pin_end = self.block_end(index)
                self.pins[match[1]] = self.pin_attributes(index, pin_end)
                self.order.append(("pin", match[1], bus))
                index = pin_end
            index += 1

    def bus_attributes(self, start, end):
        attributes = []
        for line in self.lines[start + 1:end]:
            if re.match(r"^\s*pin\(", line):
                break
            attributes.append(line.strip())
        return attributes

    def pin_attributes(self, start, end):
        pin = {"direction": None, "capacitance": None, "clock": False, "timing": []}
        index = start + 1
        while index < end:
            line = self.lines[index].strip()
            if match := re.match(r"direction : (\w+);", line):
                pin["direction"] = match[1]
            elif match := re.match(r"capacitance : ([\d.]+);", line):
                pin["capacitance"] = match[1]
            elif line == "clock : true;":
                pin["clock"] = True
            elif line.startswith("timing()"):
                timing_end = self.block_end(index)
                pin["timing"].append([text.strip() for text in self.lines[index:timing_end + 1]])
                index = timing_end
            index += 1
        if pin["direction"] is None or pin["capacitance"] is None:
            raise ViewError(f"pin at line {start + 1} of the skeleton has no direction or capacitance")
        return pin


# Arcs of one library: the mode's own measurements, and the other mode's where its SDC cuts them
def merged(own, other):
    result = {}
    for kind in ("constraints", "outputs", "through"):
        mine, theirs = getattr(own, kind), getattr(other, kind)
        table = {}
        for key in sorted(set(mine) | set(theirs)):
            entries = {}
            for part in sorted(set(mine.get(key, {})) | set(theirs.get(key, {}))):
                entries[part] = mine[key][part] if part in mine.get(key, {}) else theirs[key][part]
            table[key] = entries
        result[kind] = table
    result["clock_tree"] = own.clock_tree
    return result


def values_text(rows):
    return ", ".join('"' + ", ".join(f"{value:.5f}" for value in row) + '"' for row in rows)


def index_text(values):
    return ", ".join(f"{value:g}" for value in values)


def grid(points, first, second, what, pick=lambda value: value):
    rows = []
    for x in first:
        row = []
        for y in second:
            if (x, y) not in points:
                raise ViewError(f"{what} has no entry at ({x:g}, {y:g})")
            row.append(pick(points[(x, y)]))
        rows.append(row)
    return rows


class Writer:
    def __init__(self, arguments, skeleton):
        self.skeleton = skeleton
        self.data_slews = numbers(arguments.data_slews)
        self.clock_slews = numbers(arguments.clock_slews)
        self.loads = numbers(arguments.loads)

    def table(self, indent, name, template, first, second, rows):
        return [f"{indent}{name}({template}) {{", f'{indent}  index_1("{index_text(first)}");',
                f'{indent}  index_2("{index_text(second)}");', f"{indent}  values({values_text(rows)});", f"{indent}}}"]

    # Earliest and latest insertion to the flops, flat, from the clock's edge at the pin
    @staticmethod
    def clock_tree_groups(pin, insertion):
        if pin not in insertion or len(insertion[pin]) != 4:
            raise ViewError(f"no clock insertion measured for {pin}")
        text = []
        for side in ("min", "max"):
            text += ["timing() {", "timing_sense : positive_unate;", f"timing_type : {side}_clock_tree_path;"]
            for edge in EDGES:
                text += [f"cell_{edge}(scalar) {{", f'values("{insertion[pin][(side, edge)]:.5f}");', "}"]
            text.append("}")
        return text

    def constraint_groups(self, pin, arcs):
        text = []
        for (name, check, clock), edges in sorted(arcs.items()):
            if name != pin:
                continue
            text += ["timing() {", f'  related_pin : "{clock}";', f"  timing_type : {check}_rising;"]
            for edge in EDGES:
                if edge in edges:
                    rows = grid(edges[edge], self.data_slews, self.clock_slews, f"{check} of {pin} on {edge}")
                    text += self.table("  ", f"{edge}_constraint", "model_constraint", self.data_slews,
                                       self.clock_slews, rows)
            text.append("}")
        return text

    def delay_groups(self, pin, arcs, side, slews, header):
        text = []
        for (name, related), parts in sorted(arcs.items()):
            if name != pin:
                continue
            text += ["timing() {", f'  related_pin : "{related}";', f"  timing_type : {header};"]
            edges = sorted({edge for _, edge in parts}, key=EDGES.index)
            for edge in edges:
                for wanted in ("max", "min"):
                    if (wanted, edge) not in parts:
                        raise ViewError(f"the {edge} of {pin} from {related} has no {wanted} path")
                points = parts[(side, edge)]
                what = f"{side} {edge} of {pin} from {related}"
                text += self.table("  ", f"cell_{edge}", "model_slew_load", slews, self.loads,
                                   grid(points, slews, self.loads, what, lambda entry: entry[0]))
                text += self.table("  ", f"{edge}_transition", "model_slew_load", slews, self.loads,
                                   grid(points, slews, self.loads, what, lambda entry: entry[1]))
            text.append("}")
        return text

    def library(self, name, comment, arcs, side):
        skeleton = self.skeleton
        lines = [f"library ({name}) {{", f'  comment : "{comment}";']
        lines += skeleton.header
        lines += ["  lu_table_template(model_slew_load) {", "    variable_1 : input_net_transition;",
                  "    variable_2 : total_output_net_capacitance;", "  }",
                  "  lu_table_template(model_constraint) {", "    variable_1 : constrained_pin_transition;",
                  "    variable_2 : related_pin_transition;", "  }"]
        for block in skeleton.types:
            lines += block
        lines += ['  cell ("mjv_top") {', f"    area : {skeleton.area};", "    is_macro_cell : true;"]
        open_bus = None
        for kind, pin_name, detail in skeleton.order:
            if kind == "bus":
                if open_bus:
                    lines.append("    }")
                lines += [f'    bus("{pin_name}") {{'] + [f"      {attribute}" for attribute in detail]
                open_bus = pin_name
                continue
            if open_bus and detail != open_bus:
                lines.append("    }")
                open_bus = None
            pin = skeleton.pins[pin_name]
            indent = "      " if open_bus else "    "
            body = [f"direction : {pin['direction']};"]
            if pin["clock"]:
                body.append("clock : true;")
            # The output tables hold the macro's own wire and pins, so an output pin adds no load.
            # An input's capacitance is its whole net, which a chip's driver sees through the
            # net's resistance as less. The early libraries give none, so that hold analysis
            # times the driver fastest, and the late ones the whole net.
            if pin["direction"] == "output" or side == "min":
                capacitance = "0.0000"
            else:
                capacitance = pin["capacitance"]
            body.append(f"capacitance : {capacitance};")
            if pin["clock"]:
                body += self.clock_tree_groups(pin_name, arcs["clock_tree"])
            body += self.constraint_groups(pin_name, arcs["constraints"])
            body += self.delay_groups(pin_name, arcs["outputs"], side, self.clock_slews, "rising_edge")
            body += self.delay_groups(pin_name, arcs["through"], side, self.data_slews, "combinational")
            lines.append(f'{indent}pin("{pin_name}") {{')
            lines += self.indented(body, indent + "  ")
            lines.append(f"{indent}}}")
        if open_bus:
            lines.append("    }")
        lines += ["  }", "}"]
        return "\n".join(lines) + "\n"

    @staticmethod
    def indented(body, indent):
        result = []
        depth = 0
        for text in body:
            text = text.strip()
            if text.startswith("}"):
                depth -= 1
            result.append(indent + "  " * depth + text)
            if text.endswith("{"):
                depth += 1
        return result


def check_ports(skeleton, arcs):
    known = set(skeleton.pins)
    for kind in ("constraints", "outputs", "through"):
        for key in arcs[kind]:
            for name in (key[0], key[2] if kind == "constraints" else key[1]):
                if name not in known and kind != "constraints":
                    raise ViewError(f"{name} is not a port of the skeleton")
            if key[0] not in known:
                raise ViewError(f"{key[0]} is not a port of the skeleton")
    clocked = {pin for pin, _ in arcs["outputs"]}
    for pin, clock in arcs["outputs"]:
        if sum(1 for other, _ in arcs["outputs"] if other == pin) > 1:
            raise ViewError(f"{pin} is launched by more than one clock")
    outputs = {name for name, pin in skeleton.pins.items() if pin["direction"] == "output"}
    through = {pin for pin, _ in arcs["through"]}
    return sorted(outputs - clocked - through)


def main():
    arguments = parse_arguments()
    work = Path(arguments.work)
    tag = CORNER_TAGS[arguments.corner]
    try:
        skeleton = Skeleton(work / f"skeleton_func_{arguments.corner}.lib")
        measured = {}
        for mode in MODES:
            top = Measured(work / f"top_{mode}_{arguments.corner}.tsv")
            flat = Measured(work / f"flat_{mode}_{arguments.corner}.tsv")
            overlap = set(top.constraints) & set(flat.constraints)
            if overlap:
                raise ViewError(f"measured at both levels: {sorted(overlap)[:3]}")
            top.constraints.update(flat.constraints)
            top.clock_tree = flat.clock_tree
            measured[mode] = top
        writer = Writer(arguments, skeleton)
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        counts = []
        for mode in MODES:
            other = MODES[1 - MODES.index(mode)]
            arcs = merged(measured[mode], measured[other])
            unreached = check_ports(skeleton, arcs)
            for edge, side in (("early", "min"), ("late", "max")):
                name = f"mjv_top_{mode}_{tag}_{edge}"
                comment = (f"Generated by scripts/write_views.py from the port timing of the final layout of mjv_top, "
                           f"{mode} mode, {arguments.corner} corner, {edge} paths")
                (out / f"{name}.lib").write_text(writer.library(name, comment, arcs, side))
            counts.append(f"{mode}: {len(arcs['constraints'])} constraint, {len(arcs['outputs'])} clocked and "
                          f"{len(arcs['through'])} combinational arcs, "
                          f"{sum(1 for key in arcs['constraints'] if key not in measured[mode].constraints)} + "
                          f"{sum(1 for key in arcs['outputs'] if key not in measured[mode].outputs)} + "
                          f"{sum(1 for key in arcs['through'] if key not in measured[mode].through)} "
                          f"taken from {other}")
        for line in counts:
            print(f"views: {arguments.corner} corner, {line}")
        # Outputs that no path reaches are driven by tie cells and carry no arc, as in the layout
        print(f"views: {arguments.corner} corner, outputs without a path in either mode: {' '.join(unreached) or 'none'}")
    except (ViewError, OSError, ValueError) as error:
        print(f"views: cannot write the {arguments.corner} views: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
