"""Clock-gating banks from the register groups, with each bank's load share and estimated saving.

Reads the groups table (scripts/gating/groups.py) and the bank rules below, and writes the plan's table as
reStructuredText. Figures of power come from the sign-off run that the groups table was made from.
"""
import argparse
import collections
import csv
import re

# SAVING MODEL
# A flop's power is fitted to its load share over the registers behind one counting gate, and a leaf clock
# buffer draws 1.49 uW for each sink it drives (15.79 mW for 10,563 sinks in run signoff-9's power table).
# A gated bit keeps its data power and loses the clocked part of both for the cycles in which its gate is
# closed. A gate costs the mean of the 12 SRAM clock gates in the same run, 3.54 uW, and one leaf sink.
LEAF_CLOCK_UW = 1.49
GATE_UW = 3.54 + LEAF_CLOCK_UW
MIN_BITS = 8
MIN_SAVING_UW = 4 * GATE_UW

# FREE-RUNNING PIPELINES
# Data registers without an enable that only carry data while their decoder works, with the register whose
# load share stands for that activity. Strobes, valid flags and the tags that select writes stay on the free
# clock, so that a closed gate freezes no control.
ACTIVITY = [
    (r'^u_decoder([01])\.(beta|relative|decision_word|llr_apr_wdata|llr_apr_addr|issue_step|s\d_(step|sum|difference|llr|metric|partial|least|code|input))$',
     r'u_decoder\1.step'),
]

# KEPT AS THEY ARE
# The front-end bus stages run on their own clock and stay ungated, as do the SRAMs' read registers, which
# follow the macro's output in every cycle. Registers at the job and result ports stay on the free clock,
# since port budgets count from the mean clock arrival and a gate would delay theirs.
KEEP = [r'^u_passthrough\.', r'^u_(bb|fwd|dec|llr)\w*\.rdata$', r'^u_reset_sync\.',
        r'^u_result_output\.m_axis_tdata$', r'^u_job_input\.beat_(data|last)$']


def unit_of(register):
    parts = register.split('.')
    if parts[0] == 'u_detector' and len(parts) > 2 and parts[1] == 'u_bmu':
        return 'u_detector.u_bmu.u_reestimator' if parts[2] == 'u_reestimator' else 'u_detector.u_bmu'
    return parts[0]


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--groups', required=True)
    ap.add_argument('--run', required=True, help='name of the sign-off run the groups table was made from')
    ap.add_argument('--loads', required=True, help="the survey run's log, with each register's cycles of any load")
    ap.add_argument('--out', required=True)
    ap.add_argument('--tsv')
    ap.add_argument('--registers', required=True, help='the registers table of scripts/gating/groups.py')
    args = ap.parse_args()

    register_bits = collections.Counter()
    register_power = collections.defaultdict(float)
    register_gates = collections.defaultdict(set)
    gate_share = {}
    edges_seen = 0
    for row in csv.DictReader(open(args.groups), delimiter='\t'):
        bits = int(row['bits'])
        gate = None if row['group'].startswith('(ungated') else row['group']
        if gate:
            gate_share[gate] = (int(row['loads']), int(row['edges']))
            edges_seen = max(edges_seen, int(row['edges']))
        for item in row['registers'].split():
            name, count = item.rsplit(':', 1)
            register_bits[name] += int(count)
            if gate:
                register_gates[name].add(gate)

    mean_uw = {}
    for row in csv.DictReader(open(args.registers), delimiter='\t'):
        mean_uw[row['register']] = float(row['mean_uw'])
    for register, bits in register_bits.items():
        register_power[register] = bits * mean_uw.get(register, 0.0) / 1000

    measured = {}
    for line in open(args.loads):
        if line.startswith('REGISTER_LOADS '):
            _, register, _, edges, loads = line.split()
            measured[register] = int(loads) / int(edges)

    def share(register):
        gates = register_gates.get(register)
        if not gates:
            return None
        if register not in measured:
            raise SystemExit(f'banks: no measured load share for {register}')
        return measured[register]

    # Flop power against load share, over registers that sit behind counting gates, weighted by bits
    import numpy
    shares, powers, weights = [], [], []
    for register, bits in register_bits.items():
        if register in register_gates and mean_uw.get(register, 0.0) > 0:
            shares.append(share(register))
            powers.append(mean_uw[register])
            weights.append(bits)
    w = numpy.sqrt(numpy.array(weights, dtype=float))
    a = numpy.vstack([numpy.ones(len(shares)), shares]).T
    (clock_uw, data_uw), *_ = numpy.linalg.lstsq(a * w[:, None], numpy.array(powers) * w, rcond=None)
    print(f'banks: flop power {clock_uw:.2f} uW + {data_uw:.2f} uW x load share, over {len(shares)} registers')

    banks = collections.OrderedDict()
    for register in sorted(register_bits):
        unit = unit_of(register)
        if any(re.search(p, register) for p in KEEP):
            key, kind, duty = (unit, 'kept'), 'kept', 1.0
        else:
            duty = share(register)
            kind = 'enable'
            key = (unit, 'enable', tuple(sorted(register_gates.get(register, ()))))
            if duty is None:
                for pattern, proxy in ACTIVITY:
                    match = re.search(pattern, register)
                    if match:
                        duty = share(match.expand(proxy))
                        kind = 'activity'
                        key = (unit, 'activity')
                        break
            if duty is None:
                kind, duty, key = 'no enable', 1.0, (unit, 'no enable')
            elif kind == 'enable' and len(register_gates[register]) > 1:
                key = (unit, 'enable', register)
        bank = banks.setdefault(key, {'unit': unit, 'kind': kind, 'registers': [], 'bits': 0, 'mw': 0.0, 'idle': 0.0})
        bank['registers'].append(register)
        bank['bits'] += register_bits[register]
        bank['mw'] += register_power[register]
        bank['idle'] += register_bits[register] * (1.0 - duty)

    rows = []
    for bank in banks.values():
        duty = 1.0 - bank['idle'] / bank['bits']
        saving = bank['idle'] * (clock_uw + LEAF_CLOCK_UW)
        gated = bank['kind'] in ('enable', 'activity') and bank['bits'] >= MIN_BITS and saving - GATE_UW >= MIN_SAVING_UW
        bank.update(duty=duty, saving=(saving - GATE_UW) if gated else 0.0, gated=gated)
        rows.append(bank)
    rows.sort(key=lambda b: (b['unit'], not b['gated'], -b['saving']))
    return rows, args, clock_uw


def short(registers):
    names = [r.split('.')[-1] for r in registers]
    text = ', '.join(names[:4])
    return text + (f' and {len(names) - 4} more' if len(names) > 4 else '')


if __name__ == '__main__':
    rows, args, clock_uw = main()
    units = collections.OrderedDict()
    for b in rows:
        u = units.setdefault(b['unit'], {'bits': 0, 'gated_bits': 0, 'gates': 0, 'mw': 0.0, 'saving': 0.0})
        u['bits'] += b['bits']
        u['mw'] += b['mw']
        if b['gated']:
            u['gates'] += 1
            u['gated_bits'] += b['bits']
            u['saving'] += b['saving']
    with open(args.out, 'w') as out:
        out.write(f'.. Generated by scripts/gating/banks.py from the register groups of sign-off run {args.run}; do not edit.\n\n')
        out.write('.. list-table:: Banks by unit\n   :header-rows: 1\n\n')
        out.write('   * - Unit\n     - Register bits\n     - Flop power now, mW\n     - Gates\n     - Gated bits\n     - Estimated saving, mW\n')
        for name, u in units.items():
            out.write(f'   * - ``{name}``\n     - {u["bits"]:,}\n     - {u["mw"]:.2f}\n     - {u["gates"]}\n     - {u["gated_bits"]:,}\n     - {u["saving"] / 1000:.2f}\n')
        total = {k: sum(u[k] for u in units.values()) for k in ('bits', 'gated_bits', 'gates', 'mw', 'saving')}
        out.write(f'   * - All\n     - {total["bits"]:,}\n     - {total["mw"]:.2f}\n     - {total["gates"]}\n     - {total["gated_bits"]:,}\n     - {total["saving"] / 1000:.2f}\n\n')
        out.write('.. list-table:: Banks\n   :header-rows: 1\n\n')
        out.write('   * - Unit\n     - Registers\n     - Bits\n     - Load condition\n     - Load share\n     - Flop power now, mW\n     - Gate\n     - Estimated saving, mW\n')
        for b in rows:
            out.write(f'   * - ``{b["unit"]}``\n     - {short(b["registers"])}\n     - {b["bits"]}\n     - {b["kind"]}\n'
                      f'     - {b["duty"]:.3f}\n     - {b["mw"]:.3f}\n     - {"yes" if b["gated"] else "no"}\n     - {b["saving"] / 1000:.3f}\n')
    if args.tsv:
        with open(args.tsv, 'w') as out:
            out.write(f'# Generated by scripts/gating/banks.py from the register groups of sign-off run {args.run}; do not edit.\n')
            out.write('unit\tkind\tbits\tload_share\tflop_mw\tgated\tsaving_mw\tregisters\n')
            for b in rows:
                out.write(f'{b["unit"]}\t{b["kind"]}\t{b["bits"]}\t{b["duty"]:.4f}\t{b["mw"]:.4f}\t{int(b["gated"])}\t{b["saving"] / 1000:.4f}\t{" ".join(b["registers"])}\n')
    print(f'banks: {total["gates"]} gates, {total["gated_bits"]} of {total["bits"]} bits, estimated saving {total["saving"] / 1000:.2f} mW')
