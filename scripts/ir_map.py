#!/usr/bin/env python3
"""Static drop map of a level from sign-off's voltage lists.

usage: scripts/ir_map.py IR_DIR NOMINAL_V LIMIT_PCT OUT.png

IR_DIR holds VDD.voltage.csv and VSS.voltage.csv, as 'signoff run' writes
them (build/signoff/NAME/ir). The picture has two panels, VDD drop on the
left and VSS rise on the right, each the die seen from above in 1 um
squares, coloured by the worst pin in the square: dark blue at no drop,
through green and yellow to red at LIMIT_PCT of NOMINAL_V, and white above
it. Squares without a pin stay black. Only the Python standard library is
used. A missing or empty list, or a line that can't be read, stops the
script with exit status 1.
"""
import csv
import struct
import sys
import zlib


def read_points(path, nominal, rail):
    points = []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
                drop = nominal - volts if rail == "VDD" else volts
                points.append((x, y, drop))
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"ir_map: {path}: {error}")
    if not points:
        sys.exit(f"ir_map: {path}: no points")
    return points


def colour(fraction):
    """dark blue, blue, green, yellow, red; white past the limit"""
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (0, 0, 90)), (0.25, (0, 80, 255)), (0.5, (0, 200, 80)),
             (0.75, (255, 220, 0)), (1.0, (220, 0, 0))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def panel(points, width, height, limit):
    worst = {}
    for x, y, drop in points:
        key = (min(width - 1, max(0, int(x))), min(height - 1, max(0, int(y))))
        worst[key] = max(drop, worst.get(key, drop))
    rows = []
    for row in range(height):
        y = height - 1 - row
        rows.append([colour(worst[(x, y)] / limit) if (x, y) in worst else (0, 0, 0)
                     for x in range(width)])
    return rows


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0])
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[2])
    ir_dir, nominal, limit_pct, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    limit = nominal * limit_pct / 100.0
    rails = {rail: read_points(f"{ir_dir}/{rail}.voltage.csv", nominal, rail) for rail in ("VDD", "VSS")}
    width = int(max(x for points in rails.values() for x, _, _ in points)) + 2
    height = int(max(y for points in rails.values() for _, y, _ in points)) + 2
    left = panel(rails["VDD"], width, height, limit)
    right = panel(rails["VSS"], width, height, limit)
    gap = [(40, 40, 40)] * 6
    write_png(out, [a + gap + b for a, b in zip(left, right)])
    for rail, points in rails.items():
        x, y, drop = max(points, key=lambda point: point[2])
        print(f"ir_map: {rail} worst {drop * 1000:.2f} mV ({100 * drop / nominal:.2f}%) "
              f"at ({x:.1f}, {y:.1f}), {len(points)} pins")
    print(f"ir_map: {out}, {2 * width + 6} x {height} px, red at {limit_pct}% ({limit * 1000:.1f} mV)")


if __name__ == "__main__":
    main()
