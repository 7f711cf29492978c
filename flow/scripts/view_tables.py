#!/usr/bin/env python3
# ============================================================================
# view_tables.py  --  Timing view priced by the slew at each data input
# ============================================================================
"""Merge timing models written at several input slews into one view.

write_timing_model gives an input's setup and hold as one number and a
combinational arc as a table of the output load alone, both at the input slew
of the constraints. Here they become tables of the data input's own slew, and
each data input gets max_transition at the last slew, the end of the tables.
write_timing_model leaves the level's derates out, so with --derates each
constraint takes the change of its input's slack that the derates make
(pin,edge,check,slew,offset), except on inputs with combinational arcs,
whose slack may be that of an output. With --early, the clock-to-output arcs take the earliest arrivals and slews
of that file (pin,edge,load,arrival,slew) in place of the model's latest.
Clock pins and clock-to-output arcs are otherwise taken from the first
model. Models that differ in more than their numbers are refused.

Usage: view_tables.py --slews 0,40 --out VIEW.lib [--derates DERATES.csv] [--early EARLY.csv]
                      MODEL_0.lib MODEL_40.lib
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
    """index_1 and values strings of the table lines[start:end+1] (one values line)."""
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
            values = match.group(1)
            continue
        raise ViewError(f"unexpected line in a table: {text}")
    if values is None:
        raise ViewError(f"table at line {start + 1} has no values")
    return index_1, values


class Merger:
    def __init__(self, slews, models, early, derates):
        self.slews = slews
        self.models = models
        self.base = models[0]
        self.early = early
        self.derates = derates
        self.combinational_inputs = set()
        self.clocks = clock_pins(self.base)
        self.load_templates = {}
        self.used_constraint = False
        self.used_delay = False
        self.counts = {"constraint tables": 0, "derated tables": 0, "delay tables": 0, "early tables": 0,
                       "clock arcs without an early arrival": 0, "limited pins": 0}

    def slew_index(self):
        return ", ".join(f"{slew:g}" for slew in self.slews)

    def check_alike(self):
        length = len(self.base)
        for number, model in enumerate(self.models[1:], start=1):
            if len(model) != length:
                raise ViewError(f"model {number} has {len(model)} lines, model 0 {length}")
            for index, (line_0, line_n) in enumerate(zip(self.base, model)):
                if masked(line_0) != masked(line_n):
                    raise ViewError(f"model {number} differs from model 0 at line {index + 1}: "
                                    f"{line_n.strip()!r} against {line_0.strip()!r}")
        units = [line for line in self.base if re.match(r"^\s*time_unit\s*:", line)]
        if len(units) != 1 or '"1ps"' not in units[0]:
            raise ViewError(f"time unit is not 1ps: {units}")

    def merged_table(self, start, end, kind, pin=None, timing_type=None):
        """Lines of one table of a timing group, merged over the slews."""
        indent, name, template = HEADER.match(self.base[start]).groups()
        per_slew = [table_values(model, start, end) for model in self.models]
        index_1 = per_slew[0][0]
        if any(entry[0] != index_1 for entry in per_slew):
            raise ViewError(f"table at line {start + 1} has different indices across the models")
        inner = indent + "  "
        if kind == "constraint":
            if template != "scalar" or index_1 is not None:
                raise ViewError(f"constraint table at line {start + 1} is not scalar")
            self.used_constraint = True
            self.counts["constraint tables"] += 1
            values = [float(entry[1]) for entry in per_slew]
            check = "hold" if timing_type.startswith(("hold", "removal")) else "setup"
            edge = "rise" if name == "rise_constraint" else "fall"
            offsets = None
            if self.derates is not None and pin not in self.combinational_inputs:
                offsets = self.derates.get((pin, edge, check))
            if offsets is not None:
                missing = [slew for slew in self.slews if slew not in offsets]
                if missing:
                    raise ViewError(f"no derate offset of {pin} ({edge} {check}) at {missing} ps")
                values = [value + offsets[slew] for value, slew in zip(values, self.slews)]
                self.counts["derated tables"] += 1
            return [f"{indent}{name}(view_slew_constraint) {{",
                    f'{inner}index_1("{self.slew_index()}");',
                    f'{inner}values("{", ".join(f"{value:.5f}" for value in values)}");',
                    f"{indent}}}"]
        self.counts["delay tables"] += 1
        if index_1 is None:
            self.used_delay = True
            return [f"{indent}{name}(view_slew_delay) {{",
                    f'{inner}index_1("{self.slew_index()}");',
                    f'{inner}values("{", ".join(entry[1] for entry in per_slew)}");',
                    f"{indent}}}"]
        template_name = self.load_templates.setdefault(index_1, f"view_slew_load_{len(self.load_templates) + 1}")
        rows = ", ".join(f'"{entry[1]}"' for entry in per_slew)
        return [f"{indent}{name}({template_name}) {{",
                f'{inner}index_1("{self.slew_index()}");',
                f'{inner}index_2("{index_1}");',
                f"{inner}values({rows});",
                f"{indent}}}"]

    def timing_group(self, start, end, pin):
        """Lines of the timing group self.base[start:end+1] of pin."""
        attributes = {}
        for line in self.base[start + 1:end]:
            match = re.match(r"^\s*(related_pin|timing_type)\s*:\s*(.*?)\s*;\s*$", line)
            if match:
                attributes[match.group(1)] = quoted(match.group(2))
        timing_type = attributes.get("timing_type", "combinational")
        related = attributes.get("related_pin")
        kind = None
        if CONSTRAINT_TYPES.match(timing_type) and pin not in self.clocks:
            kind = "constraint"
        elif timing_type in COMBINATIONAL_TYPES and related and related not in self.clocks:
            if " " in related:
                raise ViewError(f"timing group at line {start + 1} has several related pins: {related}")
            kind = "delay"
        if kind is None and self.early is not None and timing_type in CLOCK_ARC_TYPES:
            return self.early_group(start, end, pin)
        if kind is None:
            return self.base[start:end + 1]
        tables = CONSTRAINT_TABLES if kind == "constraint" else DELAY_TABLES
        out = [self.base[start]]
        index = start + 1
        while index < end:
            header = HEADER.match(self.base[index])
            if header:
                table_end = block_end(self.base, index)
                if header.group(2) in tables:
                    out.extend(self.merged_table(index, table_end, kind, pin, timing_type))
                else:
                    raise ViewError(f"unexpected group {header.group(2)} in a {timing_type} arc "
                                    f"at line {index + 1}")
                index = table_end + 1
                continue
            out.append(self.base[index])
            index += 1
        out.append(self.base[end])
        return out

    def early_group(self, start, end, pin):
        """Clock-to-output arc of pin with the earliest arrivals and slews."""
        out = []
        index = start
        found = 0
        while index <= end:
            header = HEADER.match(self.base[index])
            if index > start and header:
                table_end = block_end(self.base, index)
                name = header.group(2)
                edge = "rise" if name in ("cell_rise", "rise_transition") else "fall"
                figures = self.early.get((pin, edge))
                if name not in DELAY_TABLES:
                    raise ViewError(f"unexpected group {name} in a clock arc at line {index + 1}")
                if figures is None:
                    out.extend(self.base[index:table_end + 1])
                else:
                    index_1, _ = table_values(self.base, index, table_end)
                    if index_1 is None:
                        raise ViewError(f"clock arc table at line {index + 1} has no load index")
                    column = 0 if name.startswith("cell") else 1
                    values = []
                    for load in index_1.split(","):
                        key = round(float(load), 2)
                        if key not in figures:
                            raise ViewError(f"no earliest arrival of {pin} ({edge}) at {load.strip()} fF")
                        values.append(f"{figures[key][column]:.5f}")
                    inner = header.group(1) + "  "
                    out += [self.base[index], f'{inner}index_1("{index_1}");',
                            f'{inner}values("{",".join(values)}");', self.base[table_end]]
                    found += 1
                index = table_end + 1
                continue
            out.append(self.base[index])
            index += 1
        if found:
            self.counts["early tables"] += found
        else:
            self.counts["clock arcs without an early arrival"] += 1
        return out

    def templates(self, indent):
        lines = []
        if self.used_constraint:
            lines += [f"{indent}lu_table_template(view_slew_constraint) {{",
                      f"{indent}  variable_1 : constrained_pin_transition;",
                      f'{indent}  index_1("{self.slew_index()}");',
                      f"{indent}}}"]
        if self.used_delay:
            lines += [f"{indent}lu_table_template(view_slew_delay) {{",
                      f"{indent}  variable_1 : input_net_transition;",
                      f'{indent}  index_1("{self.slew_index()}");',
                      f"{indent}}}"]
        for loads, name in self.load_templates.items():
            lines += [f"{indent}lu_table_template({name}) {{",
                      f"{indent}  variable_1 : input_net_transition;",
                      f"{indent}  variable_2 : total_output_net_capacitance;",
                      f'{indent}  index_1("{self.slew_index()}");',
                      f'{indent}  index_2("{loads}");',
                      f"{indent}}}"]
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
            if (pin is not None and pin not in self.clocks
                    and re.match(r"^\s*direction\s*:\s*input\s*;", line)
                    and HEADER.match(self.base[index - 1]) and HEADER.match(self.base[index - 1]).group(2) == "pin"):
                indent = re.match(r"^(\s*)", line).group(1)
                body.append(f"{indent}max_transition : {self.slews[-1]:g};")
                self.counts["limited pins"] += 1
            index += 1
        if cell_line is None:
            raise ViewError("no cell group")
        indent = re.match(r"^(\s*)", body[cell_line]).group(1)
        if self.counts["constraint tables"] == 0:
            raise ViewError("no data input constraint was found")
        return body[:cell_line] + self.templates(indent) + body[cell_line:]


def read_early(path):
    """Earliest arrival and slew by (pin, edge) and load, from write_views.tcl."""
    early = {}
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().strip()
        if header != "pin,edge,load,arrival,slew":
            raise ViewError(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(handle, start=2):
            fields = line.strip().split(",")
            if len(fields) != 5 or fields[1] not in ("rise", "fall"):
                raise ViewError(f"{path} line {number}: cannot read {line.strip()!r}")
            pin, edge, load, arrival, slew = fields
            early.setdefault((pin, edge), {})[round(float(load), 2)] = (float(arrival), float(slew))
    if not early:
        raise ViewError(f"{path} holds no arrival")
    return early


def read_derates(path):
    """Constraint offsets by (pin, edge, check) and slew, from write_views.tcl."""
    derates = {}
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().strip()
        if header != "pin,edge,check,slew,offset":
            raise ViewError(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(handle, start=2):
            fields = line.strip().split(",")
            if len(fields) != 5 or fields[1] not in ("rise", "fall") or fields[2] not in ("setup", "hold"):
                raise ViewError(f"{path} line {number}: cannot read {line.strip()!r}")
            pin, edge, check, slew, offset = fields
            derates.setdefault((pin, edge, check), {})[float(slew)] = float(offset)
    if not derates:
        raise ViewError(f"{path} holds no offset")
    return derates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slews", required=True, help="input slews in ps, comma-separated, rising")
    parser.add_argument("--out", required=True)
    parser.add_argument("--early")
    parser.add_argument("--derates")
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()
    slews = [float(value) for value in args.slews.split(",")]
    try:
        if len(slews) != len(args.models) or len(slews) < 2:
            raise ViewError(f"{len(slews)} slews for {len(args.models)} models (at least two of each)")
        if any(later <= earlier for earlier, later in zip(slews, slews[1:])):
            raise ViewError(f"slews do not rise: {slews}")
        models = []
        for path in args.models:
            with open(path, encoding="utf-8") as handle:
                models.append(handle.read().split("\n"))
        early = read_early(args.early) if args.early else None
        derates = read_derates(args.derates) if args.derates else None
        merger = Merger(slews, models, early, derates)
        lines = merger.merge()
    except (ViewError, OSError, ValueError) as error:
        print(f"view_tables: ERROR: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    counts = ", ".join(f"{value} {name}" for name, value in merger.counts.items())
    print(f"view_tables: {args.out}: {counts}; slews {merger.slew_index()} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
