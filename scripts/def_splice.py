#!/usr/bin/env python3
"""Copy the routing of some nets from one DEF into another whose NETS section lacks it."""
import argparse
import re
import sys


def net_entries(text):
    start = re.search(r'^NETS \d+ ;\s*$', text, re.M)
    end = re.search(r'^END NETS\s*$', text, re.M)
    if not start or not end:
        sys.exit('FAIL no NETS section')
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for chunk in re.split(r'(?m)^(?=\s*- )', body):
        if not chunk.strip():
            continue
        match = re.match(r'\s*- (\S+)', chunk)
        if not match or not chunk.rstrip().endswith(';'):
            sys.exit(f'FAIL unparsed net entry: {chunk[:80]!r}')
        entries[match.group(1)] = chunk
        order.append(match.group(1))
    return start, end, entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    routed = open(args.routed).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    start, end, base_entries, order = net_entries(base)
    _, _, routed_entries, _ = net_entries(routed)

    # DEF escapes brackets in names; the list holds them as the database prints them
    for name in names:
        key = name if name in base_entries else re.sub(r'([\[\]])', r'\\\1', name)
        if key not in base_entries or key not in routed_entries:
            sys.exit(f'FAIL net {name} missing from a DEF')
        if "ROUTED" not in routed_entries[key]:
            sys.exit(f'FAIL net {name} has no routing in {args.routed}')
        base_entries[key] = routed_entries[key]

    body = '\n' + ''.join(base_entries[name] for name in order)
    with open(args.out, 'w') as out:
        out.write(base[:start.end()] + body + base[end.start():])
    print(f'{len(names)} nets spliced into {args.out}')


if __name__ == '__main__':
    main()
