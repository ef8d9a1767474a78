#!/usr/bin/env python3
"""Static drop map of the top from the sign-off's voltage files, as a PNG."""
import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def read_drop(path, supply):
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"{path}: not a voltage file")
        for row in reader:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"{path}: unreadable line {reader.line_num}")
            drop = supply - volts if supply > 0 else volts
            points.append((x, y, drop, row[0]))
    if not points:
        sys.exit(f"{path}: no pins")
    return points


def colour(share):
    # blue to green to red up to the limit, white above it
    ramp = np.array([[40, 60, 170], [40, 170, 90], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = np.clip(share, 0.0, 1.0) * (len(ramp) - 1)
    low = np.floor(position).astype(int).clip(0, len(ramp) - 2)
    weight = (position - low)[..., None]
    rgb = ramp[low] * (1 - weight) + ramp[low + 1] * weight
    rgb[share > 1.0] = [255, 255, 255]
    return rgb.astype(np.uint8)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--bin", type=float, default=2.0, help="um a pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    limit = args.supply * args.limit_pct / 100.0
    panels = []
    for name, path, supply in (("VDD", args.vdd, args.supply), ("VSS", args.vss, 0.0)):
        points = read_drop(path, supply)
        xs = np.array([p[0] for p in points])
        ys = np.array([p[1] for p in points])
        drops = np.array([p[2] for p in points])
        columns = int(xs.max() / args.bin) + 1
        rows = int(ys.max() / args.bin) + 1
        worst = np.full((rows, columns), np.nan)
        for x, y, drop in zip(xs, ys, drops):
            row, column = int(y / args.bin), int(x / args.bin)
            if np.isnan(worst[row, column]) or drop > worst[row, column]:
                worst[row, column] = drop
        rgb = colour(np.nan_to_num(worst / limit, nan=0.0))
        rgb[np.isnan(worst)] = [0, 0, 0]
        panels.append(rgb[::-1])
        top = int(np.argmax(drops))
        print(f"{name}: worst {drops[top] * 1000:.1f} mV ({drops[top] / args.supply * 100:.2f}%) "
              f"at {points[top][3]} ({xs[top]:.1f}, {ys[top]:.1f}), "
              f"{int((drops > limit).sum())} of {len(drops)} pins over {args.limit_pct}%")

    height = max(panel.shape[0] for panel in panels)
    gap = np.zeros((height, 8, 3), dtype=np.uint8)
    padded = [np.vstack([panel, np.zeros((height - panel.shape[0], panel.shape[1], 3), dtype=np.uint8)])
              for panel in panels]
    write_png(args.out, np.hstack([padded[0], gap, padded[1]]))


if __name__ == "__main__":
    main()
