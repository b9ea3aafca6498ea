#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

import numpy as np

# dark blue through green and yellow to red, for no drop to the worst
COLOURS = np.array([[48, 18, 59], [40, 120, 220], [30, 200, 160], [160, 230, 50], [250, 190, 40], [200, 30, 10]], float)


def read_voltages(path):
    with open(path) as table:
        header = table.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            sys.exit(f"{path}: unexpected header '{header}'")
        points = []
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").rsplit(",", 3)
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            points.append([float(value) for value in fields[1:]])
    if not points:
        sys.exit(f"{path}: no voltages")
    return np.array(points)


def read_bumps(path, net):
    found = []
    with open(path) as table:
        for line in table:
            fields = line.split()
            if fields and not fields[0].startswith("#") and fields[1] == net:
                found.append([float(value) for value in fields[2:5]])
    return found


def colour(values):
    position = np.clip(values, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.minimum(position.astype(int), len(COLOURS) - 2)
    fraction = (position - low)[..., None]
    return (COLOURS[low] * (1 - fraction) + COLOURS[low + 1] * fraction).astype(np.uint8)


def write_png(path, pixels, text):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"tEXt", b"Comment\x00" + text.encode()))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="heat map of the static drop in a PDNSim voltage file")
    parser.add_argument("voltages", help="voltage file of analyze_power_grid -voltage_file")
    parser.add_argument("png")
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, required=True, help="source voltage of the net, 0 for ground")
    parser.add_argument("--bumps", help="bump file (name net x y pad) to outline the net's bumps")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--top", type=float, help="drop in mV at the top of the colour bar (default: the worst)")
    arguments = parser.parse_args()

    points = read_voltages(arguments.voltages)
    x, y, volts = points[:, 0], points[:, 1], points[:, 2]
    drop = (volts if arguments.supply == 0.0 else arguments.supply - volts) * 1e3
    worst = max(float(drop.max()), 1e-6)
    ceiling = worst
    if arguments.top is not None:
        if arguments.top < worst:
            raise SystemExit(f"--top {arguments.top} mV lies below the worst drop {worst:.2f} mV")
        ceiling = arguments.top

    # worst drop in each pixel; empty pixels take their neighbours' worst
    scale = arguments.scale
    width = int(np.ceil(x.max() * scale)) + 2
    height = int(np.ceil(y.max() * scale)) + 2
    grid = np.full((height, width), -1.0)
    np.maximum.at(grid, ((y * scale).astype(int), (x * scale).astype(int)), drop)
    for _ in range(int(4 * scale)):
        empty = grid < 0
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-1.0)
        near = np.max([padded[1 + dy:height + 1 + dy, 1 + dx:width + 1 + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid[empty] = near[empty]

    pixels = colour(grid / ceiling)
    pixels[grid < 0] = 255
    if arguments.bumps:
        for bump_x, bump_y, pad in read_bumps(arguments.bumps, arguments.net):
            left, right = int((bump_x - pad / 2) * scale), int((bump_x + pad / 2) * scale)
            bottom, top = int((bump_y - pad / 2) * scale), int((bump_y + pad / 2) * scale)
            for column in (left, right):
                pixels[max(bottom, 0):min(top, height), min(max(column, 0), width - 1)] = 0
            for row in (bottom, top):
                pixels[min(max(row, 0), height - 1), max(left, 0):min(right, width)] = 0

    # scale bar on the right, from no drop at the bottom to the worst at the top
    bar = colour(np.linspace(0.0, 1.0, height))[:, None, :].repeat(12, axis=1)
    gap = np.full((height, 6, 3), 255, np.uint8)
    image = np.concatenate([pixels, gap, bar], axis=1)[::-1].copy()
    text = f"{arguments.net} drop 0 to {ceiling:.2f} mV (worst {worst:.2f}), {len(drop)} pins, {scale:g} px/um"
    write_png(arguments.png, image, text)
    print(f"{arguments.png}: {text}")


if __name__ == "__main__":
    main()
