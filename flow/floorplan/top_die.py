#!/usr/bin/env python3
# ============================================================================
# top_die.py  --  Top die size and block plan from partition sizes
# ============================================================================

import argparse
import json
import re
import sys

# ---------------------------------------------------------------- grid
SITE_W     = 0.054
ROW_H      = 0.270
GRID       = 0.001

# ---------------------------------------------------------------- margins (um)
CORE_EDGE  = 1.080   # die edge to core edge, four site widths
STRIP      = 6.0     # west and east strips for the ring port buffers
HALO       = 2.0     # block edge to standard cells
BANK_GAP   = 11.0    # plain channel between bank 0 and bank 2 (and 1, 3)
SIDE       = 34.0    # bank edge to ring stop edge, both halos included
NORTH_MIN  = 7.0     # north strip: clocking, resets, AXI registers
ASPECT     = 1.5     # width over height, least
ASPECT_MAX = 1.65    # width over height, most
CORRIDOR   = 7.5     # sensor keep-out to ring stop halo, for the data streams
AREA_GOAL  = 78000.0 # die area, the specification's outline goal

# ---------------------------------------------------------------- sensor
SENSOR_X   = 0.40    # centre, share of the die width from the west edge
SENSOR_Y   = 0.35    # centre, share of the die height from the south edge
KEEP_OUT   = 5.0     # standard-cell keep-out around the sensor

# Bank orientations by corner, for a bank whose ports are on its west edge.
# A bank with its ports on the east edge takes the mirror of each.
ORIENT_WEST_PORTS = {"bank0": "MY", "bank1": "R0", "bank2": "R180", "bank3": "MX"}
MIRROR = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}


def lef_macro(path, name):
    text = open(path).read()
    block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (name, name), text, re.S)
    if block is None:
        sys.exit("top_die: no MACRO %s in %s" % (name, path))
    body = block.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    edges = {"W": 0, "E": 0, "N": 0, "S": 0}
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
        if rect is None:
            continue
        x1, y1, x2, y2 = map(float, rect.groups())
        gaps = {"W": x1, "E": width - x2, "S": y1, "N": height - y2}
        edges[min(gaps, key=gaps.get)] += 1
    return width, height, edges


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_down(value, step):
    return round((value // step) * step, 3)


def snap_up(value, step):
    return round(-(-value // step) * step, 3)


def die_for(bank_w, bank_h, ring_w, ring_h, sensor_w, sensor_h):
    west_end = CORE_EDGE + STRIP + bank_w + HALO
    width = max(2 * (CORE_EDGE + STRIP + bank_w + SIDE) + ring_w, (west_end + sensor_w / 2 + KEEP_OUT) / SENSOR_X)
    sensor_top = sensor_h / 2 + KEEP_OUT + HALO
    height = max(2 * (CORE_EDGE + bank_h) + BANK_GAP,
                 (sensor_top + ring_h + HALO + NORTH_MIN + CORE_EDGE) / (1 - SENSOR_Y))
    width = max(width, ASPECT * height)
    height = max(height, width / ASPECT_MAX)
    channel = height - 2 * (CORE_EDGE + bank_h)
    return width, height, channel


def best_bank(area, ring_w, ring_h, sensor_w, sensor_h):
    best = None
    for step in range(600, 1600):
        bank_h = step / 10.0
        bank_w = area / bank_h
        width, height, channel = die_for(bank_w, bank_h, ring_w, ring_h, sensor_w, sensor_h)
        if channel <= 12.0 and (best is None or width * height < best[0]):
            best = (width * height, bank_w, bank_h, width, height)
    return best


def main():
    global SIDE, ASPECT_MAX
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--ring-lef", required=True)
    parser.add_argument("--sensor-lef", required=True)
    parser.add_argument("--plan", required=True, help="JSON plan to write")
    parser.add_argument("--make", required=True, help="make fragment to write")
    parser.add_argument("--side", type=float, default=SIDE,
                        help="bank edge to ring stop edge, both halos included (um)")
    parser.add_argument("--aspect-max", type=float, default=ASPECT_MAX,
                        help="width over height, most")
    parser.add_argument("--corridor", type=float, default=CORRIDOR,
                        help="routing corridor between the sensor's keep-out and the ring stop (um)")
    args = parser.parse_args()
    SIDE, ASPECT_MAX = args.side, args.aspect_max

    bank_w, bank_h, bank_pins = lef_macro(args.bank_lef, "ssp_bank")
    ring_w, ring_h, ring_pins = lef_macro(args.ring_lef, "ssp_ring_stop")
    sensor_w, sensor_h, _ = lef_macro(args.sensor_lef, "ssp_tsensor")
    bank_port_edge = max(("W", "E"), key=lambda edge: bank_pins[edge])

    print("Top floorplan derivation (um)")
    print("  ssp_bank       %7.2f x %7.2f  ports on edge %s (%s)" % (bank_w, bank_h, bank_port_edge, bank_pins))
    print("  ssp_ring_stop  %7.2f x %7.2f  ports %s" % (ring_w, ring_h, ring_pins))
    print("  ssp_tsensor    %7.2f x %7.2f" % (sensor_w, sensor_h))

    # ------------------------------------------------------------ width
    west_end = CORE_EDGE + STRIP + bank_w + HALO
    width_rows = 2 * (CORE_EDGE + STRIP + bank_w + SIDE) + ring_w
    width_sensor = (west_end + sensor_w / 2 + KEEP_OUT) / SENSOR_X
    print("  west column end        = edge %.2f + strip %.1f + bank %.2f + halo %.1f = %.2f"
          % (CORE_EDGE, STRIP, bank_w, HALO, west_end))
    print("  width for the columns  = 2 x (%.2f + %.1f + %.2f + side %.1f) + ring stop %.2f = %.2f"
          % (CORE_EDGE, STRIP, bank_w, SIDE, ring_w, width_rows))
    print("  width for the sensor   = (%.2f + %.1f + %.1f) / %.2f = %.2f"
          % (west_end, sensor_w / 2, KEEP_OUT, SENSOR_X, width_sensor))

    # ------------------------------------------------------------ height
    height_banks = 2 * (CORE_EDGE + bank_h) + BANK_GAP
    print("  height for the banks   = 2 x (%.2f + %.2f) + channel %.1f = %.2f"
          % (CORE_EDGE, bank_h, BANK_GAP, height_banks))

    # The ring stop sits above the sensor's keep-out and below the north strip:
    # y0 >= SENSOR_Y * H + sensor_h / 2 + KEEP_OUT + HALO + corridor,
    # y0 + ring_h + HALO + NORTH_MIN <= H - CORE_EDGE.
    sensor_top = sensor_h / 2 + KEEP_OUT + HALO + args.corridor
    height_centre = (sensor_top + ring_h + HALO + NORTH_MIN + CORE_EDGE) / (1 - SENSOR_Y)
    print("  height for the centre  = (%.2f + ring stop %.2f + %.1f + north %.1f + %.2f) / %.2f = %.2f"
          % (sensor_top, ring_h, HALO, NORTH_MIN, CORE_EDGE, 1 - SENSOR_Y, height_centre))

    # The top's logic lies north and south of the ring stop, and the columns
    # beside it carry the north banks' buses past it, about 30 um each for
    # 1,255 pins a bank (run r017). The die may stretch to 1.65:1 before its
    # height has to grow.
    width = max(width_rows, width_sensor)
    height = max(height_banks, height_centre)
    width = max(width, ASPECT * height)
    height = max(height, width / ASPECT_MAX)
    width = snap_up(width, 2 * SITE_W * 10)
    height = snap_up(height, 2 * ROW_H)
    print("  die (on the grid)      = %.3f x %.3f, %.3f:1, %.0f um2 (goal %.0f)"
          % (width, height, width / height, width * height, AREA_GOAL))

    # ------------------------------------------------------------ blocks
    core = [CORE_EDGE, CORE_EDGE, snap(width - CORE_EDGE, SITE_W), snap(height - CORE_EDGE, ROW_H)]
    west_x = snap(CORE_EDGE + STRIP, SITE_W)
    east_x = snap_down(width - CORE_EDGE - STRIP - bank_w, SITE_W)
    south_y = snap(CORE_EDGE, ROW_H)
    # The upper banks keep the plain channel above the lower ones, and any
    # height beyond that becomes a strip of rows along the north edge.
    north_y = min(snap_down(height - CORE_EDGE - bank_h, ROW_H),
                  snap_up(south_y + bank_h + BANK_GAP, ROW_H))
    ring_x = snap((width - ring_w) / 2, SITE_W)
    ring_y = snap_up(SENSOR_Y * height + sensor_top, ROW_H)
    if ring_y + ring_h + HALO + NORTH_MIN > core[3]:
        sys.exit("top_die: ring stop does not fit between the sensor and the north strip")
    sensor_x = snap(SENSOR_X * width - sensor_w / 2, SITE_W)
    sensor_y = snap(SENSOR_Y * height - sensor_h / 2, ROW_H)
    column = ring_x - HALO - (west_x + bank_w + HALO)
    channel = north_y - (south_y + bank_h)
    margin = SENSOR_X * width - (west_x + bank_w + HALO)
    print("  top column beside the ring stop = %.2f, bank channel = %.2f" % (column, channel))
    print("  west column end to the sensor's centre = %.2f (at least %.1f)" % (margin, sensor_w / 2 + KEEP_OUT))
    print("  ring stop room in this die: %.2f wide with the side columns, %.2f tall"
          % (width - 2 * (west_x + bank_w + SIDE), core[3] - NORTH_MIN - HALO - ring_y))
    if margin < sensor_w / 2 + KEEP_OUT:
        sys.exit("top_die: bank 2 reaches into the sensor keep-out")
    best = best_bank(bank_w * bank_h, ring_w, ring_h, sensor_w, sensor_h)
    if best is not None:
        print("  bank of the same area for the smallest die: %.2f x %.2f, die %.2f x %.2f"
              % best[1:])
    if channel > 12.0:
        sys.exit("top_die: bank channel %.2f is over 12 um" % channel)

    orient = dict(ORIENT_WEST_PORTS)
    if bank_port_edge == "E":
        orient = {bank: MIRROR[o] for bank, o in orient.items()}
    blocks = {
        "bank0": {"x": west_x, "y": north_y, "orient": orient["bank0"]},
        "bank1": {"x": east_x, "y": north_y, "orient": orient["bank1"]},
        "bank2": {"x": west_x, "y": south_y, "orient": orient["bank2"]},
        "bank3": {"x": east_x, "y": south_y, "orient": orient["bank3"]},
        "ring_stop": {"x": ring_x, "y": ring_y, "orient": "R0"},
        "sensor": {"x": sensor_x, "y": sensor_y, "orient": "R0"},
    }
    for name, place in blocks.items():
        print("  %-10s at (%8.3f, %8.3f) %s" % (name, place["x"], place["y"], place["orient"]))

    plan = {
        "die": [0.0, 0.0, width, height], "core": core,
        "sizes": {"bank": [bank_w, bank_h], "ring_stop": [ring_w, ring_h], "sensor": [sensor_w, sensor_h]},
        "blocks": blocks, "halo": HALO, "keep_out": KEEP_OUT, "strip": STRIP,
        "ring_band": [ring_y, round(ring_y + ring_h, 3)],
    }
    with open(args.plan, "w") as out:
        json.dump(plan, out, indent=2)
    with open(args.make, "w") as out:
        out.write("# Written by flow/floorplan/top_die.py\n")
        out.write("export DIE_AREA  = 0 0 %.3f %.3f\n" % (width, height))
        out.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n" % tuple(core))


if __name__ == "__main__":
    main()
