#!/usr/bin/env python3
# ============================================================================
# view_tables.py  --  Timing view priced by the slews at its pins
# ============================================================================
"""Merge timing models written at several pin slews into one view.

write_timing_model gives an input's setup and hold as one number and a
clock-to-output or combinational arc as a table of the output load alone, all
at the slews that the constraints set. The models given here were written with
the clock pins at each clock slew and the data inputs at each data slew. In
the view, setup and hold are tables of both slews, clock-to-output arcs of the
clock slew and the load, and combinational arcs of the input slew and the load.
Each data input carries max_transition at the last data slew and each clock
pin at the last clock slew, the ends of the tables.

write_timing_model leaves the level's derates out, so with --derates each
constraint takes the change of its input's slack that the derates make
(pin,edge,check,clock_slew,slew,offset), except on inputs with combinational
arcs, whose slack may be that of an output. With --early, the clock-to-output
arcs take the earliest arrivals and slews of that file
(pin,edge,clock_slew,load,arrival,slew) in place of the model's latest.
Everything else is taken from the first model. Models that differ in more than
their numbers are refused.

Usage: view_tables.py --clock-slews 0,60 --slews 0,40 --out VIEW.lib
                      [--derates DERATES.csv] [--early EARLY.csv] MODEL...
       with the models in the order clock slew, then data slew.
"""

import argparse
import re
import sys

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
HEADER = re.compile(r"^(\s*)(\w+)\s*\((.*)\)\s*\{\s*$")
CONSTRAINT_TYPES = re.compile(r"^(setup|hold|recovery|removal)_(rising|falling)$")
COMBINATIONAL_TYPES = {"combinational", "combinational_rise", "combinational_fall",
                       "three_state_enable", "three_state_disable"}
CLOCK_ARC_TYPES = {"rising_edge", "falling_edge"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}
DELAY_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}


class ViewError(Exception):
    pass


def masked(line):
    return NUMBER.sub("#", line)


def quoted(text):
    return text.strip().strip('"')


def figures(values):
    return ", ".join(f"{value:.5f}" for value in values)


def block_end(lines, start):
    """Index of the line that closes the group opened at lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ViewError(f"group at line {start + 1} is not closed")


def clock_pins(lines):
    """Names of the pins that carry 'clock : true'."""
    clocks = set()
    current = None
    for line in lines:
        header = HEADER.match(line)
        if header and header.group(2) == "pin":
            current = quoted(header.group(3))
        elif current and re.match(r"^\s*clock\s*:\s*true\s*;", line):
            clocks.add(current)
    return clocks


def table_values(lines, start, end):
    """index_1 and values of the table lines[start:end+1] (one values line)."""
    index_1 = None
    values = None
    for line in lines[start + 1:end]:
        text = line.strip()
        match = re.match(r'^index_1\s*\(\s*"([^"]*)"\s*\)\s*;$', text)
        if match:
            index_1 = match.group(1)
            continue
        match = re.match(r'^values\s*\(\s*"([^"]*)"\s*\)\s*;$', text)
        if match:
            values = [float(value) for value in match.group(1).split(",")]
            continue
        raise ViewError(f"unexpected line in a table: {text}")
    if values is None:
        raise ViewError(f"table at line {start + 1} has no values")
    return index_1, values


class Merger:
    def __init__(self, clock_slews, slews, models, early, derates):
        self.clock_slews = clock_slews
        self.slews = slews
        self.models = models
        self.base = models[0][0]
        self.early = early
        self.derates = derates
        self.clocks = clock_pins(self.base)
        self.combinational_inputs = set()
        self.templates_used = {}
        self.load_names = {}
        self.counts = {"constraint tables": 0, "derated tables": 0, "delay tables": 0,
                       "clock arc tables": 0, "early tables": 0,
                       "clock arcs without an early arrival": 0, "limited pins": 0}

    @staticmethod
    def index(values):
        return ", ".join(f"{value:g}" for value in values)

    def template(self, name, variables, indices):
        self.templates_used[name] = (variables, indices)
        return name

    def check_alike(self):
        length = len(self.base)
        for row, models in enumerate(self.models):
            for column, model in enumerate(models):
                if len(model) != length:
                    raise ViewError(f"model ({row}, {column}) has {len(model)} lines, the first {length}")
                for index, (line_0, line_n) in enumerate(zip(self.base, model)):
                    if masked(line_0) != masked(line_n):
                        raise ViewError(f"model ({row}, {column}) differs from the first at line {index + 1}: "
                                        f"{line_n.strip()!r} against {line_0.strip()!r}")
        units = [line for line in self.base if re.match(r"^\s*time_unit\s*:", line)]
        if len(units) != 1 or '"1ps"' not in units[0]:
            raise ViewError(f"time unit is not 1ps: {units}")

    def constraint_table(self, start, end, pin, timing_type):
        indent, name, template = HEADER.match(self.base[start]).groups()
        if template != "scalar":
            raise ViewError(f"constraint table at line {start + 1} is not scalar")
        check = "hold" if timing_type.startswith(("hold", "removal")) else "setup"
        edge = "rise" if name == "rise_constraint" else "fall"
        offsets = None
        if self.derates is not None and pin not in self.combinational_inputs:
            offsets = self.derates.get((pin, edge, check))
        rows = []
        for clock_slew, models in zip(self.clock_slews, self.models):
            row = []
            for slew, model in zip(self.slews, models):
                index_1, values = table_values(model, start, end)
                if index_1 is not None or len(values) != 1:
                    raise ViewError(f"constraint table at line {start + 1} is not scalar")
                value = values[0]
                if offsets is not None:
                    if (clock_slew, slew) not in offsets:
                        raise ViewError(f"no derate offset of {pin} ({edge} {check}) at {clock_slew}, {slew} ps")
                    value += offsets[(clock_slew, slew)]
                row.append(value)
            rows.append(row)
        self.counts["constraint tables"] += 1
        if offsets is not None:
            self.counts["derated tables"] += 1
        inner = indent + "  "
        name_t = self.template("view_constraint", ("related_pin_transition", "constrained_pin_transition"),
                               (self.index(self.clock_slews), self.index(self.slews)))
        return [f"{indent}{name}({name_t}) {{",
                f'{inner}index_1("{self.index(self.clock_slews)}");',
                f'{inner}index_2("{self.index(self.slews)}");',
                f"{inner}values({', '.join(chr(34) + figures(row) + chr(34) for row in rows)});",
                f"{indent}}}"]

    def load_table(self, start, end, rows, first_index, variable):
        """A table of (first_index, load) with one row of figures per first index value."""
        indent, name, _ = HEADER.match(self.base[start]).groups()
        loads, _ = table_values(self.base, start, end)
        inner = indent + "  "
        if loads is None:
            name_t = self.template(f"view_{variable}", (variable,), (self.index(first_index),))
            return [f"{indent}{name}({name_t}) {{",
                    f'{inner}index_1("{self.index(first_index)}");',
                    f'{inner}values("{figures(row[0] for row in rows)}");',
                    f"{indent}}}"]
        signature = (variable, self.index(first_index), loads)
        key = self.load_names.setdefault(signature, f"view_{variable}_load_{len(self.load_names) + 1}")
        name_t = self.template(key, (variable, "total_output_net_capacitance"), (self.index(first_index), loads))
        return [f"{indent}{name}({name_t}) {{",
                f'{inner}index_1("{self.index(first_index)}");',
                f'{inner}index_2("{loads}");',
                f"{inner}values({', '.join(chr(34) + figures(row) + chr(34) for row in rows)});",
                f"{indent}}}"]

    def delay_table(self, start, end):
        """Combinational arc: rows by input slew, from the models at the first clock slew."""
        loads, _ = table_values(self.base, start, end)
        rows = []
        for model in self.models[0]:
            index_1, values = table_values(model, start, end)
            if index_1 != loads:
                raise ViewError(f"table at line {start + 1} has different indices across the models")
            rows.append(values)
        self.counts["delay tables"] += 1
        return self.load_table(start, end, rows, self.slews, "input_net_transition")

    def clock_table(self, start, end, pin):
        """Clock-to-output arc: rows by clock slew, latest or (with --early) earliest."""
        name = HEADER.match(self.base[start]).group(2)
        loads, _ = table_values(self.base, start, end)
        if loads is None:
            raise ViewError(f"clock arc table at line {start + 1} has no load index")
        edge = "rise" if name in ("cell_rise", "rise_transition") else "fall"
        column = 0 if name.startswith("cell") else 1
        early = self.early.get((pin, edge)) if self.early is not None else None
        rows = []
        for clock_slew, models in zip(self.clock_slews, self.models):
            if early is None:
                index_1, values = table_values(models[0], start, end)
                if index_1 != loads:
                    raise ViewError(f"table at line {start + 1} has different indices across the models")
                rows.append(values)
                continue
            row = []
            for load in loads.split(","):
                key = (clock_slew, round(float(load), 2))
                if key not in early:
                    raise ViewError(f"no earliest arrival of {pin} ({edge}) at {clock_slew} ps, {load.strip()} fF")
                row.append(early[key][column])
            rows.append(row)
        self.counts["clock arc tables"] += 1
        if early is not None:
            self.counts["early tables"] += 1
        return self.load_table(start, end, rows, self.clock_slews, "input_net_transition"), early is not None

    def timing_group(self, start, end, pin):
        """Lines of the timing group self.base[start:end+1] of pin."""
        attributes = {}
        for line in self.base[start + 1:end]:
            match = re.match(r"^\s*(related_pin|timing_type)\s*:\s*(.*?)\s*;\s*$", line)
            if match:
                attributes[match.group(1)] = quoted(match.group(2))
        timing_type = attributes.get("timing_type", "combinational")
        related = attributes.get("related_pin")
        if CONSTRAINT_TYPES.match(timing_type) and pin not in self.clocks:
            kind, tables = "constraint", CONSTRAINT_TABLES
        elif timing_type in COMBINATIONAL_TYPES and related and related not in self.clocks:
            if " " in related:
                raise ViewError(f"timing group at line {start + 1} has several related pins: {related}")
            kind, tables = "delay", DELAY_TABLES
        elif timing_type in CLOCK_ARC_TYPES and related in self.clocks:
            kind, tables = "clock", DELAY_TABLES
        else:
            return self.base[start:end + 1]
        out = [self.base[start]]
        early_found = False
        index = start + 1
        while index < end:
            header = HEADER.match(self.base[index])
            if header:
                table_end = block_end(self.base, index)
                if header.group(2) not in tables:
                    raise ViewError(f"unexpected group {header.group(2)} in a {timing_type} arc "
                                    f"at line {index + 1}")
                if kind == "constraint":
                    out.extend(self.constraint_table(index, table_end, pin, timing_type))
                elif kind == "delay":
                    out.extend(self.delay_table(index, table_end))
                else:
                    lines, found = self.clock_table(index, table_end, pin)
                    out.extend(lines)
                    early_found = early_found or found
                index = table_end + 1
                continue
            out.append(self.base[index])
            index += 1
        out.append(self.base[end])
        if kind == "clock" and self.early is not None and not early_found:
            self.counts["clock arcs without an early arrival"] += 1
        return out

    def templates(self, indent):
        lines = []
        for name, (variables, indices) in self.templates_used.items():
            lines.append(f"{indent}lu_table_template({name}) {{")
            for number, variable in enumerate(variables, start=1):
                lines.append(f"{indent}  variable_{number} : {variable};")
            for number, values in enumerate(indices, start=1):
                lines.append(f'{indent}  index_{number}("{values}");')
            lines.append(f"{indent}}}")
        return lines

    def find_combinational_inputs(self):
        related = None
        for line in self.base:
            if re.match(r"^\s*timing\(\)\s*\{", line):
                related = None
            match = re.match(r"^\s*related_pin\s*:\s*(.*?)\s*;", line)
            if match:
                related = quoted(match.group(1))
            match = re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", line)
            if match and match.group(1) in COMBINATIONAL_TYPES and related:
                self.combinational_inputs.add(related)

    def merge(self):
        self.check_alike()
        self.find_combinational_inputs()
        body = []
        cell_line = None
        pin = None
        index = 0
        while index < len(self.base):
            line = self.base[index]
            header = HEADER.match(line)
            if header and header.group(2) == "timing":
                end = block_end(self.base, index)
                body.extend(self.timing_group(index, end, pin))
                index = end + 1
                continue
            if header and header.group(2) == "pin":
                pin = quoted(header.group(3))
            if header and header.group(2) == "cell" and cell_line is None:
                cell_line = len(body)
            body.append(line)
            previous = HEADER.match(self.base[index - 1]) if index else None
            if (pin is not None and re.match(r"^\s*direction\s*:\s*input\s*;", line)
                    and previous and previous.group(2) == "pin"):
                indent = re.match(r"^(\s*)", line).group(1)
                limit = self.clock_slews[-1] if pin in self.clocks else self.slews[-1]
                body.append(f"{indent}max_transition : {limit:g};")
                self.counts["limited pins"] += 1
            index += 1
        if cell_line is None:
            raise ViewError("no cell group")
        if self.counts["constraint tables"] == 0:
            raise ViewError("no data input constraint was found")
        indent = re.match(r"^(\s*)", body[cell_line]).group(1)
        return body[:cell_line] + self.templates(indent) + body[cell_line:]


def read_csv(path, header, parse):
    table = {}
    with open(path, encoding="utf-8") as handle:
        first = handle.readline().strip()
        if first != header:
            raise ViewError(f"{path}: unexpected header {first!r}")
        for number, line in enumerate(handle, start=2):
            fields = line.strip().split(",")
            try:
                key, subkey, value = parse(fields)
            except (ValueError, IndexError) as error:
                raise ViewError(f"{path} line {number}: cannot read {line.strip()!r}") from error
            table.setdefault(key, {})[subkey] = value
    if not table:
        raise ViewError(f"{path} holds no line")
    return table


def parse_early(fields):
    pin, edge, clock_slew, load, arrival, slew = fields
    if edge not in ("rise", "fall"):
        raise ValueError(edge)
    return (pin, edge), (float(clock_slew), round(float(load), 2)), (float(arrival), float(slew))


def parse_derate(fields):
    pin, edge, check, clock_slew, slew, offset = fields
    if edge not in ("rise", "fall") or check not in ("setup", "hold"):
        raise ValueError(edge)
    return (pin, edge, check), (float(clock_slew), float(slew)), float(offset)


def slew_list(text, name):
    slews = [float(value) for value in text.split(",")]
    if any(later <= earlier for earlier, later in zip(slews, slews[1:])):
        raise ViewError(f"{name} do not rise: {slews}")
    return slews


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--clock-slews", required=True, help="clock pin slews in ps, comma-separated, rising")
    parser.add_argument("--slews", required=True, help="data input slews in ps, comma-separated, rising")
    parser.add_argument("--out", required=True)
    parser.add_argument("--early")
    parser.add_argument("--derates")
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()
    try:
        clock_slews = slew_list(args.clock_slews, "clock slews")
        slews = slew_list(args.slews, "slews")
        if len(slews) < 2 or len(clock_slews) < 2 or len(args.models) != len(slews) * len(clock_slews):
            raise ViewError(f"{len(args.models)} models for {len(clock_slews)} clock slews and "
                            f"{len(slews)} slews (at least two of each)")
        models = []
        for row in range(len(clock_slews)):
            models.append([])
            for path in args.models[row * len(slews):(row + 1) * len(slews)]:
                with open(path, encoding="utf-8") as handle:
                    models[-1].append(handle.read().split("\n"))
        early = None
        if args.early:
            early = read_csv(args.early, "pin,edge,clock_slew,load,arrival,slew", parse_early)
        derates = None
        if args.derates:
            derates = read_csv(args.derates, "pin,edge,check,clock_slew,slew,offset", parse_derate)
        merger = Merger(clock_slews, slews, models, early, derates)
        lines = merger.merge()
    except (ViewError, OSError, ValueError) as error:
        print(f"view_tables: ERROR: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    counts = ", ".join(f"{value} {name}" for name, value in merger.counts.items())
    print(f"view_tables: {args.out}: {counts}; clock slews {merger.index(clock_slews)} ps, "
          f"data slews {merger.index(slews)} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
