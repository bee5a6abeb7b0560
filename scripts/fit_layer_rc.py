"""fit per-layer wire rc of a routed block to its spef and write a set_layer_rc file"""
import argparse
import csv
import math
import os
import re
import statistics
import sys

METALS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6']
CUTS = ['V1', 'V2', 'V3', 'V4', 'V5']


def fail(message):
    sys.exit(f'fit_layer_rc: error: {message}')


def clean(name):
    return name.replace('\\', '')


# spef
def read_spef(path):
    r_scale = c_scale = None
    pin_cap = None
    name_map = {}
    nets = {}
    section = None
    net = None
    ended = True
    with open(path) as f:
        for number, line in enumerate(f, 1):
            try:
                fields = line.split()
                if not fields:
                    continue
                key = fields[0]
                if section == 'map' and key.startswith('*') and key[1:].isdigit():
                    name_map[key] = clean(fields[1])
                    continue
                if key == '*D_NET':
                    if not ended:
                        fail(f'{path}: net {net["name"]} has no *END')
                    if c_scale is None:
                        fail(f'{path}: *D_NET before the *C_UNIT header')
                    name = fields[1]
                    name = clean(name_map.get(name, name))
                    net = nets[name] = {'name': name, 'total': float(fields[2]) * c_scale,
                                        'ground': 0.0, 'coupling': 0.0, 'res': 0.0, 'resistors': 0}
                    section = None
                    ended = False
                elif key == '*CAP':
                    section = 'cap'
                elif key == '*RES':
                    section = 'res'
                elif key in ('*CONN', '*INDUC'):
                    section = key
                elif key == '*END':
                    ended = True
                    section = None
                elif key == '*NAME_MAP':
                    section = 'map'
                elif key in ('*PORTS', '*POWER_NETS', '*GROUND_NETS'):
                    section = key
                elif key == '*R_UNIT':
                    r_scale = float(fields[1]) * {'OHM': 1e-3, 'KOHM': 1.0}[fields[2].upper()]
                elif key == '*C_UNIT':
                    c_scale = float(fields[1]) * {'FF': 1.0, 'PF': 1e3}[fields[2].upper()]
                elif key == '*DESIGN_FLOW':
                    found = re.search(r'"PIN_CAP\s+(\w+)"', line)
                    pin_cap = found.group(1) if found else None
                elif section == 'cap' and len(fields) == 3:
                    net['ground'] += float(fields[2]) * c_scale
                elif section == 'cap' and len(fields) == 4:
                    net['coupling'] += float(fields[3]) * c_scale
                elif section == 'res' and len(fields) == 4:
                    net['res'] += float(fields[3]) * r_scale
                    net['resistors'] += 1
            except (ValueError, IndexError, KeyError) as error:
                fail(f'{path}:{number}: cannot read {line.strip()[:60]!r} ({error})')
    if r_scale is None or c_scale is None:
        fail(f'{path}: no *R_UNIT or *C_UNIT header')
    if not ended:
        fail(f'{path}: net {net["name"]} has no *END (truncated file?)')
    return nets, pin_cap


# per-layer lengths from net_layers.tcl
def read_lengths(path):
    with open(path, newline='') as f:
        reader = csv.DictReader(f)
        columns = reader.fieldnames or []
        missing = [c for c in ['net', 'kind'] + [m + '_um' for m in METALS] + CUTS if c not in columns]
        if missing:
            fail(f'{path}: no column {", ".join(missing)}')
        extra = [c for c in columns if c.endswith('_um') and c[:-3] not in METALS]
        nets = {}
        for row in reader:
            try:
                above = [c[:-3] for c in extra if float(row[c]) > 0]
                nets[clean(row['net'])] = {
                    'kind': row['kind'],
                    'length': [float(row[m + '_um']) for m in METALS],
                    'vias': [float(row[c]) for c in CUTS],
                }
            except (ValueError, TypeError) as error:
                fail(f'{path}:{reader.line_num}: cannot read the row of {row.get("net")} ({error})')
            if above:
                fail(f'{path}: net {row["net"]} has wire on {", ".join(above)}, which the fit does not cover')
    return nets


# platform values
def read_platform(path):
    layers = {}
    vias = {}
    wire = {}
    with open(path) as f:
        text = f.read()
    for kind, name, rest in re.findall(r'^\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)$', text, re.M):
        values = dict(re.findall(r'-(resistance|capacitance)\s+(\S+)', rest))
        (layers if kind == 'layer' else vias)[name] = {k: float(v) for k, v in values.items()}
    for kind, rest in re.findall(r'^\s*set_wire_rc\s+-(signal|clock)(.*)$', text, re.M):
        wire[kind] = {k: float(v) for k, v in re.findall(r'-(resistance|capacitance)\s+(\S+)', rest)}
    for layer in METALS + ['M7']:
        if layer not in layers:
            fail(f'{path}: no set_layer_rc for {layer}')
    return layers, vias, wire


# non-negative least squares
def solve(matrix, vector):
    n = len(vector)
    a = [row[:] + [vector[i]] for i, row in enumerate(matrix)]
    for col in range(n):
        pivot = max(range(col, n), key=lambda r: abs(a[r][col]))
        if abs(a[pivot][col]) < 1e-300:
            return None
        a[col], a[pivot] = a[pivot], a[col]
        for r in range(n):
            if r != col:
                factor = a[r][col] / a[col][col]
                for k in range(col, n + 1):
                    a[r][k] -= factor * a[col][k]
    return [a[i][n] / a[i][i] for i in range(n)]


def nnls(rows, targets):
    """lawson-hanson on the normal equations; columns are scaled to unit norm first"""
    n = len(rows[0])
    norms = [math.sqrt(sum(r[j] ** 2 for r in rows)) for j in range(n)]
    used = [j for j in range(n) if norms[j] > 0]
    gram = [[sum(r[i] * r[j] for r in rows) / (norms[i] * norms[j]) for j in used] for i in used]
    right = [sum(r[i] * t for r, t in zip(rows, targets)) / norms[i] for i in used]
    m = len(used)
    x = [0.0] * m
    passive = set()
    tolerance = 1e-10 * max(1.0, max(abs(v) for v in right))
    for _ in range(10 * m + 10):
        gradient = [right[i] - sum(gram[i][j] * x[j] for j in range(m)) for i in range(m)]
        free = [i for i in range(m) if i not in passive and gradient[i] > tolerance]
        if not free:
            break
        passive.add(max(free, key=lambda i: gradient[i]))
        while True:
            order = sorted(passive)
            z = solve([[gram[i][j] for j in order] for i in order], [right[i] for i in order])
            if z is None:
                passive.discard(order[-1])
                break
            trial = dict(zip(order, z))
            if all(v > 0 for v in z):
                x = [trial.get(i, 0.0) for i in range(m)]
                break
            alpha = min(x[i] / (x[i] - trial[i]) for i in order if trial[i] <= 0)
            x = [x[i] + alpha * (trial.get(i, 0.0) - x[i]) for i in range(m)]
            passive = {i for i in passive if x[i] > 1e-15}
    result = [0.0] * n
    for k, j in enumerate(used):
        result[j] = x[k] / norms[j]
    return result, [norms[j] > 0 for j in range(n)]


def quality(rows, targets, coefficients):
    predicted = [sum(c * v for c, v in zip(coefficients, r)) for r in rows]
    mean = sum(targets) / len(targets)
    residual = sum((p - t) ** 2 for p, t in zip(predicted, targets))
    total = sum((t - mean) ** 2 for t in targets)
    relative = [abs(p - t) / t for p, t in zip(predicted, targets) if t > 0]
    return {
        'r2': 1 - residual / total if total > 0 else float('nan'),
        'median_error': statistics.median(relative) if relative else float('nan'),
        'p90_error': statistics.quantiles(relative, n=10)[-1] if len(relative) > 1 else float('nan'),
        'ratio': sum(predicted) / sum(targets) if sum(targets) > 0 else float('nan'),
    }


def fit(nets, kind, with_vias):
    chosen = [n for n in nets if kind == 'all' or n['kind'] == kind]
    if not chosen:
        fail(f'no {kind} nets to fit')
    cap_rows = [n['length'] for n in chosen]
    res_rows = [n['length'] + (n['vias'] if with_vias else []) for n in chosen]
    cap, cap_seen = nnls(cap_rows, [n['cap'] for n in chosen])
    res, res_seen = nnls(res_rows, [n['res'] for n in chosen])
    lengths = [sum(n['length'][i] for n in chosen) for i in range(len(METALS))]
    return {
        'kind': kind, 'nets': len(chosen), 'lengths': lengths,
        'cap': cap, 'cap_seen': cap_seen, 'cap_quality': quality(cap_rows, [n['cap'] for n in chosen], cap),
        'res': res, 'res_seen': res_seen, 'res_quality': quality(res_rows, [n['res'] for n in chosen], res),
    }


def weighted(values, lengths):
    return sum(v * l for v, l in zip(values, lengths)) / sum(lengths)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--lengths', required=True, help='csv of scripts/net_layers.tcl')
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                           'platforms', 'asap7', 'setRC.tcl'))
    parser.add_argument('--output', default=os.path.join(root, 'flow', 'isiro_attn', 'layer_rc.tcl'))
    parser.add_argument('--max-unmatched', type=int, default=10,
                        help='nets allowed in one file and not the other')
    args = parser.parse_args()

    for path in (args.spef, args.lengths, args.platform):
        if not os.path.isfile(path):
            fail(f'missing file {path}')

    # inputs
    spef, pin_cap = read_spef(args.spef)
    routed = read_lengths(args.lengths)
    platform, platform_vias, platform_wire = read_platform(args.platform)
    if pin_cap != 'NONE':
        print(f'warning: spef PIN_CAP is {pin_cap}, so *CAP may hold pin capacitance')

    # matching
    only_spef = sorted(set(spef) - set(routed))
    only_routed = sorted(set(routed) - set(spef))
    for label, names in (('spef nets missing from the lengths', only_spef),
                         ('routed nets missing from the spef', only_routed)):
        if names:
            print(f'{label}: {len(names)} ({", ".join(names[:5])}{" ..." if len(names) > 5 else ""})')
        if len(names) > args.max_unmatched:
            fail(f'{len(names)} {label}, more than --max-unmatched {args.max_unmatched}')

    # per-net targets
    nets = []
    mismatch = 0
    for name in sorted(set(spef) & set(routed)):
        s = spef[name]
        cap = s['ground'] + s['coupling']
        if abs(cap - s['total']) > 1e-3 + 1e-3 * s['total']:
            mismatch += 1
        if sum(routed[name]['length']) <= 0:
            continue
        nets.append({'name': name, 'kind': routed[name]['kind'], 'cap': cap, 'res': s['res'],
                     'length': routed[name]['length'], 'vias': routed[name]['vias'],
                     'coupling': s['coupling']})
    if not nets:
        fail('no nets with routed length to fit')
    clock_count = sum(1 for n in nets if n['kind'] == 'clock')
    print(f'nets fitted: {len(nets)} ({clock_count} clock); spef PIN_CAP {pin_cap}; '
          f'*D_NET total differs from *CAP sum on {mismatch} nets; '
          f'coupling is {sum(n["coupling"] for n in nets) / sum(n["cap"] for n in nets):.0%} of the wire cap')

    # fits
    fits = {kind: fit(nets, kind, True) for kind in ('all', 'signal', 'clock')}
    wire_only = fit(nets, 'all', False)
    best = fits['all']

    print('\ncapacitance fF/um (ground plus coupling)')
    print(f'{"layer":6}{"platform":>10}' + ''.join(f'{k:>10}' for k in fits) + f'{"ratio":>8}{"length um":>12}')
    for i, layer in enumerate(METALS):
        cells = ''.join(f'{f["cap"][i]:10.4f}' if f['cap_seen'][i] else f'{"-":>10}' for f in fits.values())
        ratio = best['cap'][i] / platform[layer]['capacitance'] if best['cap_seen'][i] else float('nan')
        print(f'{layer:6}{platform[layer]["capacitance"]:10.4f}{cells}{ratio:8.2f}{best["lengths"][i]:12.0f}')
    print('\nresistance kohm/um (wire), kohm (via)')
    print(f'{"layer":6}{"platform":>10}' + ''.join(f'{k:>10}' for k in fits) + f'{"ratio":>8}{"no vias":>10}')
    for i, layer in enumerate(METALS + CUTS):
        reference = (platform if i < len(METALS) else platform_vias).get(layer, {}).get('resistance', float('nan'))
        cells = ''.join(f'{f["res"][i]:10.5f}' if f['res_seen'][i] else f'{"-":>10}' for f in fits.values())
        ratio = best['res'][i] / reference if best['res_seen'][i] else float('nan')
        plain = f'{wire_only["res"][i]:10.5f}' if i < len(METALS) and wire_only['res_seen'][i] else f'{"":>10}'
        print(f'{layer:6}{reference:10.5f}{cells}{ratio:8.2f}{plain}')
    print('\nfit quality (R^2, median and 90th percentile relative error per net, predicted/extracted total)')
    for f in list(fits.values()) + [dict(wire_only, kind='all, no vias')]:
        for what in ('cap', 'res'):
            q = f[what + '_quality']
            print(f'{f["kind"]:>14} {what}: R^2 {q["r2"]:.4f}  median {q["median_error"]:.1%}  '
                  f'p90 {q["p90_error"]:.1%}  total {q["ratio"]:.3f}  ({f["nets"]} nets)')

    # cross check: each subset's nets under the other subset's coefficients
    print('\ncross check (predicted/extracted total cap, median relative error)')
    for source, target in (('signal', 'clock'), ('clock', 'signal'), ('all', 'clock'), ('all', 'signal')):
        chosen = [n for n in nets if n['kind'] == target]
        q = quality([n['length'] for n in chosen], [n['cap'] for n in chosen], fits[source]['cap'])
        print(f'{source:>8} fit on {target} nets: total {q["ratio"]:.3f}  median {q["median_error"]:.1%}')

    # layer values
    # A layer the tile does not route on keeps the platform's value.
    values = {}
    for i, layer in enumerate(METALS):
        res = best['res'][i] if best['res_seen'][i] and best['res'][i] > 0 else platform[layer]['resistance']
        cap = best['cap'][i] if best['cap_seen'][i] else platform[layer]['capacitance']
        values[layer] = {'resistance': res, 'capacitance': max(cap, 1e-10),
                         'fitted': best['cap_seen'][i], 'zero': best['cap_seen'][i] and cap <= 0}
    wire = {}
    for kind in ('signal', 'clock'):
        lengths = fits[kind]['lengths']
        wire[kind] = {q: weighted([values[m][q] for m in METALS], lengths) for q in ('resistance', 'capacitance')}
    print('\nset_wire_rc (length-weighted over each kind\'s nets)')
    for kind in wire:
        print(f'{kind:>8}: resistance {wire[kind]["resistance"]:.5f} (platform {platform_wire[kind]["resistance"]:.5f})'
              f'  capacitance {wire[kind]["capacitance"]:.4f} (platform {platform_wire[kind]["capacitance"]:.4f})')

    # layer_rc.tcl
    lines = ['# generated by scripts/fit_layer_rc.py from the routed tile\'s extraction; do not edit by hand',
             f'# spef {os.path.abspath(args.spef)}',
             f'# {len(nets)} nets; capacitance R^2 {best["cap_quality"]["r2"]:.3f}, '
             f'resistance R^2 {best["res_quality"]["r2"]:.3f}']
    for layer in METALS:
        v = values[layer]
        if not v['fitted']:
            lines.append(f'# {layer} carries no routed wire on the tile: platform values')
        elif v['zero']:
            lines.append(f'# {layer} capacitance fitted to zero: kept at a minuscule positive value')
        lines.append(f'set_layer_rc -layer {layer} -resistance {v["resistance"]:.5E} -capacitance {v["capacitance"]:.5E}')
    lines.append("# M7 carries no wire on the tile, so it keeps the platform's value rather than M6's ratio")
    lines.append(f'set_layer_rc -layer M7 -resistance {platform["M7"]["resistance"]:.5E} '
                 f'-capacitance {platform["M7"]["capacitance"]:.5E}')
    for kind in ('signal', 'clock'):
        lines.append(f'set_wire_rc -{kind} -resistance {wire[kind]["resistance"]:.5E} '
                     f'-capacitance {wire[kind]["capacitance"]:.5E}')
    lines.append('')
    ratios = [best['res'][len(METALS) + i] / platform_vias[c]['resistance']
              for i, c in enumerate(CUTS) if best['res_seen'][len(METALS) + i] and c in platform_vias]
    if ratios:
        lines.append(f'# vias: platform values; the fit puts {CUTS[0]}-{CUTS[-1]} at '
                     f'{min(ratios):.2f}-{max(ratios):.2f}x of them')
    else:
        lines.append('# vias: platform values')
    for via, v in platform_vias.items():
        lines.append(f'set_layer_rc -via {via} -resistance {v["resistance"]:.2E}')
    with open(args.output, 'w') as f:
        f.write('\n'.join(lines) + '\n')
    print(f'\nwrote {args.output}')


if __name__ == '__main__':
    main()
