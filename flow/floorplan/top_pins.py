#!/usr/bin/env python3
# ============================================================================
# top_pins.py  --  Top port sides and spans from the block plan
# ============================================================================
# Run as: openroad -python -exit top_pins.py PLAN.json SYNTH.odb OUT.tcl

import fnmatch
import json
import sys

import odb

# Edge and span of each port group, first match wins
GROUPS = [
    ("ring_w_*",  "left",   "ring"),
    ("ring_e_*",  "right",  "ring"),
    ("llc_*",     "bottom", "centre"),
    ("axi_*",     "top",    "centre"),
    ("scan_*",    "top",    "centre"),
    ("clk",       "top",    "centre"),
    ("rst_n",     "top",    "centre"),
    ("rst_axi_n", "top",    "centre"),
]


def main():
    plan_path, odb_path, out_path = sys.argv[1:4]
    plan = json.load(open(plan_path))
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()

    bank_w = plan["sizes"]["bank"][0]
    halo = plan["halo"]
    spans = {
        "ring": plan["ring_band"],
        "centre": [plan["blocks"]["bank0"]["x"] + bank_w + halo, plan["blocks"]["bank1"]["x"] - halo],
    }

    members = {index: [] for index in range(len(GROUPS))}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        for index, (pattern, _, _) in enumerate(GROUPS):
            if fnmatch.fnmatchcase(name, pattern):
                members[index].append(name)
                break
        else:
            sys.exit("top_pins: port %s has no side" % name)

    lines = ["# Written by flow/floorplan/top_pins.py from %s" % plan_path, ""]
    for index, (pattern, edge, span) in enumerate(GROUPS):
        names = sorted(members[index])
        if not names:
            sys.exit("top_pins: no port matches %s" % pattern)
        low, high = spans[span]
        lines.append("# %s, %d pins" % (pattern, len(names)))
        lines.append("set_io_pin_constraint -region %s:%.3f-%.3f -pin_names {%s}"
                     % (edge, low, high, " ".join(names)))
        lines.append("")
        print("top_pins: %-10s %4d pins on %-6s %.1f-%.1f um" % (pattern, len(names), edge, low, high))

    with open(out_path, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
