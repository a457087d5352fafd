#!/usr/bin/env python3
import collections
import sys


def read_report(path):
    sinks = {}
    ends = []
    with open(path) as report:
        for line in report:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'sink' and len(fields) >= 3:
                sinks[fields[2].rsplit('/', 1)[0]] = fields[1]
            elif fields[:2] == ['slack', 'min'] and len(fields) >= 7:
                ends.append((float(fields[4]), fields[5], fields[6]))
    if not ends:
        sys.exit('FAIL hold_classes: no hold slack lines in %s' % path)
    return sinks, ends


def endpoint_class(sinks, end, start):
    if '/' not in start:
        return 'port to register'
    if '/' not in end:
        return 'register to port'
    instance, pin = end.rsplit('/', 1)
    start_instance = start.rsplit('/', 1)[0]
    if pin == 'SI':
        return 'scan shift (SI)'
    if '.u_ram' in instance:
        return 'macro input'
    if pin in ('ENA', 'SE'):
        return 'clock gate enable'
    launch = 'macro' if '.u_ram' in start_instance else sinks.get(start_instance, 'unclocked')
    capture = sinks.get(instance, 'unclocked')
    if launch == capture:
        return 'D path within %s' % launch
    return 'D path %s to %s' % (launch, capture)


for path in sys.argv[1:]:
    sinks, ends = read_report(path)
    counts = collections.Counter()
    worst = {}
    for slack, end, start in ends:
        if slack >= 0:
            continue
        kind = endpoint_class(sinks, end, start)
        counts[kind] += 1
        worst[kind] = min(worst.get(kind, 0.0), slack)
    print('%s: %d failing hold endpoints of %d' % (path, sum(counts.values()), len(ends)))
    for kind, count in counts.most_common():
        print('    %-28s %6d   worst %6.1f ps' % (kind, count, worst[kind] * 1000))
