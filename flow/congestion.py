#!/usr/bin/env python3
"""Congestion picture from the global router's guides."""

import struct
import sys
import zlib

# Track pitch of each signal layer in um
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}


def read_guides(path):
    boxes = []
    with open(path) as guide:
        for line in guide:
            fields = line.split()
            if len(fields) == 5 and fields[4] in PITCH:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
                boxes.append((x0, y0, x1, y1, fields[4]))
    return boxes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def colour(share):
    # Blue through green and yellow to red at full use, white above it
    if share > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 60)), (0.5, (40, 160, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    guide_path, png_path, dbu = sys.argv[1], sys.argv[2], int(sys.argv[3])
    print(f"congestion: reading {guide_path}")
    boxes = read_guides(guide_path)
    cell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    columns = max(x1 for _, _, x1, _, _ in boxes) // cell + 1
    rows = max(y1 for _, _, _, y1, _ in boxes) // cell + 1
    use = {layer: [0] * (columns * rows) for layer in PITCH}
    for x0, y0, x1, y1, layer in boxes:
        grid = use[layer]
        for row in range(y0 // cell, (y1 - 1) // cell + 1):
            for column in range(x0 // cell, (x1 - 1) // cell + 1):
                grid[row * columns + column] += 1
    tracks = {layer: cell / dbu / pitch for layer, pitch in PITCH.items()}

    # Report the busiest gcells of each layer
    for layer in PITCH:
        shares = sorted((count / tracks[layer] for count in use[layer]), reverse=True)
        busy = sum(1 for share in shares if share > 0.8)
        print(f"congestion: {layer} peak {100 * shares[0]:.0f}% of tracks, {busy} gcells over 80%")

    # Draw the fullest layer of each gcell, north up, scaled up for viewing
    scale = max(1, 1200 // columns)
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            share = max(use[layer][row * columns + column] / tracks[layer] for layer in PITCH)
            rgb = colour(share)
            for dy in range(scale):
                line = (rows - 1 - row) * scale + dy
                for dx in range(scale):
                    offset = (line * width + column * scale + dx) * 3
                    pixels[offset:offset + 3] = bytes(rgb)
    write_png(png_path, pixels, width, height)
    print(f"congestion: {png_path}, {columns} x {rows} gcells of {cell / dbu:.2f} um")


if __name__ == "__main__":
    main()
