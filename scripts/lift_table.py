import collections
import statistics
import sys


def load(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split(',')
        for line in handle:
            fields = line.rstrip('\n').split(',')
            # Dumps of an earlier revision wrote the kind as "gated, levelled".
            if len(fields) == len(header) + 1:
                fields = fields[:7] + [fields[7] + fields[8]] + fields[9:]
            if len(fields) != len(header):
                raise ValueError('%s: cannot parse %r' % (path, line))
            row = dict(zip(header, fields))
            row['arrival'] = float(row['arrival'])
            rows.append(row)
    if not rows:
        raise ValueError('%s: no sinks' % path)
    return rows


# Leaves more than 0.5 ns ahead of the latest sink, when the moved sinks
# come at the latest arrival of the others.
def lifts(rows, moved):
    reference = max(row['arrival'] for row in rows if not moved(row))
    leaves = collections.defaultdict(list)
    for row in rows:
        leaves[(row['clock'], row['leaf'])].append(row['arrival'])
    counts = collections.Counter()
    for (clock, leaf), arrivals in leaves.items():
        if min(arrivals) < reference - 0.5:
            counts[clock] += 1
    return reference, counts['smp_clk'], counts['out_clk']


def group(row):
    crossings = row['crossings']
    if 'macro_feed21' in crossings or 'macro_feed22' in crossings:
        return 'behind macro_feed21 or macro_feed22'
    if 'macro_hang' in crossings:
        return 'behind a side-parent hang'
    if crossings != 'none':
        return 'behind other macro feeds'
    if 'capture_clk' in row['leaf']:
        return 'framer capture gates'
    if row['kind'].startswith('gated'):
        return 'other gated branches'
    return 'ungated, no macro feed'


# LIFTS UNDER OTHER LATEST SINKS
if len(sys.argv) < 2:
    sys.exit('usage: python3 scripts/lift_table.py ROUTED.csv [ESTIMATED.csv]')
routed = load(sys.argv[1])
steps = [
    ('none, as routed', lambda row: False),
    ('behind macro_feed21 and macro_feed22', lambda row: row['tail'] == '1'),
    ('and behind the side-parent hang', lambda row: row['tail'] == '1' or 'macro_hang' in row['crossings']),
    ('behind any macro feed or hang', lambda row: row['crossings'] != 'none'),
    ('and the framer capture gates', lambda row: row['crossings'] != 'none' or 'capture_clk' in row['leaf']),
]
print('%-42s %7s %8s %8s' % ('sinks moved to the latest of the rest', 'latest', 'smp_clk', 'out_clk'))
for label, moved in steps:
    print('%-42s %7.3f %8d %8d' % ((label,) + lifts(routed, moved)))
for cut in (3.10, 3.00, 2.95, 2.90):
    above = sum(1 for row in routed if row['arrival'] > cut)
    print('%-42s %7.3f %8d %8d' % (('all %d over %.2f ns' % (above, cut),) + lifts(routed, lambda row: row['arrival'] > cut)))

# GROWTH FROM THE TREE STAGE TO ROUTING
if len(sys.argv) > 2:
    estimated = {row['pin']: row['arrival'] for row in load(sys.argv[2])}
    groups = collections.defaultdict(list)
    for row in routed:
        if row['pin'] in estimated:
            groups[(row['clock'], group(row))].append((estimated[row['pin']], row['arrival']))
    print()
    print('%-8s %-36s %6s %15s %15s %8s' % ('clock', 'group', 'sinks', 'estimated mean', 'routed mean', 'growth'))
    for key in sorted(groups):
        before = statistics.mean(pair[0] for pair in groups[key])
        after = statistics.mean(pair[1] for pair in groups[key])
        print('%-8s %-36s %6d %15.3f %15.3f %8.3f' % (key + (len(groups[key]), before, after, after - before)))
