#!/usr/bin/env python3
"""Run a command and report the peak memory of its process tree and of the machine."""
import argparse
import os
import subprocess
import sys
import time


def children_map():
    parents = {}
    for entry in os.listdir('/proc'):
        if not entry.isdigit():
            continue
        try:
            with open(f'/proc/{entry}/stat') as stat:
                fields = stat.read().rsplit(')', 1)[1].split()
            parents.setdefault(int(fields[1]), []).append(int(entry))
        except (OSError, IndexError):
            continue
    return parents


def tree(root):
    parents = children_map()
    found = [root]
    index = 0
    while index < len(found):
        found.extend(parents.get(found[index], []))
        index += 1
    return found


# Proportional set size, so that pages shared by several processes are counted once
def pss_kib(pid):
    try:
        with open(f'/proc/{pid}/smaps_rollup') as rollup:
            for line in rollup:
                if line.startswith('Pss:'):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def machine_used_kib():
    values = {}
    with open('/proc/meminfo') as meminfo:
        for line in meminfo:
            name, value = line.split(':')
            values[name] = int(value.split()[0])
    return values['MemTotal'] - values['MemAvailable']


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--samples', required=True, help='file for one line per sample')
    parser.add_argument('--interval', type=float, default=2.0)
    parser.add_argument('command', nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if not args.command:
        parser.error('no command given')
    if args.command[0] == '--':
        args.command = args.command[1:]

    start = time.time()
    process = subprocess.Popen(args.command)
    peak_tree = (0, 0.0)
    peak_machine = (0, 0.0)
    with open(args.samples, 'w') as samples:
        samples.write('seconds tree_mib machine_mib processes\n')
        while process.poll() is None:
            pids = tree(process.pid)
            used = sum(pss_kib(pid) for pid in pids)
            machine = machine_used_kib()
            now = time.time() - start
            peak_tree = max(peak_tree, (used, now))
            peak_machine = max(peak_machine, (machine, now))
            samples.write(f'{now:.0f} {used // 1024} {machine // 1024} {len(pids)}\n')
            samples.flush()
            time.sleep(args.interval)
    elapsed = time.time() - start
    print(f'exit {process.returncode} after {elapsed:.0f} s; peak of the command {peak_tree[0] / 1048576:.2f} GiB '
          f'at {peak_tree[1]:.0f} s; peak of the machine {peak_machine[0] / 1048576:.2f} GiB at {peak_machine[1]:.0f} s',
          file=sys.stderr)
    return process.returncode


if __name__ == '__main__':
    sys.exit(main())
