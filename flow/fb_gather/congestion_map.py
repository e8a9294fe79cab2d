#!/usr/bin/env python3
"""Congestion map of a global route"""

import os
import re
import struct
import sys
import zlib

import numpy as np


def read_report(path):
    entries = []
    kind = None
    excess = 0
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip().split()[0]
            elif "comment:" in line:
                excess = int(re.search(r"congestion:(\d+)", line).group(1))
            elif "bbox =" in line:
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                entries.append((kind, excess, numbers))
    return entries


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        picture.write(chunk(b"IEND", b""))


def main():
    report, outline_path, image_path = sys.argv[1:4]
    outlines = []
    with open(outline_path) as outline:
        for line in outline:
            fields = line.split()
            if fields[0] == "die":
                width, height = float(fields[1]), float(fields[2])
            elif fields[0] == "macro":
                outlines.append([float(value) for value in fields[1:5]])
    scale = 1.0
    columns, rows = int(width * scale), int(height * scale)
    horizontal = np.zeros((rows, columns))
    vertical = np.zeros((rows, columns))

    # Add each overflowing gcell edge, by direction
    entries = read_report(report) if os.path.exists(report) else []
    for kind, excess, (x0, y0, x1, y1) in entries:
        grid = horizontal if kind == "Horizontal" else vertical
        grid[int(y0 * scale):int(y1 * scale), int(x0 * scale):int(x1 * scale)] += excess

    # Paint horizontal overflow red and vertical overflow blue
    image = np.full((rows, columns, 3), 40, dtype=np.uint8)
    top = max(1, horizontal.max(), vertical.max())
    image[..., 0] = np.clip(40 + 215 * 2 * horizontal / top, 0, 255).astype(np.uint8)
    image[..., 2] = np.clip(40 + 215 * 2 * vertical / top, 0, 255).astype(np.uint8)
    image[..., 1] = np.where((horizontal + vertical) > 0, 60, 40)

    # Draw the macro outlines in white
    for x0, y0, x1, y1 in outlines:
        cx0, cy0, cx1, cy1 = (int(v * scale) for v in (x0, y0, x1, y1))
        image[cy0:cy1, [cx0, min(cx1, columns - 1)]] = 255
        image[[cy0, min(cy1, rows - 1)], cx0:cx1] = 255

    write_png(image_path, image[::-1].copy())

    # Summarize by region of the die, in 100 um columns and rows
    print(f"Overflowing gcell edges: {len(entries)}, tracks over: "
          f"{int(sum(entry[1] for entry in entries))} "
          f"(horizontal {int(sum(e[1] for e in entries if e[0] == 'Horizontal'))}, "
          f"vertical {int(sum(e[1] for e in entries if e[0] != 'Horizontal'))})")
    step = 100
    print("Tracks over by 100 um column (x from):")
    for x in range(0, int(width), step):
        over = sum(e[1] for e in entries if x <= e[2][0] < x + step)
        print(f"  {x:5d} {int(over):6d}")
    print("Tracks over by 100 um row (y from):")
    for y in range(0, int(height), step):
        over = sum(e[1] for e in entries if y <= e[2][1] < y + step)
        print(f"  {y:5d} {int(over):6d}")
    print(f"Wrote {image_path}")


if __name__ == "__main__":
    main()
