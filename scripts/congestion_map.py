#!/usr/bin/env python3
"""Congestion map of a global route"""

import argparse
import re
import subprocess
import sys


def read_die_and_macros(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            match = re.match(r'\s*MACRO\s+(\S+)', line)
            if match:
                macro = match.group(1)
            match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    text = open(def_path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / units for v in re.search(
        r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    macros = []
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'- (\S+) (\S+) .*?(?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)', components):
        master = match.group(2)
        if master in sizes:
            width, height = sizes[master]
            if match.group(5) in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            x = float(match.group(3)) / units
            y = float(match.group(4)) / units
            macros.append((x, y, x + width, y + height))
    return die, macros


def read_overflow(report_path):
    cells = []
    text = open(report_path).read()
    pattern = (r'violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)'
               r'.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)')
    for match in re.finditer(pattern, text, re.S):
        cells.append((match.group(1), int(match.group(4)),
                      *(float(v) for v in match.groups()[4:8])))
    if text.strip() and not cells:
        sys.exit(f'congestion_map: no overflow entries read from {report_path}')
    return cells


def final_overflow(log_path):
    text = open(log_path).read()
    totals = re.findall(r'^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)', text, re.M)
    if not totals:
        sys.exit(f'congestion_map: no final congestion table in {log_path}')
    return int(totals[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--log', required=True, help='global route log with the final congestion table')
    parser.add_argument('--report', help='congestion report; none is written at zero overflow')
    parser.add_argument('--scale', type=float, default=0.5, help='pixels per um')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # Read the outline, the macros and the overflowed routing cells
    die, macros = read_die_and_macros(args.def_path, args.lef)
    total = final_overflow(args.log)
    # A report left by an earlier route is not read at zero overflow
    cells = read_overflow(args.report) if args.report and total else []
    if total and not cells:
        sys.exit(f'congestion_map: the log gives {total} tracks of overflow and no report was read')
    print(f'congestion_map: {total} tracks over capacity, {len(cells)} routing cell edges listed')

    # Draw macros grey and overflow red, brighter for more tracks
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(box, color):
        x0, y0, x1, y1 = (int(v * args.scale) for v in box)
        for row in range(max(y0, 0), min(y1 + 1, height)):
            line = pixels[height - 1 - row]
            for column in range(max(x0, 0), min(x1 + 1, width)):
                line[column] = color

    for box in macros:
        fill(box, (170, 170, 170))
    worst = max((cell[1] for cell in cells), default=1)
    for _, overflow, *box in cells:
        shade = int(200 * (1 - overflow / worst))
        fill(box, (255, shade, shade))

    # Write a plain image and convert it
    ppm = args.out + '.ppm'
    with open(ppm, 'wb') as handle:
        handle.write(f'P6 {width} {height} 255\n'.encode())
        handle.write(bytes(value for line in pixels for pixel in line for value in pixel))
    subprocess.run(['magick', ppm, '-bordercolor', 'black', '-border', '1', '-strip', 'PNG8:' + args.out], check=True)
    subprocess.run(['rm', '-f', ppm], check=True)
    print(f'congestion_map: wrote {args.out}')


if __name__ == '__main__':
    main()
