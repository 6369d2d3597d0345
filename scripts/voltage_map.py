#!/usr/bin/env python3
"""Map of the static drop at every instance pin of one supply net, from the sign-off's voltage file."""
import argparse
import csv
import re
import subprocess
import sys


def die_and_blocks(def_path, blocks):
    units = None
    die = None
    places = {}
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [float(value) for value in re.findall(r'-?\d+', line)]
                die = (numbers[2] / units, numbers[3] / units)
            else:
                match = re.match(r'\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)', line)
                if match and match.group(2) in blocks:
                    places[match.group(1)] = (match.group(2), float(match.group(3)) / units,
                                              float(match.group(4)) / units)
    if units is None or die is None:
        sys.exit(f'voltage map: no units or die area in {def_path}')
    return die, places


def colour(fraction):
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (20, 30, 120)), (0.35, (0, 160, 200)), (0.6, (120, 200, 60)), (0.8, (250, 200, 0)),
             (1.0, (220, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--voltages', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--net', required=True)
    parser.add_argument('--supply', type=float, required=True, help='volts of the net, 0 for ground')
    parser.add_argument('--scale-mv', type=float, default=14.0, help='drop shown in full red')
    parser.add_argument('--lef', action='append', default=[], help='LEF view of a partition')
    parser.add_argument('--font', default='/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        with open(lef) as handle:
            text = handle.read()
        for name, width, height in re.findall(r'MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)', text, re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        sys.exit('voltage map: no partition size in the LEF views')
    (die_width, die_height), places = die_and_blocks(args.def_path, sizes)

    # PIXELS
    step = 0.5
    columns = int(die_width / step) + 1
    rows = int(die_height / step) + 1
    worst = {}
    entries = {}
    read = 0
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            drop = abs(float(row['Voltage']) - args.supply) * 1000
            x = float(row['X location'])
            y = float(row['Y location'])
            read += 1
            if row['Instance'] in places:
                entries[row['Instance']] = (x, y, drop)
                continue
            key = (int(x / step), int(y / step))
            worst[key] = max(worst.get(key, 0.0), drop)
    if read == 0:
        sys.exit(f'voltage map: no pins in {args.voltages}')
    missing = sorted(set(places) - set(entries))
    if missing:
        sys.exit(f'voltage map: no entry point for {", ".join(missing)}')

    image = bytearray(b'\xf0' * (columns * rows * 3))
    for (column, row), drop in worst.items():
        if 0 <= column < columns and 0 <= row < rows:
            offset = ((rows - 1 - row) * columns + column) * 3
            image[offset:offset + 3] = bytes(colour(drop / args.scale_mv))
    raw = f'{args.output}.ppm'
    with open(raw, 'wb') as handle:
        handle.write(f'P6 {columns} {rows} 255\n'.encode() + bytes(image))

    # OVERLAY
    scale = 1 / step
    draw = ['-font', args.font, '-fill', 'none', '-stroke', 'black', '-strokewidth', '2']
    for name, (cell, x, y) in sorted(places.items()):
        width, height = sizes[cell]
        draw += ['-draw', f'rectangle {x * scale:.0f},{(die_height - y - height) * scale:.0f} '
                          f'{(x + width) * scale:.0f},{(die_height - y) * scale:.0f}']
    for name, (x, y, drop) in sorted(entries.items()):
        fill = '#%02x%02x%02x' % colour(drop / args.scale_mv)
        px, py = x * scale, (die_height - y) * scale
        label = f'{name} {drop:.2f} mV'
        # Labels near the east edge go to the left of their point.
        label_x = px + 14 if px < 0.7 * columns else px - 14 - 11 * len(label)
        draw += ['-stroke', 'black', '-strokewidth', '2', '-fill', fill,
                 '-draw', f'circle {px:.0f},{py:.0f} {px + 9:.0f},{py:.0f}',
                 '-stroke', 'none', '-fill', 'black', '-undercolor', 'white', '-pointsize', '20',
                 '-annotate', f'+{label_x:.0f}+{py + 7:.0f}', label, '-undercolor', 'none']
    legend = f'{args.net} static drop, full red at {args.scale_mv:g} mV; circles: partition current entry'
    draw += ['-background', 'white', '-gravity', 'north', '-splice', '0x36', '-gravity', 'northwest',
             '-stroke', 'none', '-fill', 'black', '-pointsize', '20', '-annotate', '+10+8', legend]
    subprocess.run(['convert', raw] + draw + [args.output], check=True)
    print(f'voltage map: {args.net}, {read} pins, worst entry '
          + ', '.join(f'{name} {drop:.2f} mV' for name, (_, _, drop) in sorted(entries.items())))


if __name__ == '__main__':
    main()
