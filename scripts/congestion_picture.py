#!/usr/bin/env python3
"""Congestion picture for the run records, from scripts/congestion_map.tcl.

Each gcell is shaded by its usage over its capacity on met1 to met4 together
(white when empty, through yellow to red at capacity, grey where the macros
leave no capacity), and a gcell with any layer over capacity is marked by a
black square three gcells wide. Macros are outlined in blue.

usage: congestion_picture.py MAP.txt OUT.png [SCALE]
"""
import struct
import sys
import zlib


def colour(ratio):
    if ratio is None:
        return (200, 200, 200)
    ratio = max(0.0, min(ratio, 1.0))
    if ratio < 0.5:
        # white to yellow
        return (255, 255, int(255 * (1 - 2 * ratio)))
    # yellow to red
    return (255, int(255 * (2 - 2 * ratio)), 0)


def write_png(path, width, height, pixels):
    rows = b''.join(b'\x00' + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as file:
        file.write(b'\x89PNG\r\n\x1a\n')
        file.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        file.write(chunk(b'IEND', b''))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    scale = int(sys.argv[3]) if len(sys.argv) == 4 else 2
    gcells = []
    macros = []
    die = None
    with open(sys.argv[1]) as file:
        for line in file:
            fields = line.split()
            if fields[0] == 'die':
                die = [int(value) for value in fields[1:5]]
            elif fields[0] == 'gcell':
                box = [int(value) for value in fields[1:5]]
                values = [float(value) for value in fields[5:]]
                pairs = list(zip(values[0::2], values[1::2]))
                capacity = sum(pair[1] for pair in pairs)
                ratio = sum(pair[0] for pair in pairs) / capacity if capacity else None
                over = any(usage > capacity for usage, capacity in pairs)
                gcells.append((box, ratio, over))
            elif fields[0] == 'macro':
                macros.append([int(value) for value in fields[1:5]])
            else:
                sys.exit(f'congestion_picture: unread line: {line.strip()}')
    if die is None or not gcells:
        sys.exit('congestion_picture: no die or no gcells in the map')

    step = gcells[0][0][2] - gcells[0][0][0]
    columns = (die[2] - die[0] + step - 1) // step
    rows = (die[3] - die[1] + step - 1) // step
    width, height = columns * scale, rows * scale
    pixels = bytearray([255] * (width * height * 3))

    def paint(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            offset = ((height - 1 - y) * width + x) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    def inside_macro(box):
        return any(m[0] <= box[0] and box[2] <= m[2] and m[1] <= box[1] and box[3] <= m[3] for m in macros)

    for box, ratio, over in gcells:
        column, row = box[0] // step, box[1] // step
        rgb = colour(None if inside_macro(box) else ratio)
        for dx in range(scale):
            for dy in range(scale):
                paint(column * scale + dx, row * scale + dy, rgb)
    for box, ratio, over in gcells:
        if not over:
            continue
        column, row = box[0] // step, box[1] // step
        for dx in range(-scale, 2 * scale):
            for dy in range(-scale, 2 * scale):
                paint(column * scale + dx, row * scale + dy, (0, 0, 0))
    for box in macros:
        x0, y0 = box[0] * scale // step, box[1] * scale // step
        x1, y1 = box[2] * scale // step, box[3] * scale // step
        for x in range(x0, x1 + 1):
            paint(x, y0, (0, 0, 255))
            paint(x, y1, (0, 0, 255))
        for y in range(y0, y1 + 1):
            paint(x0, y, (0, 0, 255))
            paint(x1, y, (0, 0, 255))
    write_png(sys.argv[2], width, height, pixels)
    print(f'{sys.argv[2]}: {len(gcells)} gcells, {sum(1 for cell in gcells if cell[2])} over capacity on some layer')


main()
