"""DEF rewriting for a held route: the changed nets of a repair pass are routed with every other
routed net held where it is.

  held_route.py hold DEF NETS TECH OUT ROUTED [BOXES MARGIN]
      Every routed net not named in NETS becomes a special net with its wiring as special wiring, so
      that the global and detailed routers treat it as fixed metal. A net with a shape within MARGIN
      (DEF units) of a box in BOXES (one 'x1 y1 x2 y2' in microns a line, from an earlier round's DRC
      report) is let go as well and routed again. ROUTED gets the names of the nets left to route.
  held_route.py take DEF ROUTED OUT
      The NETS entries of the nets named in ROUTED, as a DEF that read_def -incremental loads into the
      database.

TECH lists 'layer NAME WIDTH' and 'via NAME LAYER1 LAYER2' lines, from the technology. A token that
the rewrite does not know stops it with an error: a held net must keep every shape.
"""
import re
import sys

TOKEN = re.compile(r'\(|\)|[^\s()]+')


def read_tech(path):
    widths, vias = {}, {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'layer':
            widths[fields[1]] = int(fields[2])
        elif fields[0] == 'via':
            vias[fields[1]] = (fields[2], fields[3])
    return widths, vias


def read_names(path):
    return {line.strip() for line in open(path) if line.strip()}


def sections(lines):
    """Index of the NETS section's first and last lines (the NETS and END NETS lines)."""
    start = end = None
    for i, line in enumerate(lines):
        if line.startswith('NETS '):
            start = i
        elif line.startswith('END NETS'):
            end = i
            break
    if start is None or end is None:
        raise SystemExit('held_route: no NETS section')
    return start, end


def entries(lines, start, end):
    """Each net entry of the NETS section, as (name, its lines)."""
    current = None
    for line in lines[start + 1:end]:
        if line.startswith('    - '):
            if current:
                raise SystemExit('held_route: unterminated net entry %s' % current[0])
            current = (line.split()[1], [line])
        else:
            if current is None:
                raise SystemExit('held_route: text outside a net entry: %s' % line.strip())
            current[1].append(line)
        if line.rstrip().endswith(';'):
            yield current
            current = None
    if current:
        raise SystemExit('held_route: unterminated net entry %s' % current[0])


def special_wiring(name, routing, widths, vias):
    """Regular wiring, from '+ ROUTED' on, as special wiring paths with explicit widths and extensions."""
    tokens = TOKEN.findall(routing)
    paths = []
    i = 0

    def point(i):
        if tokens[i] != '(':
            raise SystemExit('held_route: %s: point expected at %s' % (name, tokens[i]))
        j = tokens.index(')', i)
        return tokens[i + 1:j], j + 1

    while i < len(tokens):
        if tokens[i] in ('+', ';'):
            i += 1
            continue
        if tokens[i] not in ('ROUTED', 'NEW'):
            raise SystemExit('held_route: %s: unknown token %s' % (name, tokens[i]))
        layer = tokens[i + 1]
        if layer not in widths:
            raise SystemExit('held_route: %s: unknown layer %s' % (name, layer))
        i += 2
        points = []
        x = y = None
        while i < len(tokens) and tokens[i] not in ('NEW', '+', ';'):
            if tokens[i] == '(':
                values, i = point(i)
                if len(values) not in (2, 3):
                    raise SystemExit('held_route: %s: bad point %s' % (name, values))
                x = x if values[0] == '*' else int(values[0])
                y = y if values[1] == '*' else int(values[1])
                if x is None or y is None:
                    raise SystemExit('held_route: %s: * with no point before it' % name)
                ext = int(values[2]) if len(values) == 3 else widths[layer] // 2
                points.append((x, y, ext))
            elif tokens[i] == 'RECT':
                values, i = point(i + 1)
                if len(values) != 4 or x is None:
                    raise SystemExit('held_route: %s: bad RECT' % name)
                x1, y1, x2, y2 = (int(v) for v in values)
                x1, x2, y1, y2 = x + x1, x + x2, y + y1, y + y2
                # a rectangle as a path along its long side, no extension, rounded out to an even width
                if x2 - x1 >= y2 - y1:
                    width = y2 - y1 + (y2 - y1) % 2
                    centre = (y1 + y2 + 1) // 2
                    paths.append((layer, width, [(x1, centre, 0), (x2, centre, 0)], None))
                else:
                    width = x2 - x1 + (x2 - x1) % 2
                    centre = (x1 + x2 + 1) // 2
                    paths.append((layer, width, [(centre, y1, 0), (centre, y2, 0)], None))
            elif tokens[i] in vias:
                via = tokens[i]
                if not points:
                    raise SystemExit('held_route: %s: via %s with no point' % (name, via))
                paths.append((layer, widths[layer], points, via))
                low, high = vias[via]
                if layer not in (low, high):
                    raise SystemExit('held_route: %s: via %s does not touch %s' % (name, via, layer))
                layer = high if layer == low else low
                px, py, _ = points[-1]
                points = [(px, py, widths[layer] // 2)]
                i += 1
            else:
                raise SystemExit('held_route: %s: unknown token %s' % (name, tokens[i]))
        if len(points) > 1:
            paths.append((layer, widths[layer], points, None))
    out = []
    for n, (layer, width, points, via) in enumerate(paths):
        text = ' '.join('( %d %d %d )' % p for p in points)
        if via:
            text += ' ' + via
        out.append('      %s %s %d %s\n' % ('+ ROUTED' if n == 0 else 'NEW', layer, width, text))
    return out


GRID = 10000


def read_boxes(path, margin):
    """Boxes in DEF units, grown by the margin, bucketed on a 10 um grid."""
    buckets = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4:
            continue
        x1, y1, x2, y2 = (round(float(v) * 1000) for v in fields)
        box = (x1 - margin, y1 - margin, x2 + margin, y2 + margin)
        for gx in range(box[0] // GRID, box[2] // GRID + 1):
            for gy in range(box[1] // GRID, box[3] // GRID + 1):
                buckets.setdefault((gx, gy), []).append(box)
    return buckets


def near(lines_out, buckets):
    """Whether a special wiring path of lines_out comes near a box."""
    for line in lines_out:
        points = re.findall(r'\( (-?\d+) (-?\d+) -?\d+ \)', line)
        xs, ys = [int(x) for x, _ in points], [int(y) for _, y in points]
        # a via or a wire end reaches at most 1 um past its points
        x1, y1, x2, y2 = min(xs) - 1000, min(ys) - 1000, max(xs) + 1000, max(ys) + 1000
        for gx in range(x1 // GRID, x2 // GRID + 1):
            for gy in range(y1 // GRID, y2 // GRID + 1):
                for bx1, by1, bx2, by2 in buckets.get((gx, gy), ()):
                    if x1 <= bx2 and bx1 <= x2 and y1 <= by2 and by1 <= y2:
                        return True
    return False


def hold(def_path, names_path, tech_path, out_path, routed_path, boxes_path=None, margin='0'):
    widths, vias = read_tech(tech_path)
    changed = read_names(names_path)
    buckets = read_boxes(boxes_path, int(margin)) if boxes_path else {}
    lines = open(def_path).readlines()
    start, end = sections(lines)
    kept, held, routed, released = [], [], [], 0
    for name, text in entries(lines, start, end):
        body = ''.join(text)
        wiring = None
        if name not in changed and '+ ROUTED' in body:
            head, routing = body.split('+ ROUTED', 1)
            wiring = special_wiring(name, '+ ROUTED' + routing.rstrip().rstrip(';'), widths, vias)
            if buckets and near(wiring, buckets):
                wiring = None
                released += 1
        if wiring is None:
            # a changed net goes to the router without wires, as a net of a new route
            if '+ ROUTED' in body:
                body = body.split('+ ROUTED', 1)[0].rstrip() + ' ;\n'
            kept.append(body)
            routed.append(name)
            continue
        held.append(head.rstrip() + '\n' + ''.join(wiring) + '      ;\n')
    snets = [i for i, line in enumerate(lines) if line.startswith('SPECIALNETS ')]
    send = [i for i, line in enumerate(lines) if line.startswith('END SPECIALNETS')]
    if len(snets) != 1 or len(send) != 1:
        raise SystemExit('held_route: no SPECIALNETS section')
    count = int(lines[snets[0]].split()[1])
    with open(out_path, 'w') as out:
        for i, line in enumerate(lines):
            if i == snets[0]:
                out.write('SPECIALNETS %d ;\n' % (count + len(held)))
            elif i == send[0]:
                out.writelines(held)
                out.write(line)
            elif i == start:
                out.write('NETS %d ;\n' % len(kept))
                out.writelines(kept)
            elif start < i < end:
                continue
            else:
                out.write(line)
    with open(routed_path, 'w') as out:
        out.write('\n'.join(routed) + '\n')
    print('held_route: %d nets held as special nets, %d left to route or unrouted, %d of them let go near '
          'earlier violations' % (len(held), len(kept), released))


def take(def_path, names_path, out_path):
    changed = read_names(names_path)
    lines = open(def_path).readlines()
    start, end = sections(lines)
    header = [line for line in lines[:start] if line.split()[:1] in (
        ['VERSION'], ['DIVIDERCHAR'], ['BUSBITCHARS'], ['DESIGN'], ['UNITS'])]
    found = [(name, ''.join(text)) for name, text in entries(lines, start, end) if name in changed]
    missing = changed - {name for name, _ in found}
    if missing:
        raise SystemExit('held_route: %d changed nets not in the routed DEF, e.g. %s' % (len(missing), sorted(missing)[0]))
    with open(out_path, 'w') as out:
        out.writelines(header)
        out.write('NETS %d ;\n' % len(found))
        for _, body in found:
            out.write(body)
        out.write('END NETS\nEND DESIGN\n')
    print('held_route: %d routed nets taken' % len(found))


if __name__ == '__main__':
    if len(sys.argv) in (7, 9) and sys.argv[1] == 'hold':
        hold(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == 'take':
        take(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
