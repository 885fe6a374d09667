#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to a routed level's extraction.

Usage: scripts/rc_fit.py DEF SPEF [MIN_LENGTH_UM]

Reads the routed lengths of each net on M2 to M7 and its via count from the
DEF's NETS section, and each net's total capacitance (coupling included) and
the sum of its resistors from the SPEF. Nets of at least MIN_LENGTH_UM (20)
are fitted by least squares, clock nets apart from signal nets, and the
signal fit is printed as set_layer_rc values (resistance in kilo-ohm per um,
capacitance in fF per um, the units of the platform's own values), beside the
ratio of extracted to platform totals. flow/top_grt.tcl carries the values
that this printed for run top-9's routed top.

Fails (exit 1) on a DEF without routed nets, a SPEF without nets, or when
fewer than 100 nets match between the two.
"""
import re
import sys

import numpy as np

LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
PLATFORM_C = np.array([0.184542, 0.153955, 0.189434, 0.171593, 0.176146, 0.147030])
PLATFORM_R = np.array([46.2311, 36.3251, 20.3083, 19.3005, 11.8619, 12.5311])
SEGMENT = re.compile(r'(?:ROUTED|NEW)\s+(M\d+)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*(.*)')
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)')


def read_def(path):
    lengths, vias, units, net = {}, {}, 1000.0, None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if line.startswith('NETS'):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith('END NETS'):
                break
            text = line.strip()
            if text.startswith('- '):
                net = text.split()[1].replace('\\', '')
                lengths[net] = dict.fromkeys(LAYERS + ['M1'], 0.0)
                vias[net] = 0
                continue
            match = SEGMENT.search(text)
            if not match or net is None:
                continue
            layer, x0, y0, rest = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
            point = POINT.match(rest)
            if point:
                x1 = x0 if point.group(1) == '*' else int(point.group(1))
                y1 = y0 if point.group(2) == '*' else int(point.group(2))
                lengths[net].setdefault(layer, 0.0)
                lengths[net][layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
                if rest[point.end():].strip():
                    vias[net] += 1
            else:
                vias[net] += 1
    return lengths, vias


def read_spef(path):
    names, caps, resistance = {}, {}, {}
    mode, net = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*NAME_MAP'):
                mode = 'map'
                continue
            if mode == 'map':
                if line.startswith('*') and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace('\\', '')
                    continue
                if not line.strip():
                    continue
                mode = None
            if line.startswith('*D_NET'):
                _, key, cap = line.split()
                net = names.get(key, key)
                caps[net] = float(cap) * 1e3
                resistance[net] = 0.0
                mode = 'net'
            elif line.startswith('*RES'):
                mode = 'res'
            elif line.startswith('*CAP') or line.startswith('*CONN'):
                mode = 'net'
            elif line.startswith('*END'):
                mode = None
            elif mode == 'res':
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
    return caps, resistance


def is_clock(name):
    return name.startswith(('clknet', 'clock_trunk')) or name.endswith('clk_regs') or name in ('core_clk', 'ring_clk')


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    minimum = float(sys.argv[3]) if len(sys.argv) == 4 else 20.0
    lengths, vias = read_def(sys.argv[1])
    caps, resistance = read_spef(sys.argv[2])
    if not lengths or not caps:
        print('rc_fit: FAIL: no routed nets in the DEF or no nets in the SPEF')
        return 1
    for kind in ('clock', 'signal'):
        rows, cap, res = [], [], []
        for name, value in caps.items():
            if name not in lengths or is_clock(name) != (kind == 'clock'):
                continue
            per_layer = [lengths[name][layer] for layer in LAYERS]
            if sum(per_layer) < minimum:
                continue
            rows.append(per_layer + [vias[name]])
            cap.append(value)
            res.append(resistance[name])
        if len(rows) < 100 and kind == 'signal':
            print(f'rc_fit: FAIL: only {len(rows)} signal nets matched between DEF and SPEF')
            return 1
        if not rows:
            print(f'rc_fit: {kind}: no nets')
            continue
        matrix, cap, res = np.array(rows), np.array(cap), np.array(res)
        c_fit = np.linalg.lstsq(matrix[:, :-1], cap, rcond=None)[0]
        r_fit = np.linalg.lstsq(matrix, res, rcond=None)[0]
        c_ratio = cap.sum() / (matrix[:, :-1] @ PLATFORM_C).sum()
        r_ratio = res.sum() / (matrix[:, :-1] @ PLATFORM_R + matrix[:, -1] * 15.0).sum()
        print(f'rc_fit: {kind}: {len(rows)} nets of {minimum:g} um or more, '
              f'extracted against platform: capacitance x{c_ratio:.2f}, resistance x{r_ratio:.2f}')
        for index, layer in enumerate(LAYERS):
            print(f'rc_fit: {kind}: {layer} {matrix[:, index].sum():10.0f} um  '
                  f'{r_fit[index]:5.1f} ohm/um  {c_fit[index]:.3f} fF/um')
        print(f'rc_fit: {kind}: via {r_fit[-1]:.1f} ohm')
        if kind == 'signal':
            for index, layer in enumerate(LAYERS):
                print(f'set_layer_rc -layer {layer} -resistance {r_fit[index] / 1000:.2E} -capacitance {c_fit[index]:.2E}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
