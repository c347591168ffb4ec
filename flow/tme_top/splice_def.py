#!/usr/bin/env python3
"""Splice the routed wiring of the patch's nets into the patched DEF.

The patched DEF has every net but the patch's with the start's wiring,
and the patch's nets with none. The scratch DEF has the patch's nets routed
and the rest moved to special nets. The output is the patched DEF with the
entries of the patch's nets taken from the scratch DEF, and no other line
changed.
"""

import argparse
import re
import sys


def fail(message):
    print(f"splice: {message}", file=sys.stderr)
    sys.exit(1)


def net_entries(lines, path):
    """Index of the NETS section: name -> (first line, line after the entry)."""
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        fail(f"{path} has no NETS section")
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            fail(f"{path}:{index + 1}: expected a net, read {lines[index].strip()[:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"{path}: net {match.group(1)} does not end")
        index += 1
        entries[match.group(1)] = (first, index)
    return entries


def normalized_groups(lines):
    """The lines with each entry of the GROUPS section as its sorted members."""
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"GROUPS \d+ ;", line))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END GROUPS"))
    except StopIteration:
        return lines
    groups = []
    text = "".join(lines[start + 1:end])
    for entry in text.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"cannot read the group entry {entry.strip()[:60]}")
        members = []
        properties = []
        for index, word in enumerate(words[2:]):
            if word == "+":
                properties = words[2 + index:]
                break
            members.append(word)
        groups.append((words[1], tuple(sorted(members)), tuple(properties)))
    return lines[:start + 1] + [groups] + lines[end:]


def connections(text):
    """The connection part of an entry, before its first property."""
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--start", required=True, help="the DEF that the ECO started from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        fail(f"{args.nets} lists no nets")
    with open(args.patched) as handle:
        patched = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    patched_nets = net_entries(patched, args.patched)
    routed_nets = net_entries(routed, args.routed)

    # DEF escapes brackets in names
    replace = {}
    unrouted = []
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]")
        if key not in patched_nets:
            fail(f"patch net {name} is not in {args.patched}")
        if key not in routed_nets:
            fail(f"patch net {name} is not among the routed nets of {args.routed}")
        first, after = patched_nets[key]
        old = "".join(patched[first:after])
        if "+ ROUTED" in old:
            fail(f"patch net {name} still has wiring in {args.patched}")
        first_routed, after_routed = routed_nets[key]
        new = "".join(routed[first_routed:after_routed])
        if connections(old) != connections(new):
            fail(f"patch net {name} connects other pins in {args.routed}")
        if "+ ROUTED" not in new:
            if len(connections(new)) > 1:
                fail(f"patch net {name} has no wiring in {args.routed}")
            unrouted.append(name)
        replace[first] = (after, routed[first_routed:after_routed])

    out = []
    index = 0
    while index < len(patched):
        if index in replace:
            after, lines = replace[index]
            out.extend(lines)
            index = after
        else:
            out.append(patched[index])
            index += 1
    # Outside the nets the patched DEF must equal the start. A DEF written
    # from a database that was read from a DEF lists each group's members
    # in another order, so groups are compared as sets, and the output keeps
    # the start's own lines there.
    with open(args.start) as handle:
        start = handle.readlines()
    start_nets = net_entries(start, args.start)
    def bounds(entries):
        return (min(first for first, _ in entries.values()) - 1,
                max(after for _, after in entries.values()))
    def outside(lines, entries):
        first, last = bounds(entries)
        return lines[:first] + lines[last:]
    start_outside = outside(start, start_nets)
    out_outside = outside(out, net_entries(out, args.out))
    if start_outside != out_outside:
        if normalized_groups(start_outside) != normalized_groups(out_outside):
            fail(f"{args.patched} differs from {args.start} outside the NETS section")
        reordered = sum(1 for a, b in zip(start_outside, out_outside) if a != b)
        print(f"splice: {reordered} lines of GROUPS list the same members in another order; "
              f"the start's lines are kept")
        first, last = bounds(net_entries(out, args.out))
        start_first, start_last = bounds(start_nets)
        out = start[:start_first] + out[first:last] + start[start_last:]
    kept = [name for name in start_nets if name not in {n.replace("[", "\\[").replace("]", "\\]") for n in names}]
    out_nets = net_entries(out, args.out)
    for name in kept:
        first, after = start_nets[name]
        first_out, after_out = out_nets[name]
        if start[first:after] != out[first_out:after_out]:
            fail(f"net {name}, outside the patch, differs from {args.start}")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"splice: {len(kept)} other nets equal to the start's, "
          f"{len(replace)} patch nets spliced into {args.out}, "
          f"{len(unrouted)} left with a single pin and no wiring: {' '.join(unrouted) or 'none'}")


if __name__ == "__main__":
    main()
