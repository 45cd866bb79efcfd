#!/usr/bin/env python3
# usage: marker_map.py REPORT PNG X0 Y0 X1 Y1 [BIN_UM [FULL_SCALE]]
# REPORT is a detailed router violation report or a global router congestion
# report. The picture shows the markers per bin in the window, white for none
# and full red for FULL_SCALE markers (by default the fullest bin), with a
# grey grid every 10 um. Two pictures compare only at one FULL_SCALE.

import re
import struct
import sys
import zlib

MARKER = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
PIXELS_PER_UM = 8


def read_markers(path):
    markers = []
    with open(path) as report:
        for line in report:
            match = MARKER.search(line)
            if match:
                x0, y0, x1, y1 = map(float, match.groups())
                markers.append(((x0 + x1) / 2, (y0 + y1) / 2))
    return markers


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (7, 8, 9):
        sys.exit("usage: marker_map.py REPORT PNG X0 Y0 X1 Y1 [BIN_UM [FULL_SCALE]]")
    report, output = sys.argv[1], sys.argv[2]
    x0, y0, x1, y1 = map(float, sys.argv[3:7])
    bin_um = float(sys.argv[7]) if len(sys.argv) >= 8 else 2.0
    if x1 <= x0 or y1 <= y0 or bin_um <= 0:
        sys.exit("marker_map: empty window or bin")

    columns = int((x1 - x0) / bin_um + 0.5)
    lines = int((y1 - y0) / bin_um + 0.5)
    counts = [[0] * columns for _ in range(lines)]
    markers = read_markers(report)
    inside = 0
    for x, y in markers:
        if x0 <= x < x1 and y0 <= y < y1:
            counts[int((y - y0) / bin_um)][int((x - x0) / bin_um)] += 1
            inside += 1
    fullest = max(max(line) for line in counts)
    scale = float(sys.argv[8]) if len(sys.argv) == 9 else fullest

    # PICTURE
    size = int(bin_um * PIXELS_PER_UM)
    width, height = columns * size, lines * size
    rows = []
    for pixel_y in range(height):
        line = lines - 1 - pixel_y // size
        y_um = y0 + (height - 1 - pixel_y) / PIXELS_PER_UM
        row = []
        for pixel_x in range(width):
            count = counts[line][pixel_x // size]
            x_um = x0 + pixel_x / PIXELS_PER_UM
            if scale and count:
                shade = 230 - int(230 * min(count, scale) / scale)
                colour = (255, shade, shade)
            else:
                colour = (255, 255, 255)
            if abs(x_um / 10 - round(x_um / 10)) * 10 < 0.5 / PIXELS_PER_UM * 2 or \
               abs(y_um / 10 - round(y_um / 10)) * 10 < 0.5 / PIXELS_PER_UM * 2:
                colour = (160, 160, 160)
            row.extend(colour)
        rows.append(row)
    write_png(output, width, height, rows)

    # TABLE
    print(f"marker_map: {len(markers)} markers in {report}, {inside} in x {x0:g} to {x1:g}, y {y0:g} to {y1:g} um, "
          f"fullest {bin_um:g} um bin {fullest}")
    step = max(1, int(10 / bin_um))
    for line in range(lines - step, -1, -step):
        cells = []
        for column in range(0, columns, step):
            total = sum(counts[l][c] for l in range(line, min(line + step, lines))
                        for c in range(column, min(column + step, columns)))
            cells.append(f"{total:6d}")
        print(f"marker_map: y {y0 + line * bin_um:6.1f} " + "".join(cells))


if __name__ == "__main__":
    main()
