#!/usr/bin/env python3
"""Changed cone of a functional ECO, taken from the resynthesized netlist.

Writes a Tcl file for the ECO stage: the register pins whose logic changed,
and the gates and nets that drive them in the new netlist, with every leaf
named by the register or port that drives it.
"""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DLL|DHL|fakeram|tme_matcher)')


def read_directions(lef_files):
    outputs = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin and words[1].startswith('OUTPUT'):
                    outputs[macro].add(pin)
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and the module's ports."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    inputs, outputs = set(), set()
    instances = {}
    order = []
    statement = re.compile(r'\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S)
    body = text[text.index(';') + 1:text.rindex('endmodule')]
    for item in body.split(';\n'):
        item = item.strip()
        if not item:
            continue
        words = item.split(None, 1)
        if words[0] in ('input', 'output', 'inout'):
            declaration = words[1]
            width = re.match(r'\[(\d+):(\d+)\]\s*(.*)', declaration)
            target = inputs if words[0] == 'input' else outputs
            if width:
                high, low, name = int(width.group(1)), int(width.group(2)), width.group(3).strip()
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add(f'{name}[{bit}]')
            else:
                target.add(declaration.strip())
            continue
        if words[0] == 'wire':
            continue
        if words[0] == 'assign':
            sys.exit(f'eco_cone: assign statements are not handled: {item[:80]}')
        match = statement.match(item + ');' if not item.endswith(')') else item + ';')
        if not match:
            sys.exit(f'eco_cone: unparsed statement: {item[:80]}')
        master, name, pins = match.groups()
        name = name[1:] if name.startswith('\\') else name
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)', pins):
            net = net.strip()
            connections[pin] = net[1:] if net.startswith('\\') else net
        instances[name] = (master, connections)
        order.append(name)
    return instances, order, inputs, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--source', nargs='+', required=True, help='register groups (* as wildcard) that the changed logic joins')
    parser.add_argument('--prefix', required=True, help='name prefix of the new gates and nets')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    outputs_of = read_directions(arguments.lef)
    instances, order, inputs, outputs = read_netlist(arguments.netlist)

    driver = {}
    loads = {}
    for name in order:
        master, connections = instances[name]
        if master not in outputs_of:
            sys.exit(f'eco_cone: no LEF for {master}')
        for pin, net in connections.items():
            if pin in outputs_of[master]:
                if net in driver:
                    sys.exit(f'eco_cone: net {net} has two drivers')
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def sequential(name):
        return bool(SEQUENTIAL.match(instances[name][0]))

    # Sources: each pattern names a group of registers, and the changed
    # endpoints are those that every group reaches
    def matching(source):
        pattern = re.compile('^' + re.escape(source).replace(r'\*', '.*') + '$')
        names = [name for name in order if sequential(name) and pattern.match(name)]
        if not names:
            sys.exit(f'eco_cone: no register matches {source}')
        return names

    def reached(names):
        found = set()
        seen = set()
        frontier = [net for name in names for pin, net in instances[name][1].items()
                    if pin in outputs_of[instances[name][0]]]
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                if sequential(name):
                    found.add((name, pin))
                else:
                    master, connections = instances[name]
                    frontier.extend(n for p, n in connections.items() if p in outputs_of[master])
        return found, seen

    groups = [matching(source) for source in arguments.source]
    sources = [name for group in groups for name in group]
    sinks = None
    for group in groups:
        found, seen = reached(group)
        sinks = found if sinks is None else sinks & found
    common_nets = set.intersection(*(reached(group)[1] for group in groups))
    if common_nets & outputs:
        sys.exit(f'eco_cone: the change reaches output ports without a register: {sorted(common_nets & outputs)[:4]}')
    if not sinks:
        sys.exit('eco_cone: the sources reach no register together')
    for name, pin in sinks:
        if instances[name][0].startswith(('ICG', 'fakeram', 'tme_matcher')):
            sys.exit(f'eco_cone: the change reaches {name}/{pin}, which the stage does not handle')

    # Backward from the endpoints to registers and ports: the cone
    cone = []
    in_cone = set()
    leaves = {}
    frontier = [instances[name][1][pin] for name, pin in sorted(sinks)]
    visited = set()
    while frontier:
        net = frontier.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in inputs:
            leaves[net] = ('port', net)
            continue
        if net not in driver:
            sys.exit(f'eco_cone: net {net} has no driver')
        name, pin = driver[net]
        if sequential(name):
            leaves[net] = ('register', name, pin)
            continue
        if name not in in_cone:
            in_cone.add(name)
            master, connections = instances[name]
            frontier.extend(n for p, n in connections.items() if p not in outputs_of[master])
    cone = [name for name in order if name in in_cone]

    # New names, in netlist order
    cell_names = {name: f'{arguments.prefix}cell_{index}' for index, name in enumerate(cone)}
    internal = sorted({net for name in cone for net in instances[name][1].values() if net not in leaves},
                      key=lambda net: (len(net), net))
    net_names = {net: f'{arguments.prefix}net_{index}' for index, net in enumerate(internal)}

    def reference(net):
        if net in net_names:
            return f'{{net {net_names[net]}}}'
        leaf = leaves[net]
        if leaf[0] == 'port':
            return f'{{port {{{leaf[1]}}}}}'
        return f'{{register {{{leaf[1]}}} {leaf[2]}}}'

    with open(arguments.out, 'w') as tcl:
        tcl.write(f'# Generated by flow/tme_top/eco_cone.py from {arguments.netlist}; do not edit\n')
        tcl.write(f'set eco_sources {{{" ".join("{" + s + "}" for s in sources)}}}\n')
        tcl.write('set eco_sinks {\n')
        for name, pin in sorted(sinks):
            tcl.write(f'  {{{{{name}}} {pin} {reference(instances[name][1][pin])}}}\n')
        tcl.write('}\n')
        tcl.write('set eco_nets {\n')
        for net in internal:
            tcl.write(f'  {net_names[net]}\n')
        tcl.write('}\n')
        tcl.write('set eco_cells {\n')
        for name in cone:
            master, connections = instances[name]
            pins = ' '.join(f'{{{pin} {reference(net)}}}' for pin, net in sorted(connections.items()))
            tcl.write(f'  {{{cell_names[name]} {master} {{{pins}}}}}\n')
        tcl.write('}\n')
    print(f'eco_cone: {len(sources)} sources, {len(sinks)} changed register pins, '
          f'{len(cone)} gates, {len(internal)} nets, {len(leaves)} leaves '
          f'({sum(1 for leaf in leaves.values() if leaf[0] == "port")} ports)')


if __name__ == '__main__':
    main()
