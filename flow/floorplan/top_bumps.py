#!/usr/bin/env python3
# ============================================================================
# top_bumps.py  --  Supply bump sites and their feed points on M9
# ============================================================================
# Run as: openroad -python -exit top_bumps.py GRID.odb OUT.toml

import sys

import odb

BUMP_PITCH = 50.0   # um, flip-chip array
BUMP_PAD   = 16.0   # um, pad width over the M9 straps
FEED_LAYER = "M9"


def strap_centres(block, net_name, layer_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit("top_bumps: no net %s" % net_name)
    dbu = block.getDbUnitsPerMicron()
    straps = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            straps.append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not straps:
        sys.exit("top_bumps: %s has no %s straps" % (net_name, layer_name))
    return straps


def main():
    odb_path, out_path = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    width, height = die.xMax() / dbu, die.yMax() / dbu

    straps = {net: strap_centres(block, net, FEED_LAYER) for net in ("VDD", "VSS")}
    sources = {"VDD": [], "VSS": []}

    # Bumps sit on a 50 um array centred on the die; VDD and VSS alternate in a
    # checkerboard. Each bump feeds every strap of its net under its pad.
    columns = int(width // BUMP_PITCH)
    rows = int(height // BUMP_PITCH)
    x0 = (width - (columns - 1) * BUMP_PITCH) / 2
    y0 = (height - (rows - 1) * BUMP_PITCH) / 2
    for column in range(columns):
        for row in range(rows):
            x = x0 + column * BUMP_PITCH
            y = y0 + row * BUMP_PITCH
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            under = [xs for xs, ylo, yhi in straps[net] if abs(xs - x) <= BUMP_PAD / 2 and ylo <= y <= yhi]
            if not under:
                sys.exit("top_bumps: no %s strap under the bump at (%.1f, %.1f)" % (net, x, y))
            for xs in sorted(set(under)):
                sources[net].append((round(xs, 3), round(y, 3)))

    with open(out_path, "w") as out:
        out.write("# Written by flow/floorplan/top_bumps.py: %d x %d bumps, %.0f um pitch\n"
                  % (columns, rows, BUMP_PITCH))
        for net in ("VDD", "VSS"):
            points = ", ".join('["%s", %.3f, %.3f]' % (FEED_LAYER, x, y) for x, y in sources[net])
            out.write("sources.%s = [%s]\n" % (net, points))
    print("top_bumps: %d x %d bumps, %d VDD and %d VSS feed points"
          % (columns, rows, len(sources["VDD"]), len(sources["VSS"])))


if __name__ == "__main__":
    main()
