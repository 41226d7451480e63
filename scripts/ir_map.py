"""Static IR drop map from signoff's ir/NET.voltage.csv.

Each row of the file is a cell's supply pin with its voltage. The drop of a
pin is the supply minus its voltage on a power net, and its voltage on a
ground net. The picture colours each square tile by the worst drop of the
pins in it, from dark blue (no drop) to red (at or above the given full
scale, in percent of the supply); tiles without pins stay dark. The text
gives the worst pin, its place and the share of tiles above half the full
scale.

Usage: python3 scripts/ir_map.py VOLTAGE_CSV PNG SUPPLY_V GROUND|POWER [TILE_UM] [FULL_SCALE_PCT]
"""

import csv
import sys

from tile_picture import write_tiles


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    csv_path, png_path = sys.argv[1], sys.argv[2]
    supply = float(sys.argv[3])
    kind = sys.argv[4]
    if kind not in ("GROUND", "POWER"):
        raise SystemExit("error: the fourth argument is GROUND or POWER, not " + kind)
    tile = float(sys.argv[5]) if len(sys.argv) > 5 else 2.5
    full_scale = float(sys.argv[6]) if len(sys.argv) > 6 else 2.4
    pins = []
    with open(csv_path, newline="") as handle:
        reader = csv.DictReader(handle)
        for field in ("Instance", "X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                raise SystemExit("error: no column '%s' in %s" % (field, csv_path))
        for number, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise SystemExit("error: line %d of %s is not a pin with a voltage" % (number, csv_path))
            drop = supply - volts if kind == "POWER" else volts
            pins.append((x, y, 100.0 * drop / supply, row["Instance"]))
    if not pins:
        raise SystemExit("error: no pins in " + csv_path)
    width = max(p[0] for p in pins)
    height = max(p[1] for p in pins)
    columns = int(width // tile) + 1
    rows = int(height // tile) + 1
    grid = [[0.0] * columns for _ in range(rows)]
    for x, y, drop, _ in pins:
        row, column = int(y // tile), int(x // tile)
        grid[row][column] = max(grid[row][column], drop)
    worst = max(pins, key=lambda pin: pin[2])
    over = sum(1 for line in grid for value in line if value > full_scale / 2)
    print("%d pins; worst drop %.2f%% of %.3f V at %s (%.1f, %.1f) um"
          % (len(pins), worst[2], supply, worst[3], worst[0], worst[1]))
    print("%d of %d tiles of %.1f um above %.2f%%" % (over, rows * columns, tile, full_scale / 2))
    write_tiles(png_path, grid, full_scale)
    print("Wrote %s: red at %.2f%% of the supply" % (png_path, full_scale))


if __name__ == "__main__":
    main()
