#!/usr/bin/env python3
"""Write the functional patch of the metal fix as Tcl lists for the layout step."""
import argparse
import json


def word(text):
    text = str(text)
    if any(c in text for c in '{}\\'):
        raise SystemExit(f"metal fix: name {text!r} can't be quoted")
    return '{' + text + '}'


def signal(value):
    if 'net' in value:
        return '{net {' + ' '.join(word(net) for net in value['net']) + '}}'
    if 'gate' in value:
        return '{gate ' + word(value['gate']) + '}'
    if 'register' in value:
        return '{register ' + word(value['register']) + '}'
    if 'const' in value:
        return '{const ' + str(int(value['const'])) + '}'
    raise SystemExit(f"metal fix: signal {value!r} has no known kind")


def pins(inputs):
    return '{' + ' '.join(word(pin) + ' ' + signal(value) for pin, value in sorted(inputs.items())) + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patch', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    patch = json.load(open(args.patch))

    lines = ['set patch_gates {']
    for gate in patch['gates']:
        lines.append('    {' + ' '.join([word(gate['name']), word(gate['cell']), pins(gate['inputs']),
                                          word(gate['output_pin'])]) + '}')
    lines.append('}')
    lines.append('set patch_registers {')
    for register in patch['registers']:
        lines.append('    {' + ' '.join([word(register['name']), pins(register['inputs']),
                                          '{' + ' '.join(word(name) for name in register['clock_like']) + '}'])
                     + '}')
    lines.append('}')
    lines.append('set patch_endpoints {')
    for endpoint in patch['endpoints']:
        lines.append('    {' + ' '.join([word(endpoint['instance']), word(endpoint['pin']), word(endpoint['old_net']),
                                          signal(endpoint['signal'])]) + '}')
    lines.append('}')
    if patch.get('outputs'):
        raise SystemExit('metal fix: a patch that changes a port is not a metal-only change')
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
