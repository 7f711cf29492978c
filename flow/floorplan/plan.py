# ============================================================================
# plan.py  --  Database queries shared by the floorplan generators
# ============================================================================

import math
import re
import sys
from pathlib import Path

import odb

BIT = re.compile(r"^(.*)\[(\d+)\]$")


def open_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def bit_key(name):
    match = BIT.match(name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def ports(block, pattern):
    """Port names that match a regular expression, buses in bit order."""
    expression = re.compile(pattern)
    names = [term.getName() for term in block.getBTerms()
             if term.getSigType() not in ("POWER", "GROUND")]
    return sorted((name for name in names if expression.fullmatch(name)), key=bit_key)


def interleave(*groups):
    """Bit k of every group side by side, then the next bit."""
    merged = []
    for index in range(max(len(group) for group in groups)):
        for group in groups:
            if index < len(group):
                merged.append(group[index])
    return merged


def with_scan(block, names):
    """Scan input and output pairs spread evenly through an edge's list, so
    that each chain can end beside its own pin."""
    scan_in = ports(block, r"scan_in\[.*")
    scan_out = ports(block, r"scan_out\[.*")
    merged = list(names)
    for chain in reversed(range(len(scan_out))):
        position = (2 * chain + 1) * len(names) // (2 * len(scan_out))
        merged[position:position] = [scan_in[chain], scan_out[chain]]
    return merged


def instances_of(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


def core_box(block):
    box = block.getCoreArea()
    return [um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def die_box(block):
    box = block.getDieArea()
    return [um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def tracks(block, layer_name, horizontal):
    """Track centres of a layer across the die (y for horizontal layers)."""
    layer = block.getDataBase().getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    values = grid.getGridY() if horizontal else grid.getGridX()
    return [um(block, value) for value in values]


class PinPlan:
    """Pins spread evenly over a stretch of one edge, on the layer's tracks."""

    LENGTH = 0.288

    def __init__(self, block):
        self.block = block
        self.lines = []
        self.placed = set()

    def edge(self, side, layer, names, low, high):
        horizontal = side in ("west", "east")
        candidates = [value for value in tracks(self.block, layer, horizontal) if low <= value <= high]
        if len(candidates) < len(names):
            sys.exit(f"plan: {len(names)} pins on {side} {layer} but only {len(candidates)} tracks "
                     f"between {low:.2f} and {high:.2f} um")
        die = die_box(self.block)
        width = self.block.getDataBase().getTech().findLayer(layer).getWidth()
        width = um(self.block, width)
        step = len(candidates) / len(names)
        for index, name in enumerate(names):
            if name in self.placed:
                sys.exit(f"plan: pin {name} placed twice")
            self.placed.add(name)
            track = candidates[int((index + 0.5) * step)]
            if side == "west":
                location, size = (die[0], track), (self.LENGTH, width)
            elif side == "east":
                location, size = (die[2], track), (self.LENGTH, width)
            elif side == "south":
                location, size = (track, die[1]), (width, self.LENGTH)
            else:
                location, size = (track, die[3]), (width, self.LENGTH)
            self.lines.append(
                f"place_pin -pin_name {{{name}}} -layer {layer} "
                f"-location {{{location[0]:.3f} {location[1]:.3f}}} "
                f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}} -force_to_die_boundary")

    def check_complete(self):
        missing = [name for name in ports(self.block, r".*") if name not in self.placed]
        if missing:
            sys.exit(f"plan: {len(missing)} ports have no side, first {missing[:5]}")

    def write(self, path):
        self.check_complete()
        Path(path).write_text("\n".join(self.lines) + "\n")
        print(f"plan: {len(self.lines)} pins written to {path}")


class MacroPlan:
    """Fixed macro locations, snapped down to the site width in x and to the
    M4 pitch in y, where place_macro would otherwise round them."""

    def __init__(self, block):
        self.block = block
        self.lines = []
        site = block.getRows()[0].getSite()
        self.step_x = um(block, site.getWidth())
        self.step_y = um(block, block.getDataBase().getTech().findLayer("M4").getPitch())

    def snap(self, value, step):
        return round(math.floor(value / step + 1e-6) * step, 4)

    def place(self, inst, x, y, orientation):
        core = core_box(self.block)
        x = self.snap(x, self.step_x)
        y = self.snap(y, self.step_y)
        if x < core[0]:
            x = round(x + self.step_x, 4)
        if y < core[1]:
            y = round(y + self.step_y, 4)
        self.lines.append(
            f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
            f"-orientation {orientation}")
        return x, y

    def write(self, path):
        Path(path).write_text("\n".join(self.lines) + "\n")
        print(f"plan: {len(self.lines)} macros written to {path}")
