#!/usr/bin/env python3
"""Find the nets of a routed netlist that the write-through ECO joins.

usage: find_joins.py NETLIST LIB_DIR OUT.tcl NEW_NETLIST

Every register output, macro output and input port gets random words, every
combinational cell is evaluated from its Liberty function, and each net's
signature is compared with the signature of a wanted function of named
registers. A net whose signature equals the function (or its complement) is
taken; among several, the one with the fewest loads. The result is written as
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
    pending = combinational
    while pending:
        left = []
        for master, name, pins in pending:
            inputs_ready = all(net in value for pin, net in pins.items() if pin not in functions[master])
            if not inputs_ready:
                left.append((master, name, pins))
                continue
            v = {pin: value[net] for pin, net in pins.items() if pin not in functions[master]}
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

    lines = ['# Nets that the write-through ECO joins, found by find_joins.py from the routed netlist']
    report = []

    def take(key, label, word, polarity=None, every=False):
        found = find(label, word)
        if polarity:
            found = [entry for entry in found if entry[2] == polarity]
            if not found:
                sys.exit('find_joins: no %s net carries %s' % (polarity, label))
        count, net, sense = found[0]
        if every:
            nets = ' '.join('{%s}' % entry[1] for entry in found)
            lines.append('dict set joins %s [list %s {%s}]' % (key, sense, nets))
        else:
            lines.append('dict set joins %s [list %s {%s}]' % (key, sense, net))
        report.append('%-18s %-9s %3d loads  %s  (%d candidates)' % (key, sense, count, net, len(found)))

    # Register side of the change
    address = [register('u_csr.address_q[%d]' % bit) for bit in range(10)]
    low_zero = all_of([~address[bit] for bit in range(3, 10)])
    write_q = register('u_csr.write_q')
    perform = register('u_csr.u_request_sync.q') & ~register('u_csr.core_ack_q') & register('sweep_done')
    take('address_low_zero', 'address_q[9:3] == 0', low_zero)
    take('address_0', 'address_q[0]', address[0])
    take('address_1', 'address_q[1]', address[1])
    take('address_2', 'address_q[2]', address[2])
    take('write_strobe', 'perform && write_q', perform & write_q)
    take('read_load', 'perform && !write_q', perform & ~write_q)
    take('write_data_0', 'wdata_q[0]', register('u_csr.wdata_q[0]'))
    test_mode = value['test_mode']
    core_reset = (test_mode & ~value['rst_n']) | (~test_mode & register('u_core_reset.stages[1]'))
    take('core_reset', 'core reset', core_reset, polarity='true', every=True)

    # Bank side: an empty mask of the lookup request, as one net, or as two nets (each
    # for one half of the mask) that the same cell ANDs
    for bank in range(8):
        key = 'bank%d_mask_empty' % bank
        mask = [register('g_bank[%d].u_bank.lookup_q[%d]' % (bank, bit)) for bit in range(65, 73)]
        single = [entry for entry in (find_all(~any_of(mask))) if entry[2] == 1]
        if single:
            net, sense, count = single[0]
            lines.append('dict set joins %s [list single %s {%s}]' % (key, sense, net))
            report.append('%-18s single %-9s %s' % (key, sense, net))
            continue
        pair = None
        for split in range(1, 8):
            low = [entry for entry in find_all(~any_of(mask[:split])) if entry[1] == 'true' and entry[2] == 1]
            high = [entry for entry in find_all(~any_of(mask[split:])) if entry[1] == 'true' and entry[2] == 1]
            for low_net, _, _ in low:
                for high_net, _, _ in high:
                    (low_cell, low_pin), = loads[low_net]
                    (high_cell, high_pin), = loads[high_net]
                    if low_cell == high_cell:
                        pair = (low_net, high_net, low_cell, low_pin, high_pin)
            if pair:
                break
        if not pair:
            sys.exit('find_joins: no net or pair of nets carries bank %d mask empty' % bank)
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
