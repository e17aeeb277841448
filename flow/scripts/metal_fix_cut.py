#!/usr/bin/env python3
"""Cut a routed net's wires back from the pins that it loses in a metal-only change.

A net that loses a pin keeps its wires but for the piece that served only that pin: the
shapes on the pin, and from there every dangling shape on the changeable layers back to
the point where the wires branch to another pin. A shape on a held layer stays, and so
does the changeable shape under a held via, so that no held mask changes; what is left
of a dead branch above the changeable layers stays in place, joined to the net.

Input, from the layout session: the DEF with the nets' wires, and a table of lines
    WIDTH layer width
    VIA name bottom_layer top_layer
    VIABOX name layer x1 y1 x2 y2   (a via's shapes, about its origin)
    PIN net lost|kept layer x1 y1 x2 y2
Output: the kept wiring of each net that could be cut, as lines
    NET name / PATH layer / POINT x y [ext] / VIA name / RECT dx1 dy1 dx2 dy2 / END
which the session encodes again, and a report. Where what is left joins fewer than two
pins, it is cut from its last pin too, and the rest on the held layers goes out as a
piece of its own (FLOAT name, then a line JOIN via x y for each via taken away from under
it), which the session holds apart while the net is routed anew; the final step puts it
back on the net and joins it to the new route with such a via where the route passes
under it. A net that can't be cut so that every kept pin stays joined is left out and
named in the report, and the session routes it anew.
"""
import argparse
import re
import sys
from collections import defaultdict


class Element:
    """One shape of a net's wiring: a segment, a via or a rectangle."""

    def __init__(self, kind, layer, points, via=None, rect=None, ext=None, width=None):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.via = via
        self.rect = rect
        self.ext = ext
        self.width = width

    def layers(self, vias):
        return list(vias[self.via]['boxes']) if self.kind == 'via' else [self.layer]

    def boxes(self, layer, vias, widths):
        """Shapes of the element on a layer, as drawn."""
        x, y = self.points[0]
        if self.kind == 'rect':
            dx1, dy1, dx2, dy2 = self.rect
            return [(x + dx1, y + dy1, x + dx2, y + dy2)]
        if self.kind == 'via':
            return [(x + x1, y + y1, x + x2, y + y2) for x1, y1, x2, y2 in vias[self.via]['boxes'].get(layer, [])]
        half = widths[layer] // 2
        xs = [p[0] for p in self.points]
        ys = [p[1] for p in self.points]
        return [(min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)]


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


POINT = re.compile(r'\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+(-?\d+))?\s*\)')


def parse_wiring(text, vias, widths):
    """Elements of the wiring of one net, from '+ ROUTED' to the end of its statement."""
    elements = []
    for statement in re.split(r'\s+(?=NEW\s)', ' '.join(text.split())):
        tokens = statement.split()
        if tokens[0] in ('+', 'NEW'):
            tokens = tokens[2:] if tokens[0] == '+' else tokens[1:]
        layer = tokens.pop(0)
        rest = ' '.join(tokens)
        last = None
        position = 0
        while position < len(rest):
            if rest[position] == ' ':
                position += 1
                continue
            match = POINT.match(rest, position)
            if match:
                x = last[0] if match.group(1) == '*' else int(match.group(1))
                y = last[1] if match.group(2) == '*' else int(match.group(2))
                ext = int(match.group(3)) if match.group(3) else None
                if last is not None and (x, y) != last:
                    if layer not in widths:
                        raise ValueError(f"no width for layer {layer}")
                    elements.append(Element('segment', layer, [last, (x, y)]))
                elif last is not None:
                    raise ValueError(f"repeated point in '{statement}'")
                last = (x, y)
                if ext is not None:
                    raise ValueError(f"point with an extension in '{statement}'")
                position = match.end()
                continue
            match = re.compile(r'RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)').match(rest, position)
            if match:
                if last is None:
                    raise ValueError(f"rectangle without a point in '{statement}'")
                elements.append(Element('rect', layer, [last], rect=tuple(int(v) for v in match.groups())))
                position = match.end()
                continue
            match = re.compile(r'(\S+)').match(rest, position)
            name = match.group(1)
            if name not in vias and name in widths:
                raise ValueError(f"wire attribute '{name}' in '{statement}'")
            if name not in vias or last is None:
                raise ValueError(f"unknown item '{name}' in '{statement}'")
            if not vias[name]['boxes']:
                raise ValueError(f"via {name} has no shapes")
            bottom, top = vias[name]['bottom'], vias[name]['top']
            if layer not in (bottom, top):
                raise ValueError(f"via {name} on layer {layer} in '{statement}'")
            elements.append(Element('via', None, [last], via=name))
            layer = top if layer == bottom else bottom
            position = match.end()
    return elements


def net_wiring(path, names):
    """Text of each named net's wiring in a DEF."""
    found = {}
    inside = False
    current = None
    lines = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            if current is None and line.lstrip().startswith('- '):
                name = line.split()[1]
                current = name if name in names else ''
                lines = []
            if current is not None:
                lines.append(line)
                if line.rstrip().endswith(';'):
                    if current:
                        text = ''.join(lines)
                        start = text.find('+ ROUTED')
                        if start >= 0:
                            wiring = text[start:].rstrip().rstrip(';')
                            if re.search(r'\s\+\s', wiring.replace('+ ROUTED', '', 1)):
                                raise ValueError(f"net {current} has attributes after its wires")
                            found[current] = wiring
                    current = None
    return found


def touches(element, layer, box, vias, widths):
    return layer in element.layers(vias) and any(touch(own, box) for own in element.boxes(layer, vias, widths))


def neighbours(elements, vias, widths):
    """Pairs of elements whose shapes touch on a layer."""
    by_layer = defaultdict(list)
    for index, element in enumerate(elements):
        for layer in element.layers(vias):
            by_layer[layer].append(index)
    linked = defaultdict(set)
    for layer, members in by_layer.items():
        for i in members:
            for j in members:
                if i < j and any(touch(a, b) for a in elements[i].boxes(layer, vias, widths)
                                 for b in elements[j].boxes(layer, vias, widths)):
                    linked[i].add(j)
                    linked[j].add(i)
    return linked


def pins_touched(elements, vias, widths, pins):
    """Indices of the pins that some element touches."""
    touched = set()
    for number, (layer, box) in enumerate(pins):
        if any(touches(element, layer, box, vias, widths) for element in elements):
            touched.add(number)
    return touched


def cut(elements, vias, widths, lost, kept, changeable):
    """Kept elements, the vias where a floating rest may be joined again, and a note; or
    None, None and the reason."""
    linked = neighbours(elements, vias, widths)
    removed = set()
    for index, element in enumerate(elements):
        for layer, box in lost:
            if touches(element, layer, box, vias, widths):
                if not set(element.layers(vias)) <= changeable:
                    return None, None, f"a shape on a held layer touches a lost pin ({element.via or element.layer})"
                removed.add(index)
    if not removed:
        return None, None, "no shape touches a lost pin"
    kept_touch = {}
    for index, element in enumerate(elements):
        kept_touch[index] = any(touches(element, layer, box, vias, widths) for layer, box in kept)
    trim(elements, vias, linked, removed, kept_touch, changeable)
    remaining = [element for index, element in enumerate(elements) if index not in removed]
    # what is left must be one piece, and reach every kept pin that the wires reached
    before = pins_touched(elements, vias, widths, kept)
    after = pins_touched(remaining, vias, widths, kept)
    if before != after:
        return None, None, f"{len(before - after)} kept pins lose their wires"
    if len(after) < 2:
        # The rest joins no two pins: it is cut from its last pin too, and what stays on
        # the held layers is left in place as a piece of metal of its own.
        for index, element in enumerate(elements):
            if kept_touch[index] and index not in removed:
                if not set(element.layers(vias)) <= changeable:
                    return None, None, f"a shape on a held layer touches a kept pin ({element.via or element.layer})"
                removed.add(index)
        trim(elements, vias, linked, removed, {index: False for index in range(len(elements))}, changeable)
        remaining = [element for index, element in enumerate(elements) if index not in removed]
        if pins_touched(remaining, vias, widths, kept):
            return None, None, "the floating rest still touches a pin"
        # the vias taken away from under the rest, where the net's new route may join it
        joins = [elements[index] for index in sorted(removed) if elements[index].kind == 'via'
                 and any(touches(other, vias[elements[index].via]['top'], box, vias, widths)
                         for other in remaining
                         for box in elements[index].boxes(vias[elements[index].via]['top'], vias, widths))]
        return remaining, joins, 'float: ' + removed_note(elements, removed)
    left_links = neighbours(remaining, vias, widths)
    seen = {0}
    queue = [0]
    while queue:
        for other in left_links[queue.pop()]:
            if other not in seen:
                seen.add(other)
                queue.append(other)
    if len(seen) != len(remaining):
        return None, None, f"the kept wires fall into pieces ({len(remaining) - len(seen)} shapes apart)"
    return remaining, [], removed_note(elements, removed)


def removed_note(elements, removed):
    counts = defaultdict(int)
    for index in removed:
        element = elements[index]
        counts[element.via if element.kind == 'via' else element.layer] += 1
    return ', '.join(f"{name} {count}" for name, count in sorted(counts.items()))


def trim(elements, vias, linked, removed, protected, changeable):
    """Takes away, one by one, dangling shapes on the changeable layers next to removed
    ones; a landing under a held via stays."""
    while True:
        more = set()
        for index, element in enumerate(elements):
            if index in removed or protected[index]:
                continue
            if not set(element.layers(vias)) <= changeable:
                continue
            left = linked[index] - removed
            if len(left) > 1:
                continue
            if not linked[index] & removed:
                continue
            if any(not set(elements[other].layers(vias)) <= changeable for other in left):
                continue
            more.add(index)
        if not more:
            break
        removed |= more


def write_elements(out, name, elements, vias, floating=False, joins=()):
    out.write(f"{'FLOAT' if floating else 'NET'} {name}\n")
    for element in joins:
        out.write(f"JOIN {element.via} {element.points[0][0]} {element.points[0][1]}\n")
    for element in elements:
        if element.kind == 'segment':
            out.write(f"PATH {element.layer}\n")
            for x, y in element.points:
                out.write(f"POINT {x} {y}\n")
        elif element.kind == 'via':
            out.write(f"PATH {vias[element.via]['bottom']}\n")
            out.write(f"POINT {element.points[0][0]} {element.points[0][1]}\n")
            out.write(f"VIA {element.via}\n")
        else:
            out.write(f"PATH {element.layer}\n")
            out.write(f"POINT {element.points[0][0]} {element.points[0][1]}\n")
            out.write("RECT {} {} {} {}\n".format(*element.rect))
    out.write("END\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True, help='DEF with the wires before the cut')
    parser.add_argument('--pins', required=True, help='table of vias and pins from the layout session')
    parser.add_argument('--changeable', nargs='+', required=True, help='routing and cut layers that may change')
    parser.add_argument('--out', required=True, help='kept wiring of the nets that were cut')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    vias = {}
    widths = {}
    lost = defaultdict(list)
    kept = defaultdict(list)
    for line in open(args.pins):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'VIA' and len(fields) == 4:
            vias[fields[1]] = {'bottom': fields[2], 'top': fields[3], 'boxes': defaultdict(list)}
        elif fields[0] == 'VIABOX' and len(fields) == 7 and fields[1] in vias:
            vias[fields[1]]['boxes'][fields[2]].append(tuple(int(v) for v in fields[3:7]))
        elif fields[0] == 'WIDTH' and len(fields) == 3:
            widths[fields[1]] = int(fields[2])
        elif fields[0] == 'PIN' and len(fields) == 8 and fields[2] in ('lost', 'kept'):
            box = tuple(int(v) for v in fields[4:8])
            (lost if fields[2] == 'lost' else kept)[fields[1]].append((fields[3], box))
        else:
            sys.exit(f"cut: unread line in {args.pins}: {line.strip()}")
    changeable = set(args.changeable)
    wiring = net_wiring(args.def_file, set(lost))
    cut_count = 0
    with open(args.out, 'w') as out, open(args.report, 'w') as report:
        for name in sorted(lost):
            if name not in wiring:
                report.write(f"{name}: routed anew, it has no wires\n")
                continue
            try:
                elements = parse_wiring(wiring[name], vias, widths)
            except ValueError as error:
                report.write(f"{name}: routed anew, its wires could not be read: {error}\n")
                continue
            remaining, joins, note = cut(elements, vias, widths, lost[name], kept[name], changeable)
            if remaining is None:
                report.write(f"{name}: routed anew, {note}\n")
                continue
            floating = note.startswith('float: ')
            write_elements(out, name, remaining, vias, floating, joins)
            if floating:
                report.write(f"{name}: floated, {len(elements) - len(remaining)} of {len(elements)} shapes taken "
                             f"away ({note[7:]}), {len(remaining)} left as a piece of their own, routed anew, "
                             f"{len(joins)} vias where the new route may join the piece again\n")
            else:
                report.write(f"{name}: cut, {len(elements) - len(remaining)} of {len(elements)} shapes taken away "
                             f"({note})\n")
            cut_count += 1
    print(f"cut: {cut_count} of {len(lost)} nets cut back from their lost pins")


if __name__ == '__main__':
    main()
