#!/usr/bin/env python3
# ============================================================================
# mark_cells.py: marks listed cells on a layout picture
# ============================================================================
"""Usage: mark_cells.py PICTURE BOXES OUTPUT

BOXES holds one line 'area X0 Y0 X1 Y1' (um, the picture's area) and then one
line 'cell X0 Y0 X1 Y1' for each cell to mark."""

import struct
import sys
import zlib

MARK = (255, 0, 255)
MINIMUM_PIXELS = 3


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"mark_cells: {path} is not a PNG")
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f"mark_cells: {path} is not 8-bit RGB or RGBA without interlace")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = bytearray(raw[row * (stride + 1) + 1:(row + 1) * (stride + 1)])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                predictor = (left, up, corner)[distances.index(min(distances))]
                line[index] = (line[index] + predictor) & 255
        rows.append(bytearray(b"".join(bytes(line[i:i + 3]) for i in range(0, stride, channels))))
        previous = line
    return width, height, rows


def write_png(path, width, height, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    width, height, rows = read_png(sys.argv[1])
    area = None
    cells = []
    with open(sys.argv[2]) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "area":
                area = [float(value) for value in fields[1:5]]
            elif fields and fields[0] == "cell":
                cells.append([float(value) for value in fields[1:5]])
    if area is None or not cells:
        raise SystemExit("mark_cells: no area or no cell in the box list")

    # The picture spans the area exactly, with y upwards in the layout
    scale_x = width / (area[2] - area[0])
    scale_y = height / (area[3] - area[1])
    for x0, y0, x1, y1 in cells:
        left = int((x0 - area[0]) * scale_x)
        right = max(int((x1 - area[0]) * scale_x), left + MINIMUM_PIXELS - 1)
        top = int((area[3] - y1) * scale_y)
        bottom = max(int((area[3] - y0) * scale_y), top + MINIMUM_PIXELS - 1)
        for row in range(max(top, 0), min(bottom + 1, height)):
            for column in range(max(left, 0), min(right + 1, width)):
                rows[row][3 * column:3 * column + 3] = bytes(MARK)
    write_png(sys.argv[3], width, height, rows)
    print(f"mark_cells: {len(cells)} cells marked on {width} x {height} pixels")


if __name__ == "__main__":
    main()
