"""Fan-in cones of the new registers and the changed outputs of a resynthesized netlist.

Usage: eco1_cones.py RELEASE_SYNTH NEW_SYNTH OUTPUT_TCL REGISTERS OUTPUTS

REGISTERS and OUTPUTS are comma-separated name patterns: the registers that the RTL change
adds and the output ports whose logic it changes. Writes a Tcl file that flow/eco1.tcl
sources. Registers of the release and input ports bound the cones; constants come from
tie cells.
"""

import fnmatch
import glob
import os
import re
import sys

SEQUENTIAL = re.compile(r'^(DFF|SDF|DLL|DHL|ASYNC)')
CLOCK_GATE = re.compile(r'^ICG')
TIE = re.compile(r'^TIE(HI|LO)')


def lef_directions():
    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lef')
    directions = {}
    for path in glob.glob(os.path.join(platform, '*.lef')):
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == 'PIN' and master:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and master and pin:
                    directions[master][pin] = words[1].rstrip(';').lower()
                elif words[0] == 'END' and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def signal_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, ports as {name: direction}."""
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, width, name in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\?\S+)\s*;', text, re.M):
        name = signal_name(name)
        if width:
            high, low = map(int, re.findall(r'\d+', width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports['%s[%d]' % (name, bit)] = direction
        else:
            ports[name] = direction
    aliases = {}
    for left, right in re.findall(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;', text, re.M):
        aliases[signal_name(left)] = signal_name(right)
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', body):
            if net.strip():
                pins[pin] = signal_name(net)
        instances[signal_name(name)] = (master, pins)
    return instances, ports, aliases


def constant_value(instances, drivers, net):
    """The tie level behind a net through buffers, or None."""
    while net in drivers and drivers[net][0] is not None:
        master, pins = instances[drivers[net][0]]
        if TIE.match(master):
            return master[3:5]
        if not master.startswith('BUF'):
            return None
        net = pins['A']
    return None


def main():
    release_path, new_path, output_path, register_list, port_list = sys.argv[1:6]
    register_patterns = register_list.split(',')
    port_patterns = port_list.split(',')
    directions = lef_directions()

    release, _, _ = read_netlist(release_path)
    instances, ports, aliases = read_netlist(new_path)
    if aliases:
        raise SystemExit('eco1_cones: assign statements in %s are not handled: %s' % (new_path, sorted(aliases)[:5]))

    release_registers = {name for name, (master, _) in release.items() if SEQUENTIAL.match(master)}
    registers = {name for name, (master, _) in instances.items() if SEQUENTIAL.match(master)}
    added = registers - release_registers
    new_registers = sorted(r for r in added if any(fnmatch.fnmatchcase(r, p) for p in register_patterns))
    unmatched = [p for p in register_patterns if not any(fnmatch.fnmatchcase(r, p) for r in new_registers)]
    if unmatched:
        raise SystemExit('eco1_cones: no new register matches %s' % unmatched)

    # A register that only the new netlist has outside the change is a bit that synthesis
    # merged with an equal one in the release and kept apart this time. The release's logic
    # stays, and the comparison with the new netlist matches the two as merged registers.
    for name in sorted(added - set(new_registers)):
        print('eco1_cones: %s is new in the netlist but not in the change, left out' % name)
    lost = sorted(release_registers - registers)
    if lost:
        raise SystemExit('eco1_cones: registers of the release are missing: %s' % lost[:10])
    if not new_registers:
        raise SystemExit('eco1_cones: no new register')

    # driver of every net
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise SystemExit('eco1_cones: no LEF view of %s' % master)
        for pin, net in pins.items():
            if directions[master].get(pin) == 'output':
                if net in drivers:
                    raise SystemExit('eco1_cones: %s has two drivers' % net)
                drivers[net] = (name, pin)
    for port, direction in ports.items():
        if direction == 'input':
            drivers[port] = (None, port)

    release_drivers = {}
    for name, (master, pins) in release.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == 'output':
                release_drivers[net] = (name, pin)

    copied = set()
    boundary = {}
    clock_roots = {}

    def clock_source(net):
        while True:
            if net in ports:
                return net
            driver = drivers.get(net)
            if driver is None or driver[0] is None:
                raise SystemExit('eco1_cones: clock net %s has no source' % net)
            master = instances[driver[0]][0]
            if not master.startswith('BUF'):
                raise SystemExit('eco1_cones: clock net %s comes from %s' % (net, master))
            net = instances[driver[0]][1]['A']

    def trace(net):
        if net in boundary or net in traced:
            return
        traced.add(net)
        if net in ports and ports[net] == 'input':
            boundary[net] = ('port', net, '')
            return
        driver = drivers.get(net)
        if driver is None:
            raise SystemExit('eco1_cones: %s has no driver' % net)
        name, pin = driver
        master, pins = instances[name]
        if SEQUENTIAL.match(master) and name in release_registers:
            boundary[net] = ('register', name, pin)
            return
        if TIE.match(master):
            boundary[net] = ('constant', master, pin)
            return
        copied.add(name)
        if SEQUENTIAL.match(master):
            return
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) != 'input':
                continue
            if CLOCK_GATE.match(master) and input_pin == 'CLK':
                clock_roots[name] = clock_source(input_net)
                continue
            trace(input_net)

    traced = set()

    # new registers: data cones, and their clock gates or clock ports
    for name in new_registers:
        copied.add(name)
        master, pins = instances[name]
        for pin, net in pins.items():
            if directions[master].get(pin) != 'input':
                continue
            if pin == 'CLK':
                source = drivers.get(net)
                if source and source[0] is not None and CLOCK_GATE.match(instances[source[0]][0]):
                    trace(net)
                else:
                    clock_roots[name] = clock_source(net)
                continue
            trace(net)

    # changed outputs
    roots = []
    for port in sorted(ports):
        if ports[port] != 'output' or not any(fnmatch.fnmatchcase(port, p) for p in port_patterns):
            continue
        driver = drivers.get(port)
        if driver is None:
            raise SystemExit('eco1_cones: output %s has no driver' % port)
        value = constant_value(instances, drivers, port)
        if value is not None and value == constant_value(release, release_drivers, port):
            continue
        trace(port)
        roots.append(port)
    if not roots:
        raise SystemExit('eco1_cones: no output matches %s' % port_patterns)

    # every net of a copied cell is internal unless it is a boundary
    with open(output_path, 'w') as out:
        out.write('# written by flow/eco1_cones.py from %s and %s\n' % (release_path, new_path))
        out.write('set eco_new_registers {%s}\n' % ' '.join('{%s}' % n for n in new_registers))
        out.write('set eco_outputs {%s}\n' % ' '.join('{%s}' % p for p in roots))
        out.write('set eco_cells {\n')
        for name in sorted(copied):
            master, pins = instances[name]
            connections = ' '.join('%s {%s}' % (pin, net) for pin, net in sorted(pins.items()))
            out.write('  {{%s} %s {%s}}\n' % (name, master, connections))
        out.write('}\n')
        out.write('set eco_boundary {\n')
        for net in sorted(boundary):
            kind, source, pin = boundary[net]
            out.write('  {{%s} %s {%s} {%s}}\n' % (net, kind, source, pin))
        out.write('}\n')
        out.write('set eco_clock_roots {\n')
        for name in sorted(clock_roots):
            out.write('  {{%s} %s}\n' % (name, clock_roots[name]))
        out.write('}\n')

    kinds = {}
    for name in copied:
        master = instances[name][0]
        kind = 'register' if SEQUENTIAL.match(master) else 'clock gate' if CLOCK_GATE.match(master) else 'logic'
        kinds[kind] = kinds.get(kind, 0) + 1
    print('eco1_cones: %d new registers, %d outputs, %d cells to copy (%s), %d boundary nets (%s)' % (
        len(new_registers), len(roots), len(copied),
        ', '.join('%s %d' % item for item in sorted(kinds.items())), len(boundary),
        ', '.join('%s %d' % (k, sum(1 for v in boundary.values() if v[0] == k))
                  for k in ('register', 'port', 'constant'))))


if __name__ == '__main__':
    main()
