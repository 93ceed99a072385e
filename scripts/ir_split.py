#!/usr/bin/env python3
"""Split the static drop at a supply net's worst nodes by layer.

The drop V at a node is a homogeneous function of degree one of the layers' resistances (every
resistance doubled doubles every drop), so by Euler's theorem V = sum over layers of R * dV/dR. Each
term is the share of the drop that the layer's wires or cuts take. The script solves the grid once as
it stands and twice for each layer, with that layer's resistance 10% up and down (a central
difference), and reports each layer's millivolts at the worst nodes. The shares must add up to the
drop; the script fails where they are more than 2% off.

Inputs: a routed DEF with its LEFs, the resistances per layer, the power of each instance and the
modelled sources, as sign-off's drop analysis of a run took them (read from that run's folder by
--signoff-ir), and the sources from the configuration.
"""
import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, '..', 'grid', 'ir_split.tcl')
STEP = 0.10


def read_signoff_inputs(ir_dir, net, out_dir):
    """Powers and resistances from the script that sign-off's drop analysis ran."""
    path = os.path.join(ir_dir, f'{net}.tcl')
    text = open(path).read()
    watts = re.search(r'set ::so::watts \[list (.*?)\]\n', text)
    ohms = re.search(r'set ::so::ohms \[list (.*?)\]\n', text)
    volts = re.search(r'set ::so::volts "([^"]+)"', text)
    if not (watts and ohms and volts):
        sys.exit(f'ir_split: {path} lacks the powers, resistances or voltage')
    tokens = re.findall(r'"((?:[^"\\]|\\.)*)"', watts.group(1))
    powers = os.path.join(out_dir, 'powers.txt')
    with open(powers, 'w') as f:
        for name, value in zip(tokens[::2], tokens[1::2]):
            f.write('{%s} %s\n' % (name.replace('\\', ''), value))
    tokens = re.findall(r'"([^"]*)"', ohms.group(1))
    table = {k: float(v) for k, v in zip(tokens[::2], tokens[1::2])}
    ohms_file = os.path.join(out_dir, 'ohms.txt')
    with open(ohms_file, 'w') as f:
        for layer, value in table.items():
            if layer != 'Pad':
                f.write(f'{layer} {value}\n')
    return powers, ohms_file, table, float(volts.group(1))


def write_sources(config, net, out_dir):
    cfg = tomllib.load(open(config, 'rb'))
    sources = cfg['power']['sources'][net]
    path = os.path.join(out_dir, f'{net}.sources')
    with open(path, 'w') as f:
        for layer, x, y in sources:
            f.write(f'{layer} {x} {y} 1.6\n')
    return path


def solve(args, net, powers, ohms, sources, layer, scale, out_dir):
    tag = 'base' if layer is None else f'{layer}_{scale:.2f}'
    out = os.path.join(out_dir, f'{net}_{tag}.csv')
    log = os.path.join(out_dir, f'{net}_{tag}.log')
    env = dict(os.environ, DEF=args.def_file, LEFS=' '.join(args.lef), NET=net, OHMS=ohms,
               POWERS=powers, SOURCES=sources, OUT=out, THREADS='1')
    if layer is not None:
        env.update(SCALE_LAYER=layer, SCALE=str(scale))
    with open(log, 'w') as f:
        result = subprocess.run([args.openroad, '-no_splash', '-no_init', '-exit', SCRIPT], env=env,
                                stdout=f, stderr=subprocess.STDOUT, cwd=out_dir)
    text = open(log).read()
    if result.returncode != 0 or 'IR_SPLIT_DONE' not in text:
        sys.exit(f'ir_split: the solve {net} {tag} failed, see {log}')
    values = {}
    with open(out) as f:
        for row in csv.DictReader(f):
            values[(row['Instance'], row['X location'], row['Y location'])] = float(row['Voltage'])
    return tag, values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--net', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--config', required=True, help='sign-off configuration with [power] sources')
    parser.add_argument('--signoff-ir', required=True, help="a sign-off run's ir folder")
    parser.add_argument('--out', required=True)
    parser.add_argument('--jobs', type=int, default=8)
    parser.add_argument('--nodes', type=int, default=6, help='worst instances to split')
    parser.add_argument('--openroad', default='openroad')
    args = parser.parse_args()
    args.def_file = os.path.abspath(args.def_file)
    args.lef = [os.path.abspath(lef) for lef in args.lef]
    os.makedirs(args.out, exist_ok=True)
    out_dir = os.path.abspath(args.out)
    powers, ohms, table, volts = read_signoff_inputs(args.signoff_ir, args.net, out_dir)
    sources = write_sources(args.config, args.net, out_dir)
    layers = [layer for layer, value in table.items() if layer != 'Pad' and value > 0]

    jobs = [(None, 1.0)] + [(layer, 1 + s) for layer in layers for s in (STEP, -STEP)]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(solve, args, args.net, powers, ohms, sources, layer, scale, out_dir)
                   for layer, scale in jobs]
        for future in futures:
            tag, values = future.result()
            results[tag] = values

    base = results['base']
    ground = args.net == 'VSS'
    drop = {key: (v if ground else volts - v) for key, v in base.items()}
    worst = []
    seen = set()
    for key in sorted(drop, key=drop.get, reverse=True):
        inst = key[0]
        if inst in seen:
            continue
        seen.add(inst)
        worst.append(key)
        if len(worst) == args.nodes:
            break

    lines = [f'Drop split by layer on {args.net} ({args.def_file}); resistances, powers and sources as sign-off took them',
             f'from {args.signoff_ir}; central differences at +-{STEP:.0%} of each layer.', '']
    lines.append('layer  ohms  ' + '  '.join(f'{i + 1:>8}' for i in range(len(worst))))
    total = [0.0] * len(worst)
    for layer in layers:
        up = results[f'{layer}_{1 + STEP:.2f}']
        down = results[f'{layer}_{1 - STEP:.2f}']
        shares = []
        for i, key in enumerate(worst):
            d_up = up[key] if ground else volts - up[key]
            d_down = down[key] if ground else volts - down[key]
            share = (d_up - d_down) / (2 * STEP)
            shares.append(share)
            total[i] += share
        lines.append(f'{layer:<5} {table[layer]:>5}  ' + '  '.join(f'{s * 1e3:8.3f}' for s in shares))
    lines.append('sum          ' + '  '.join(f'{t * 1e3:8.3f}' for t in total))
    lines.append('drop         ' + '  '.join(f'{drop[k] * 1e3:8.3f}' for k in worst))
    lines.append('')
    lines.append('nodes (mV; instance, x, y in um):')
    for i, key in enumerate(worst):
        lines.append(f'{i + 1:>3} {drop[key] * 1e3:7.3f}  {key[0]}  {key[1]} {key[2]}')
    # Macros next in line
    lines.append('')
    lines.append('SRAMs and partitions, worst first:')
    macros = [(drop[k], k) for k in drop if re.search(r'u_ram\.u_ram$|^u_lane\d$', k[0])]
    for value, key in sorted(macros, reverse=True):
        lines.append(f'    {value * 1e3:7.3f}  {key[0]}  {key[1]} {key[2]}')
    report = '\n'.join(lines) + '\n'
    open(os.path.join(out_dir, f'{args.net}_split.rpt'), 'w').write(report)
    print(report)
    bad = [i for i, k in enumerate(worst) if abs(total[i] - drop[k]) > 0.02 * drop[k]]
    if bad:
        sys.exit(f'ir_split: the shares do not add up to the drop at nodes {[i + 1 for i in bad]}')


if __name__ == '__main__':
    main()
