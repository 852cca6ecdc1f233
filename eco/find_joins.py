#!/usr/bin/env python3
"""Find the nets of a routed netlist that the write-through ECO joins.

usage: find_joins.py NETLIST LIB_DIR OUT.tcl NEW_NETLIST

Every register output, macro output and input port gets random words, every
combinational cell is evaluated from its Liberty function, and each net's
signature is compared with the signature of a wanted function of named
registers. A net whose signature equals the function (or its complement) is
a candidate; each candidate is then proved over every combination of the
sources that the function reads, and among those proved the one with the fewest
loads is taken. The result is written as
Tcl for the ECO stage. A wanted function that no net carries, or a cell whose
function cannot be read, stops the script.

The synthesized netlist of the patched RTL (NEW_NETLIST) gives the names of the
new registers, which the spare flops that hold them take, so that equivalence
pairs them by name.
"""

import gzip
import glob
import re
import sys

import numpy as np

WORDS = 64
rng = np.random.default_rng(20261221)


# Liberty functions of the kit's combinational cells
def read_functions(lib_dir):
    functions = {}
    sequential = set()
    for path in sorted(glob.glob(lib_dir + '/asap7sc7p5t_*_SS_*.lib*')):
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text):
            name = cell_match.group(1)
            start = cell_match.end()
            end = text.find('\n  cell (', start)
            body = text[start:end if end > 0 else len(text)]
            if re.search(r'\b(ff|latch|clock_gating_integrated_cell)\s*\(', body) or 'statetable' in body:
                sequential.add(name)
                continue
            outputs = {}
            for pin_match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = body[pin_match.end():pin_match.end() + 400]
                function = re.match(r'[^}]*?function\s*:\s*"([^"]+)"', pin_body, re.S)
                if re.search(r'direction\s*:\s*output', pin_body) and function:
                    outputs[pin_match.group(1)] = function.group(1)
            functions[name] = outputs
    return functions, sequential


def to_python(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    expression = re.sub(r'\b1\b', 'ONES', re.sub(r'\b0\b', 'ZEROS', expression))
    return expression


# Gate-level netlist: instances with their pin connections, and assigns
def read_netlist(path):
    text = open(path).read()
    module = text[text.index('module '):]
    assigns = re.findall(r'assign\s+(\S+)\s*=\s*(\S+?)\s*;', module)
    instances = []
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', module, re.S | re.M):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)', body):
            if net.startswith('{'):
                # a macro's bus, most significant bit first
                bits = [bit.strip() for bit in net.strip('{}').split(',')]
                for index, bit in enumerate(reversed(bits)):
                    pins['%s[%d]' % (pin, index)] = bit
            else:
                pins[pin] = net.strip()
        instances.append((master, name.lstrip('\\').strip(), pins))
    inputs = []
    for declaration in re.findall(r'^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;', module, re.M):
        high, low, name = declaration
        if high:
            inputs += ['%s[%d]' % (name, bit) for bit in range(int(low), int(high) + 1)]
        else:
            inputs.append(name)
    return instances, assigns, inputs


def main():
    netlist, lib_dir, out_path, new_netlist = sys.argv[1:5]
    functions, sequential = read_functions(lib_dir)
    instances, assigns, inputs = read_netlist(netlist)

    ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
    zeros = np.zeros(WORDS, dtype=np.uint64)
    value = {}
    loads = {}
    drivers = {}
    register_output = {}

    def random_word():
        return rng.integers(0, 2**63, WORDS, dtype=np.uint64) * np.uint64(2) + rng.integers(0, 2, WORDS, dtype=np.uint64)

    for name in inputs:
        value[name] = random_word()

    # Sources: flops, latches, clock gates and macros give random outputs
    combinational = []
    for master, name, pins in instances:
        if master in functions and functions[master]:
            combinational.append((master, name, pins))
            for pin, net in pins.items():
                if pin in functions[master]:
                    drivers[net] = (name, master, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
            continue
        if master in functions:
            continue
        for pin, net in pins.items():
            if pin in ('Q', 'QN', 'GCLK') or master.startswith('fakeram') and pin.startswith('rd_out'):
                if pin in ('Q', 'QN') and master not in sequential:
                    sys.exit('find_joins: %s (%s) is neither combinational nor sequential' % (name, master))
                value[net] = random_word()
                drivers[net] = (name, master, pin)
                register_output[(name, pin)] = net
            else:
                loads.setdefault(net, []).append((name, pin))
    for target, source in assigns:
        loads.setdefault(source, []).append(('assign', target))

    # Evaluate in topological order
    compiled = {}
    order = []
    pending = combinational
    while pending:
        left = []
        for master, name, pins in pending:
            inputs_ready = all(net in value for pin, net in pins.items() if pin not in functions[master])
            if not inputs_ready:
                left.append((master, name, pins))
                continue
            v = {pin: value[net] for pin, net in pins.items() if pin not in functions[master]}
            order.append((master, name, pins))
            for pin, function in functions[master].items():
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile(to_python(function), master, 'eval')
                result = eval(compiled[key], {'v': v, 'ONES': ones, 'ZEROS': zeros})
                if pin in pins:
                    value[pins[pin]] = result
        if len(left) == len(pending):
            sys.exit('find_joins: %d cells in a loop or with undriven inputs, first %s' % (len(left), left[0][1]))
        pending = left
    for target, source in assigns:
        if source in value:
            value[target] = value[source]

    driver_cell = {}
    for cell in order:
        master, name, pins = cell
        for pin, net in pins.items():
            if pin in functions[master]:
                driver_cell[net] = cell
    position = {cell[1]: index for index, cell in enumerate(order)}

    # A register's output net, and whether it carries the complement
    def register_net(name):
        for pin, invert in (('QN', True), ('Q', False)):
            if (name, pin) in register_output:
                return register_output[name, pin], invert
        candidates = [key for key in register_output if key[0].startswith(name + '$') or key[0] == name]
        if len(candidates) != 1:
            sys.exit('find_joins: register %s matches %d instances' % (name, len(candidates)))
        instance, pin = candidates[0]
        return register_output[instance, pin], pin == 'QN'

    # Register values by name (true polarity)
    def register(name):
        for pin, invert in (('QN', True), ('Q', False)):
            for key in ((name, pin),):
                if key in register_output:
                    word = value[register_output[key]]
                    return ~word if invert else word
        candidates = [key for key in register_output if key[0].startswith(name + '$') or key[0] == name]
        if len(candidates) != 1:
            sys.exit('find_joins: register %s matches %d instances' % (name, len(candidates)))
        instance, pin = candidates[0]
        word = value[register_output[(instance, pin)]]
        return ~word if pin == 'QN' else word

    def all_of(words):
        result = ones.copy()
        for word in words:
            result &= word
        return result

    def any_of(words):
        result = zeros.copy()
        for word in words:
            result |= word
        return result

    by_signature = {}
    for net, word in value.items():
        by_signature.setdefault(word.tobytes(), []).append(net)

    def find_all(word):
        return [(net, sense, len(loads.get(net, []))) for sense, signature in (('true', word), ('inverted', ~word))
                for net in by_signature.get(signature.tobytes(), []) if net in drivers]

    def find(label, word, needs_driver=True):
        found = []
        for polarity, signature in (('true', word), ('inverted', ~word)):
            for net in by_signature.get(signature.tobytes(), []):
                if needs_driver and net not in drivers:
                    continue
                found.append((len(loads.get(net, [])), net, polarity))
        if not found:
            sys.exit('find_joins: no net carries %s' % label)
        found.sort()
        return found

    # A candidate found by its signature is proved: its cone must reach only the sources that
    # the wanted function reads, and over every combination of them (at most 12) it must
    # give the function or its complement.
    bit_index = np.arange(WORDS * 64, dtype=np.int64)

    def exhaustive(index):
        bits = ((bit_index >> index) & 1).astype(np.uint64).reshape(WORDS, 64)
        return (bits << np.arange(64, dtype=np.uint64)).sum(axis=1, dtype=np.uint64)

    class Exhaustive:
        def __init__(self):
            self.sources = {}

        def word(self, net, invert):
            if net not in self.sources:
                if len(self.sources) == 12:
                    sys.exit('find_joins: a wanted function reads more than 12 sources')
                self.sources[net] = exhaustive(len(self.sources))
            return ~self.sources[net] if invert else self.sources[net]

        def register(self, name):
            return self.word(*register_net(name))

        def input(self, name):
            return self.word(name, False)

    class Random:
        @staticmethod
        def register(name):
            return register(name)

        @staticmethod
        def input(name):
            return value[name]

    def proved(net, sense, wanted):
        source = Exhaustive()
        target = wanted(source)
        cone, reached, todo, seen = [], set(), [net], set()
        while todo:
            item = todo.pop()
            if item in seen:
                continue
            seen.add(item)
            if item in driver_cell:
                cell = driver_cell[item]
                cone.append(cell)
                master = cell[0]
                todo += [pin_net for pin, pin_net in cell[2].items() if pin not in functions[master]]
                if len(cone) > 20000:
                    return False
            else:
                reached.add(item)
        if not reached <= set(source.sources):
            return False
        levels = dict(source.sources)
        for master, name, pins in sorted(cone, key=lambda cell: position[cell[1]]):
            v = {pin: levels[pin_net] for pin, pin_net in pins.items() if pin not in functions[master]}
            for pin, function in functions[master].items():
                if pin in pins:
                    levels[pins[pin]] = eval(compiled[(master, pin)], {'v': v, 'ONES': ones, 'ZEROS': zeros})
        result = levels[net] if sense == 'true' else ~levels[net]
        return bool(np.array_equal(result, target))

    lines = ['# Nets that the write-through ECO joins, found by find_joins.py from the routed netlist']
    report = []

    def take(key, label, wanted, polarity=None, every=False):
        found = [entry for entry in find(label, wanted(Random)) if polarity in (None, entry[2])]
        good = [entry for entry in found if proved(entry[1], entry[2], wanted)]
        if not good:
            sys.exit('find_joins: %d nets match %s on random values, and none is proved' % (len(found), label))
        count, net, sense = good[0]
        if every:
            nets = ' '.join('{%s}' % entry[1] for entry in good)
            lines.append('dict set joins %s [list %s {%s}]' % (key, sense, nets))
        else:
            lines.append('dict set joins %s [list %s {%s}]' % (key, sense, net))
        report.append('%-18s %-9s %3d loads  %s  (%d of %d proved)' % (key, sense, count, net, len(good), len(found)))

    # Register side of the change
    def address(source, bit):
        return source.register('u_csr.address_q[%d]' % bit)

    def perform(source):
        return (source.register('u_csr.u_request_sync.q') & ~source.register('u_csr.core_ack_q')
                & source.register('sweep_done'))

    take('address_low_zero', 'address_q[9:3] == 0', lambda source: all_of([~address(source, bit) for bit in range(3, 10)]))
    take('address_0', 'address_q[0]', lambda source: address(source, 0))
    take('address_1', 'address_q[1]', lambda source: address(source, 1))
    take('address_2', 'address_q[2]', lambda source: address(source, 2))
    take('write_strobe', 'perform && write_q', lambda source: perform(source) & source.register('u_csr.write_q'))
    take('read_load', 'perform && !write_q', lambda source: perform(source) & ~source.register('u_csr.write_q'))
    take('write_data_0', 'wdata_q[0]', lambda source: source.register('u_csr.wdata_q[0]'))

    def core_reset(source):
        test_mode = source.input('test_mode')
        return (test_mode & ~source.input('rst_n')) | (~test_mode & source.register('u_core_reset.stages[1]'))

    take('core_reset', 'core reset', core_reset, polarity='true', every=True)

    # Bank side: an empty mask of the lookup request, as one net, or as two nets (each
    # for one part of the mask) that the same cell ANDs
    for bank in range(8):
        key = 'bank%d_mask_empty' % bank

        def empty(bits):
            return lambda source: ~any_of([source.register('g_bank[%d].u_bank.lookup_q[%d]' % (bank, 65 + bit))
                                           for bit in bits])

        single = [entry for entry in find_all(empty(range(8))(Random))
                  if entry[2] == 1 and proved(entry[0], entry[1], empty(range(8)))]
        if single:
            net, sense, count = single[0]
            lines.append('dict set joins %s [list single %s {%s}]' % (key, sense, net))
            report.append('%-18s single %-9s %s' % (key, sense, net))
            continue
        pair = None
        for split in range(1, 8):
            low = [entry for entry in find_all(empty(range(split))(Random))
                   if entry[1] == 'true' and entry[2] == 1 and proved(entry[0], 'true', empty(range(split)))]
            high = [entry for entry in find_all(empty(range(split, 8))(Random))
                    if entry[1] == 'true' and entry[2] == 1 and proved(entry[0], 'true', empty(range(split, 8)))]
            for low_net, _, _ in low:
                for high_net, _, _ in high:
                    (low_cell, low_pin), = loads[low_net]
                    (high_cell, high_pin), = loads[high_net]
                    if low_cell == high_cell:
                        pair = (low_net, high_net, low_cell, low_pin, high_pin)
            if pair:
                break
        if not pair:
            sys.exit('find_joins: no proved net or pair of nets carries bank %d mask empty' % bank)
        lines.append('dict set joins %s [list pair {%s} {%s} {%s} %s %s]' % ((key,) + pair))
        report.append('%-18s pair %s %s into %s %s/%s' % ((key,) + pair))

    # Names of the new registers in the patched RTL's synthesis. The mode is the top bit of
    # the 19-bit configuration record.
    new_text = open(new_netlist).read()
    stems = {'control': 'u_csr.cfg[18]'}
    for bank in range(8):
        stems['bank%d_relay' % bank] = 'g_bank[%d].u_bank.write_through_relay_q' % bank
        stems['bank%d_copy' % bank] = 'g_bank[%d].u_bank.write_through_q' % bank
    for key, stem in stems.items():
        found = sorted(set(re.findall(r'\\(' + re.escape(stem) + r'\$\S*)\s', new_text)))
        if len(found) != 1:
            sys.exit('find_joins: %d registers named %s in %s' % (len(found), stem, new_netlist))
        lines.append('dict set register_names %s {%s}' % (key, found[0]))
        report.append('%-18s register  %s' % (key, found[0]))

    with open(out_path, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join('find_joins: ' + line for line in report))


if __name__ == '__main__':
    main()
