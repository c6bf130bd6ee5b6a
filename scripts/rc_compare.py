#!/usr/bin/env python3
# ============================================================================
# rc_compare.py: extracted against estimated wire capacitance, net by net
# ============================================================================
"""Usage: rc_compare.py ESTIMATE.spef EXTRACTED.spef

Prints, for bands of estimated capacitance, the number of nets and the
median and 90th percentile of extracted / estimated, and the totals. Both
files must hold capacitance in the same unit (pF from OpenROAD)."""
import statistics
import sys


def load(path):
    caps, names, in_map = {}, {}, False
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT') and line.split()[2] != 'PF':
                sys.exit(f'{path}: capacitance unit {line.split()[2]}, PF expected')
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith('*') and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if line.strip() == '':
                    continue
                in_map = False
            if line.startswith('*D_NET'):
                _, name, cap = line.split()[:3]
                caps[names.get(name, name).replace('\\', '')] = float(cap)
    if not caps:
        sys.exit(f'{path}: no *D_NET read')
    return caps


estimate, extracted = load(sys.argv[1]), load(sys.argv[2])
common = [n for n in estimate if n in extracted and estimate[n] > 0 and extracted[n] > 0]
if len(common) < 0.9 * len(extracted):
    sys.exit(f'only {len(common)} of {len(extracted)} nets matched')
print(f'nets matched: {len(common)} of {len(extracted)}')
print('estimated (fF)      nets   median  p90')
for low, high in [(0, 5), (5, 20), (20, 50), (50, 100), (100, 300), (300, 1e9)]:
    ratios = sorted(extracted[n] / estimate[n] for n in common if low <= 1000 * estimate[n] < high)
    if ratios:
        print(f'{low:>5} to {high:<8g} {len(ratios):7d}  {statistics.median(ratios):6.3f} '
              f'{ratios[int(0.9 * len(ratios))]:6.3f}')
total_est = sum(estimate[n] for n in common)
total_ext = sum(extracted[n] for n in common)
print(f'total: estimated {total_est:.1f} pF, extracted {total_ext:.1f} pF, ratio {total_ext / total_est:.3f}')
