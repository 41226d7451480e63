"""Routed track usage map of a DEF.

Reads the routed signal and clock wires of a DEF (the NETS section, not the
supply wires), sums each routing layer's wire length over square tiles, and
divides it by the length of that layer's tracks in the tile (the DEF's
TRACKS statements). The picture colours each tile by its most used layer,
from dark blue (empty) through green and yellow to red (at or above the
given full-scale usage). The text summary gives each
layer's usage over the core and how many tiles exceed 50%, 70% and 90% on
it.

OpenROAD draws its congestion heat maps only in an interactive session, so
this map of the final wires stands in for the global router's. It counts
tracks that the supply straps and macro obstructions take as free, so it
reads low under the M5/M6 straps and over macros.

Usage: python3 scripts/congestion_map.py DEF PNG [TILE_UM] [FULL_SCALE]
"""

import re
import sys

from tile_picture import write_tiles


def parse_def(path):
    """Return (dbu, die, tracks, wires): tracks maps a layer to its
    pitch in DBU and the axis its wires run along; wires is a list of
    (layer, x0, y0, x1, y1) in DBU."""
    dbu = 1000
    die = None
    tracks = {}
    wires = []
    in_nets = False
    net_text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("TRACKS"):
                fields = line.split()
                # TRACKS X start DO count STEP step LAYER name: X tracks are
                # vertical lines, so they carry the layer's vertical wires.
                axis = "y" if fields[1] == "X" else "x"
                layer = fields[fields.index("LAYER") + 1]
                step = int(fields[fields.index("STEP") + 1])
                tracks.setdefault(layer, {})[axis] = step
            elif line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                net_text.append(line)
    text = "".join(net_text)
    for statement in text.split(";"):
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part)
            x = y = None
            previous = None
            for px, py in points:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                if previous is not None and (x, y) != previous:
                    wires.append((layer, previous[0], previous[1], x, y))
                previous = (x, y)
    if die is None:
        raise SystemExit("error: no DIEAREA in " + path)
    if not wires:
        raise SystemExit("error: no routed wires in the NETS section of " + path)
    return dbu, die, tracks, wires


def split(start, end, origin, tile, count):
    """The tiles that a wire from start to end along one axis crosses, each
    with the length that it has in the tile."""
    lo, hi = sorted((start, end))
    position = lo
    while position < hi:
        index = min(count - 1, (position - origin) // tile)
        stop = min(hi, origin + (index + 1) * tile)
        yield index, stop - position
        position = stop


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    def_path, png_path = sys.argv[1], sys.argv[2]
    tile_um = float(sys.argv[3]) if len(sys.argv) > 3 else 5.0
    full_scale = float(sys.argv[4]) if len(sys.argv) > 4 else 0.8
    dbu, die, tracks, wires = parse_def(def_path)
    tile = int(tile_um * dbu)
    columns = (die[2] - die[0] + tile - 1) // tile
    rows = (die[3] - die[1] + tile - 1) // tile
    usage = {}
    for layer, x0, y0, x1, y1 in wires:
        grid = usage.setdefault(layer, [[0.0] * columns for _ in range(rows)])
        if y0 == y1:
            row = min(rows - 1, (y0 - die[1]) // tile)
            for column, length in split(x0, x1, die[0], tile, columns):
                grid[row][column] += length
        elif x0 == x1:
            column = min(columns - 1, (x0 - die[0]) // tile)
            for row, length in split(y0, y1, die[1], tile, rows):
                grid[row][column] += length
        else:
            raise SystemExit("error: diagonal wire on %s" % layer)
    worst = [[0.0] * columns for _ in range(rows)]
    print("Layer  Usage over the die  Tiles over 50%%  over 70%%  over 90%%  (of %d tiles of %.1f um)"
          % (rows * columns, tile_um))
    for layer in sorted(usage):
        if layer not in tracks:
            raise SystemExit("error: no TRACKS for layer " + layer)
        pitch = min(tracks[layer].values())
        capacity = (tile / pitch) * tile
        total = 0.0
        counts = [0, 0, 0]
        for row in range(rows):
            for column in range(columns):
                share = usage[layer][row][column] / capacity
                total += usage[layer][row][column]
                worst[row][column] = max(worst[row][column], share)
                for index, limit in enumerate((0.5, 0.7, 0.9)):
                    if share > limit:
                        counts[index] += 1
        print("%-5s  %17.1f%%  %14d  %8d  %8d" % (
            layer, 100.0 * total / (capacity * rows * columns), *counts))
    write_tiles(png_path, worst, full_scale)
    print("Wrote %s: %d x %d tiles, full scale (red) at %.0f%% of a layer's tracks"
          % (png_path, columns, rows, 100 * full_scale))


if __name__ == "__main__":
    main()
