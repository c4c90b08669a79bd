#!/usr/bin/env python3
"""Congestion picture of a trial global route: router cells over capacity on the floorplan.

usage: congestion_picture.py --plan plan.json --report congestion.rpt --out FOLDER
Writes congestion.png of the whole block and congestion_W1.png .. congestion_E2.png of the channel mouths.
"""

import argparse
import json
import os
import re
import struct
import zlib


def write_png(path, width, height, pixels):
    raw = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as stream:
        stream.write(b'\x89PNG\r\n\x1a\n')
        stream.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b'IDAT', zlib.compress(raw, 6)))
        stream.write(chunk(b'IEND', b''))


def draw(path, area, scale, plan, cells):
    x0, y0, x1, y1 = area
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    pixels = bytearray([24, 24, 32] * width * height)

    def fill(box, colour):
        bx0, by0, bx1, by1 = box
        left, right = max(0, int((bx0 - x0) * scale)), min(width, int((bx1 - x0) * scale) + 1)
        top, bottom = max(0, int((y1 - by1) * scale)), min(height, int((y1 - by0) * scale) + 1)
        if right <= left:
            return
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    fill(plan['core'], (48, 48, 60))
    for box in plan['channels'].values():
        fill(box, (40, 70, 60))
    for macro in plan['macros'].values():
        fill((macro['x'], macro['y'], macro['x1'], macro['y1']), (90, 90, 110))
    for box in plan['mouths']:
        fill(box, (70, 70, 40))
    for box, excess, capacity in cells:
        share = min(1.0, excess / max(capacity, 1))
        fill(box, (255, int(200 * (1 - share)), 0))
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--plan', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=1600, help='width of the whole-die picture in pixels')
    arguments = parser.parse_args()

    with open(arguments.plan) as stream:
        plan = json.load(stream)
    cells = []
    if os.path.exists(arguments.report):
        with open(arguments.report) as stream:
            text = stream.read()
        for entry in text.split('violation type:')[1:]:
            numbers = re.search(r'capacity:(\d+) usage:(\d+) congestion:(\d+)', entry)
            box = re.search(r'bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)', entry)
            if numbers and box:
                cells.append(([float(v) for v in box.groups()], int(numbers.group(3)), int(numbers.group(1))))

    die = plan['die']
    draw(os.path.join(arguments.out, 'congestion.png'), die, arguments.width / (die[2] - die[0]), plan, cells)
    for name, box in zip(['W1', 'W2', 'E1', 'E2'], plan['mouths']):
        area = [box[0] - 150, box[1] - 120, box[2] + 150, box[3] + 120]
        draw(os.path.join(arguments.out, f'congestion_{name}.png'), area, 2.0, plan, cells)
    print(f'{len(cells)} router cells over capacity drawn')


if __name__ == '__main__':
    main()
