#!/usr/bin/env python3
"""Scenario file from a rumur counterexample trace"""

import argparse
import re
import sys

RULE = re.compile(r'^Rule "([^"]+)"(.*) fired\.$')
PARAM = re.compile(r'(\w+): (\w+)')
ASSIGN = re.compile(r'^([\w\[\]\.]+):(.*)$')

END = {'0': 'A', '1': 'B'}


# read the trace
def parse(text):
    steps = []
    state = {}
    failure = None
    current = None
    waiting_for_failure = False
    for line in text.splitlines():
        line = line.strip()
        if 'error trace for the error' in line:
            waiting_for_failure = True
        elif waiting_for_failure and line:
            failure = line.split(': ')[-1]
            waiting_for_failure = False
        elif line.startswith('Startstate'):
            current = ('start', {})
        elif RULE.match(line):
            match = RULE.match(line)
            steps.append((current[0], current[1], dict(state)))
            current = (match.group(1), dict(PARAM.findall(match.group(2))))
        elif line.startswith('End of the error trace'):
            steps.append((current[0], current[1], dict(state)))
            current = None
        elif current is not None:
            match = ASSIGN.match(line)
            if match:
                state[match.group(1)] = match.group(2).strip()
    return steps, failure


# link frames
def frame(state, channel, slot, id_mod):
    prefix = 'chan[%s].slot[%d].' % (channel, slot)
    kind = state.get(prefix + 'kind')
    field = lambda name: state.get(prefix + name)
    if kind == 'DATA':
        return 'DATA seq=%s' % field('seq')
    if kind == 'CTRL':
        return 'IDLE ack=%s limit=%s ready=%d retx=%d' % (
            field('seq'), field('limit'), field('ready') == 'true', field('retx') == 'true')
    if kind == 'MARK':
        return 'TS1 id=%d' % (int(field('id')) % id_mod)
    if kind == 'START':
        return 'TS2 id=%d echo=%d' % (int(field('tag')) % id_mod, int(field('id')) % id_mod)
    return kind


def link_lines(steps, id_mod):
    lines = []
    previous = steps[0][2]
    for channel in ('0', '1'):
        for slot in range(int(previous.get('chan[%s].count' % channel, '0'))):
            lines.append('# %s sends %s' % (END[channel], frame(previous, channel, slot, id_mod)))
    for name, params, after in steps[1:]:
        end = params.get('e')
        removed = {'0': 0, '1': 0}
        if name == 'deliver':
            removed[end] = 1
            lines.append('pass %s' % END[end])
        elif name == 'lose or corrupt a frame':
            removed[end] = 1
            lines.append('corrupt %s %s' % (END[end], params['position']))
        elif name == 'link down':
            lines.append('down %s' % END[end])
        elif name == 'training timeout':
            lines.append('train-timeout %s' % END[end])
        elif name == 'submit a record':
            lines.append('submit A')
        elif name == 'replay timeout':
            lines.append('replay-timeout A')
        elif name == 'core drains the FIFO':
            lines.append('read B')
        elif name == 'core enters reset':
            lines.append('reset B assert')
        elif name == 'core leaves reset':
            lines.append('reset B release')

        # frames put on the wire by this step
        for channel in ('0', '1'):
            before_count = int(previous.get('chan[%s].count' % channel, '0'))
            after_count = int(after.get('chan[%s].count' % channel, '0'))
            added = after_count - before_count + removed[channel]
            for slot in range(after_count - added, after_count):
                lines.append('# %s sends %s' % (END[channel], frame(after, channel, slot, id_mod)))
        previous = after
    return lines


# stage-close events
CLOSE_EVENTS = {
    'write-back ends': 'writeback {n}',
    'x filter sends its record': 'x-record {n} {l}',
    'x filter closes': 'x-close {n} {l}',
    'y filter sends its home record': 'y-record {n}',
    'y filter forwards an x receipt': 'y-forward {n}',
    'y filter closes': 'y-close {n}',
    'trailer': 'trailer {n}',
    'watchdog': 'watchdog {n}',
    'link delivers': 'deliver N0 +x',
    'link goes down': 'down N0 +x',
    'link retrained': 'up N0 +x',
    'neighbor sends a record two steps ahead': 'stray N0 +x',
    'supervisor breaks a new bank': '# N1 supervisor breaks the -x face of a new bank',
}

X_LINK = {'0': '-x', '1': '+x'}


def close_lines(steps):
    lines = []
    for name, params, after in steps[1:]:
        if name == 'done':
            continue
        node = 'N%s' % params['n'] if 'n' in params else ''
        link = X_LINK.get(params.get('l', ''), '')
        lines.append(CLOSE_EVENTS[name].format(n=node, l=link))
    return lines


# pipeline cycles
PIPELINE_EVENTS = {
    'peer receives a frame': 'peer-receive',
    'peer sends a header': 'peer-header',
    'wire loses a frame': 'lose A',
    'back wire loses a header': 'lose B',
    'peer core reads': 'read B',
}


def pipeline_lines(steps, failed):
    lines = []
    last = len(steps) - 1
    for index, (name, params, after) in enumerate(steps[1:], 1):
        if name == 'cycle':
            before = steps[index - 1][2]
            if before.get('frame_start') == 'true':
                if after.get('data') == 'true':
                    lines.append('# A starts DATA seq=%s' % after.get('sending.seq'))
                else:
                    lines.append('# A starts IDLE')
            lines.append('cycle header=%d offer=%d timeout=%d close=%d soon=%d' % tuple(
                params.get(key) == 'true' for key in ('header', 'offer', 'timeout', 'close', 'soon')))
            # the sender registers after the cycle, except after the step that failed
            if not (failed and index == last):
                lines.append('# model base=%s next=%s pointer=%s limit=%s' % tuple(
                    after.get(key) for key in ('base', 'next', 'pointer', 'limit')))
        else:
            lines.append(PIPELINE_EVENTS[name])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('trace')
    parser.add_argument('--model', choices=('link', 'pipeline', 'close'), required=True)
    parser.add_argument('--title', required=True)
    parser.add_argument('--found', required=True, help='model variant that produced the trace')
    parser.add_argument('--expect', action='append', default=[])
    parser.add_argument('--id-mod', type=int, default=2)
    args = parser.parse_args()

    steps, failure = parse(open(args.trace).read())
    if not steps:
        sys.exit('no counterexample trace in %s' % args.trace)

    print('# %s' % args.title)
    print('# found with %s: %s' % (args.found, failure or 'unknown failure'))
    print('model %s' % args.model)
    if args.model == 'link':
        body = link_lines(steps, args.id_mod)
    elif args.model == 'pipeline':
        body = pipeline_lines(steps, failure is not None)
    else:
        body = close_lines(steps)
    for line in body:
        print(line)
    for line in args.expect or ['pass']:
        print('expect %s' % line)


if __name__ == '__main__':
    main()
