#!/usr/bin/env python3
# ============================================================================
# track_search.py  --  Free-track search for one net of a metal-only ECO
# ============================================================================
# Usage: track_search.py SHAPES NET SOURCES TARGETS [--margin NM]
#   SHAPES   output of flow/scripts/track_shapes.tcl for a window
#   NET      the net to route; its own shapes are not obstacles
#   SOURCES  nodes of the net's kept routing on one side, TARGETS on the other,
#            each "LAYER:X:Y[,LAYER:X:Y...]" or "LAYER:X0-X1:Y" / "LAYER:X:Y0-Y1"
#            for every track node on that stretch (database units)
#
# Searches the preferred-direction tracks of M2 to M5 (ASAP7: M2 and M4
# horizontal, M3 and M5 vertical) for the shortest path from a source node to
# a target node that keeps clear of every other net's wires and vias, the
# supply wires, the ports and the instances' obstructions and pins, and
# prints it as routing lines for flow/scripts/wire_edit.tcl. The rules kept
# are those of the technology LEF that a new wire or via meets: minimum
# spacing beside a wire, end-of-line spacing past a via's metal, convex
# corner spacing, 72 nm from an obstruction or a wide shape on M4 and M5,
# cut spacing, and a shortest run on M4 and M5 before a via. It is a search
# aid, not a checker: the sign-off command's routing and DRC checks judge
# the edited layout.

import argparse
import bisect
import heapq
import sys
from collections import defaultdict

LAYERS = ['M2', 'M3', 'M4', 'M5']
HORIZONTAL = {'M2': True, 'M3': False, 'M4': True, 'M5': False}
TRACK = {'M2': (9, 36), 'M3': (9, 36), 'M4': (12, 48), 'M5': (0, 48)}   # offset, pitch
WIDTH = {'M2': 18, 'M3': 18, 'M4': 24, 'M5': 24}
SPACING = {'M2': 18, 'M3': 18, 'M4': 24, 'M5': 24, 'V2': 18, 'V3': 34, 'V4': 34}
END_OF_LINE = {'M2': 31, 'M3': 31, 'M4': 48, 'M5': 48}
CORNER = {'M2': 20, 'M3': 20, 'M4': 40, 'M5': 40}
WIDE = 72              # M4, M5: spacing to a shape wider than 25 nm or to an obstruction
SHORTEST_RUN = {'M2': 0, 'M3': 0, 'M4': 48, 'M5': 48}
VIA = {('M2', 'M3'): 'VIA23', ('M3', 'M4'): 'VIA34', ('M4', 'M5'): 'VIA45'}
VIA_COST = 300
BUCKET = 400


def transform(orient, ox, oy, box):
    a, b, c, d = box
    if orient == 'R0':
        return (ox + a, oy + b, ox + c, oy + d)
    if orient == 'MY':
        return (ox - c, oy + b, ox - a, oy + d)
    if orient == 'MX':
        return (ox + a, oy - d, ox + c, oy - b)
    if orient == 'R180':
        return (ox - c, oy - d, ox - a, oy - b)
    sys.exit(f'track_search: orientation {orient} not handled')


def read_shapes(path, net):
    """Obstacles (layer, x0, y0, x1, y1, owner) and via definitions."""
    vias, masters, shapes, window = {}, {}, [], None
    pending_vias = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            f = line.rstrip('\n').split('\t')
            kind = f[0]
            if kind == 'units':
                continue
            if kind == 'shape':
                shapes.append((f[1], int(f[2]), int(f[3]), int(f[4]), int(f[5]), f[6]))
            elif kind == 'via':
                pending_vias.append((f[1], int(f[2]), int(f[3]), f[4]))
            elif kind == 'viadef':
                t = f[2].split()
                vias[f[1]] = [(t[i], int(t[i + 1]), int(t[i + 2]), int(t[i + 3]), int(t[i + 4]))
                              for i in range(0, len(t), 5)]
            elif kind == 'master':
                items = []
                for field in f[2:]:
                    if not field:
                        continue
                    t = field.split()
                    items.append((t[0], t[1], int(t[2]), int(t[3]), int(t[4]), int(t[5])))
                masters[f[1]] = items
            elif kind == 'inst':
                name, master, orient, ox, oy = f[1], f[2], f[3], int(f[4]), int(f[5])
                pins = dict(zip(f[6::2], f[7::2]))
                for role, layer, a, b, c, d in masters[master]:
                    if layer not in SPACING:
                        continue
                    box = transform(orient, ox, oy, (a, b, c, d))
                    if role == 'obs':
                        owner = '#obs:' + name
                    else:
                        owner = pins.get(role[4:], '#pin')
                    shapes.append((layer,) + box + (owner,))
            else:
                sys.exit(f'track_search: {path}:{number}: unparsed line')
    for name, x, y, owner in pending_vias:
        for layer, a, b, c, d in vias[name]:
            shapes.append((layer, x + a, y + b, x + c, y + d, owner))
    return [s for s in shapes if s[5] != net], vias


class Obstacles:
    def __init__(self, shapes, margin):
        self.grid = defaultdict(list)
        self.margin = margin
        for s in shapes:
            layer, a, b, c, d, _ = s
            for i in range(a // BUCKET, c // BUCKET + 1):
                for j in range(b // BUCKET, d // BUCKET + 1):
                    self.grid[(layer, i, j)].append(s)

    def clear(self, layer, box, grow_x, grow_y):
        """True when box on layer, grown by grow_x and grow_y, meets no obstacle."""
        a, b, c, d = box
        reach = WIDE + self.margin + 8
        seen = set()
        for i in range((a - reach) // BUCKET, (c + reach) // BUCKET + 1):
            for j in range((b - reach) // BUCKET, (d + reach) // BUCKET + 1):
                for s in self.grid.get((layer, i, j), ()):
                    if id(s) in seen:
                        continue
                    seen.add(id(s))
                    _, p, q, u, v, owner = s
                    gx, gy = grow_x, grow_y
                    obstruction = owner.startswith('#obs')
                    if layer in ('M4', 'M5') and (obstruction or min(u - p, v - q) > 25):
                        gx = gy = WIDE
                    elif obstruction:
                        gx = gy = max(grow_x, grow_y, SPACING.get(layer, 0))
                    gx += self.margin
                    gy += self.margin
                    if p < c + gx and u > a - gx and q < d + gy and v > b - gy:
                        return False
                    dx, dy = max(p - c, a - u), max(q - d, b - v)
                    if dx > 0 and dy > 0 and layer in CORNER and not obstruction:
                        corner = CORNER[layer] + self.margin
                        if dx * dx + dy * dy < corner * corner:
                            return False
        return True


def tracks(layer, lo, hi):
    offset, pitch = TRACK[layer]
    k = (lo - offset) // pitch + 1
    out = []
    while offset + k * pitch <= hi:
        out.append(offset + k * pitch)
        k += 1
    return out


def on_track(layer, x, y):
    offset, pitch = TRACK[layer]
    return ((y if HORIZONTAL[layer] else x) - offset) % pitch == 0


def parse_nodes(text, along):
    nodes = set()
    for item in text.split(','):
        layer, xs, ys = item.split(':')
        if '-' in xs:
            lo, hi = map(int, xs.split('-'))
            nodes |= {(layer, int(ys), a) for a in along[layer] if lo <= a <= hi}
        elif '-' in ys:
            lo, hi = map(int, ys.split('-'))
            nodes |= {(layer, int(xs), a) for a in along[layer] if lo <= a <= hi}
        else:
            x, y = int(xs), int(ys)
            nodes.add((layer, y, x) if HORIZONTAL[layer] else (layer, x, y))
    return nodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('shapes')
    parser.add_argument('net')
    parser.add_argument('sources')
    parser.add_argument('targets')
    parser.add_argument('--window', required=True, help='x0,y0,x1,y1 of the search')
    parser.add_argument('--margin', type=int, default=0, help='nm added to every spacing')
    args = parser.parse_args()

    shapes, vias = read_shapes(args.shapes, args.net)
    obstacles = Obstacles(shapes, args.margin)
    x0, y0, x1, y1 = map(int, args.window.split(','))
    lines = {'M2': tracks('M2', y0, y1), 'M3': tracks('M3', x0, x1),
             'M4': tracks('M4', y0, y1), 'M5': tracks('M5', x0, x1)}
    along = {'M2': lines['M3'], 'M3': sorted(set(lines['M2']) | set(lines['M4'])),
             'M4': sorted(set(lines['M3']) | set(lines['M5'])), 'M5': lines['M4']}

    def xy(layer, track, at):
        return (at, track) if HORIZONTAL[layer] else (track, at)

    def wire_ok(layer, p1, p2):
        w = WIDTH[layer] // 2
        if HORIZONTAL[layer]:
            box = (min(p1[0], p2[0]) - w, p1[1] - w, max(p1[0], p2[0]) + w, p1[1] + w)
            return obstacles.clear(layer, box, 0, SPACING[layer])
        box = (p1[0] - w, min(p1[1], p2[1]) - w, p1[0] + w, max(p1[1], p2[1]) + w)
        return obstacles.clear(layer, box, SPACING[layer], 0)

    via_memo = {}

    def via_ok(lower, upper, x, y):
        key = (lower, x, y)
        if key not in via_memo:
            ok = True
            for layer, a, b, c, d in vias.get(VIA[(lower, upper)], ()):
                box = (x + a, y + b, x + c, y + d)
                if layer in WIDTH:
                    grow = (END_OF_LINE[layer], SPACING[layer]) if HORIZONTAL[layer] \
                        else (SPACING[layer], END_OF_LINE[layer])
                else:
                    grow = (SPACING[layer], SPACING[layer])
                if not obstacles.clear(layer, box, *grow):
                    ok = False
                    break
            if VIA[(lower, upper)] not in vias:
                sys.exit(f'track_search: no shapes of {VIA[(lower, upper)]} in {args.shapes}')
            via_memo[key] = ok
        return via_memo[key]

    sources = parse_nodes(args.sources, along)
    targets = parse_nodes(args.targets, along)
    tx = sum(xy(*t)[0] for t in targets) / len(targets)
    ty = sum(xy(*t)[1] for t in targets) / len(targets)

    def estimate(layer, track, at):
        x, y = xy(layer, track, at)
        return max(0, abs(x - tx) + abs(y - ty) - 20000)

    best, before, queue = {}, {}, []
    for layer, track, at in sources:
        state = (layer, track, at, SHORTEST_RUN[layer])
        best[state] = 0
        heapq.heappush(queue, (estimate(layer, track, at), 0, state))
    found = None
    while queue:
        _, cost, state = heapq.heappop(queue)
        if best.get(state, 1 << 62) < cost:
            continue
        layer, track, at, run = state
        if (layer, track, at) in targets and run >= SHORTEST_RUN[layer]:
            found = state
            break
        steps = []
        positions = along[layer]
        i = bisect.bisect_left(positions, at)
        for j in (i - 1, i + 1):
            if 0 <= j < len(positions) and wire_ok(layer, xy(layer, track, at),
                                                   xy(layer, track, positions[j])):
                b = positions[j]
                steps.append(((layer, track, b, min(SHORTEST_RUN[layer], run + abs(b - at))),
                              abs(b - at)))
        if run >= SHORTEST_RUN[layer]:
            k = LAYERS.index(layer)
            x, y = xy(layer, track, at)
            for m in (k - 1, k + 1):
                if 0 <= m < len(LAYERS) and on_track(LAYERS[m], x, y):
                    other = LAYERS[m]
                    lower, upper = sorted((layer, other), key=LAYERS.index)
                    if via_ok(lower, upper, x, y):
                        t2, a2 = (y, x) if HORIZONTAL[other] else (x, y)
                        steps.append(((other, t2, a2, 0), VIA_COST))
        for nxt, step in steps:
            if cost + step < best.get(nxt, 1 << 62):
                best[nxt] = cost + step
                before[nxt] = state
                heapq.heappush(queue, (cost + step + estimate(*nxt[:3]), cost + step, nxt))
    if found is None:
        print(f'track_search: no path for {args.net} in the window', file=sys.stderr)
        return 1
    path = [found]
    while path[-1] in before:
        path.append(before[path[-1]])
    path.reverse()
    runs = []
    for layer, track, at, _ in path:
        point = xy(layer, track, at)
        if runs and runs[-1][0] == layer:
            runs[-1][2] = point
        else:
            runs.append([layer, point, point])
    print(f'# track_search.py: {args.net} from {args.sources} to {args.targets}, '
          f'window {args.window}, margin {args.margin} nm')
    for k, (layer, a, b) in enumerate(runs):
        if a != b:
            end = f'( {b[0]} * )' if a[1] == b[1] else f'( * {b[1]} )'
            print(f'{layer} ( {a[0]} {a[1]} ) {end}')
        if k + 1 < len(runs):
            lower, upper = sorted((layer, runs[k + 1][0]), key=LAYERS.index)
            print(f'{lower} ( {b[0]} {b[1]} ) {VIA[(lower, upper)]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
