"""Register groups by load enable, with each group's measured load share and its power in a sign-off run.

Reads the survey's netlist (one counting gate per set of flops that share a clock and an enable), the counts that the
bench's workload run printed for each gate, and a sign-off run's power/instances.tsv, activity and final netlist.
Writes one row per group (TSV) and prints a summary by unit. Generated tables that cite it name the run it read.
"""
import argparse
import collections
import json
import re
import sys


def bit_aliases(netnames):
    """Every public name of each bit: a flop's output has the register's name and the names of the ports it drives."""
    aliases = collections.defaultdict(list)
    for name, net in netnames.items():
        if name.startswith('$'):
            continue
        offset = net.get('offset', 0)
        upto = net.get('upto', 0)
        width = len(net['bits'])
        for i, bit in enumerate(net['bits']):
            if not isinstance(bit, int):
                continue
            index = (offset + width - 1 - i) if upto else (offset + i)
            aliases[bit].append(f'{name}[{index}]' if width > 1 or offset else name)
    return aliases


def pick_name(labels, flops):
    """The alias whose register has flops in the sign-off netlist, else the deepest in the hierarchy."""
    for label in labels:
        if base(label) in flops:
            return label
    return max(labels, key=lambda l: (l.count('.'), -len(l)))


def unit_of(name):
    parts = name.split('.')
    if len(parts) > 2 and parts[0] == 'u_detector' and parts[1].startswith('u_bmu'):
        return 'u_detector.u_bmu'
    return parts[0] if len(parts) > 1 else '(top)'


def base(name):
    """A register's name without its indices: the netlists index arrays differently."""
    return re.sub(r'\[\d+\]', '', re.sub(r'\$_.*$', '', name).replace('\\', ''))


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--survey', required=True)
    ap.add_argument('--counts', required=True)
    ap.add_argument('--instances', required=True)
    ap.add_argument('--out', required=True)
    ap.add_argument('--registers', required=True, help='one row per register: bits in the survey, flops and mean power in the run')
    args = ap.parse_args()

    module = json.load(open(args.survey))['modules']['marengo_tjd']
    cells, nets = module['cells'], module['netnames']
    aliases = bit_aliases(nets)

    # Mean power of one bit of each register, since the two netlists number array bits differently
    power = collections.defaultdict(float)
    flops = collections.Counter()
    for line in open(args.instances):
        f = line.rstrip('\n').split('\t')
        if len(f) < 6 or f[0] == 'instance' or '$_' not in f[0] and 'DFF' not in f[0]:
            continue
        power[base(f[0])] += float(f[5])
        flops[base(f[0])] += 1
    total_mw = sum(power.values()) * 1e3
    for reg in power:
        power[reg] /= flops[reg]

    names = {bit: pick_name(labels, power) for bit, labels in aliases.items()}

    counts = {}
    for line in open(args.counts):
        if line.startswith('GATE_COUNT '):
            _, path, edges, passed = line.split()
            counts[path.split('.dut.', 1)[1]] = (int(edges), int(passed))
    if not counts:
        sys.exit('groups: no GATE_COUNT lines in ' + args.counts)

    gate_of_clock = {}
    gates = {}
    for name, cell in cells.items():
        if cell['type'] == 'sg13g2_slgcp_1':
            gclk = cell['connections']['GCLK'][0]
            gate_of_clock[gclk] = name
            gates[name] = cell
    groups = collections.defaultdict(list)
    clocks = {names.get(2, ''), }
    for name, cell in cells.items():
        if 'dff' not in cell['type']:
            continue
        clk = cell['connections']['CLK'][0]
        key = gate_of_clock.get(clk, '(ungated:' + names.get(clk, str(clk)) + ')')
        for bit in cell['connections']['Q']:
            groups[key].append(names.get(bit, f'bit{bit}'))

    out = open(args.out, 'w')
    out.write('group\tunit\tbits\tloads\tedges\tload_share\tflop_mw\tregisters\n')
    missing = 0
    for key in sorted(groups, key=lambda k: -len(groups[k])):
        bits = groups[key]
        if key in gates:
            if key not in counts:
                sys.exit('groups: no count for ' + key)
            edges, passed = counts[key]
        else:
            edges, passed = 0, 0
        regs = collections.Counter(base(b) for b in bits)
        watts = 0.0
        for b in bits:
            if base(b) in power:
                watts += power[base(b)]
            else:
                missing += 1
        share = passed / edges if edges else 1.0
        units = collections.Counter(unit_of(b) for b in bits)
        out.write('\t'.join([key, units.most_common(1)[0][0], str(len(bits)), str(passed), str(edges), f'{share:.4f}',
                             f'{watts * 1e3:.4f}', ' '.join(f'{r}:{n}' for r, n in sorted(regs.items()))]) + '\n')
    out.close()

    register_bits = collections.Counter(base(b) for bits in groups.values() for b in bits)
    with open(args.registers, 'w') as table:
        table.write('register\tbits\tflops\tmean_uw\n')
        for reg in sorted(register_bits):
            table.write(f'{reg}\t{register_bits[reg]}\t{flops.get(reg, 0)}\t{power.get(reg, 0.0) * 1e6:.4f}\n')
    priced = sum(power[r] * flops[r] for r in register_bits if r in power) * 1e3
    print(f'groups: flops of the power table {total_mw:.2f} mW, of registers in the survey {priced:.2f} mW')
    print(f'groups: {len(groups)} groups, {sum(len(v) for v in groups.values())} bits, '
          f'{missing} bits without a flop in the power table, {len(power)} flops in it')


if __name__ == '__main__':
    main()
