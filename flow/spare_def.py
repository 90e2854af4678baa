#!/usr/bin/env python3
"""DEF edits around the spare cells' tie routing.

tracks: the stretches of each M2 track that the level's wires leave no room
        on for a via, so that spare cells go where their pins can be reached.
hold:   every routed net but the tie nets becomes a special net whose shapes
        are its wires' exact rectangles and vias, so that the router in the
        scratch session routes the tie nets alone and leaves every other wire.
routes: the tie nets' wiring from the routed scratch DEF, as opcodes for the
        database's wire encoder.
"""
import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def sections(lines):
    """Line ranges of the DEF's sections by keyword."""
    found = {}
    start = None
    for number, line in enumerate(lines):
        word = line.split(None, 1)[0] if line.strip() else ""
        if word in ("NETS", "SPECIALNETS", "NONDEFAULTRULES", "VIAS") and start is None:
            start = (word, number)
        elif word == "END" and start is not None and line.split()[1] == start[0]:
            found[start[0]] = (start[1], number)
            start = None
    return found


def statements(lines, first, last):
    """The '- name ... ;' statements of a section, as token lists."""
    tokens = []
    for line in lines[first + 1:last]:
        tokens.extend(TOKEN.findall(line))
    statement = []
    for token in tokens:
        statement.append(token)
        if token == ";":
            yield statement
            statement = []
    if statement:
        raise SystemExit(f"spare_def: statement without ';' near {' '.join(statement[:6])}")


def layer_widths(lef_files):
    widths = {}
    layer = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["LAYER"] and len(words) == 2:
                    layer = words[1]
                elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
                    layer = None
                elif layer and words[:1] == ["WIDTH"] and layer not in widths:
                    widths[layer] = words[1]
    return widths


def rule_widths(lines, ranges):
    rules = {}
    if "NONDEFAULTRULES" not in ranges:
        return rules
    for statement in statements(lines, *ranges["NONDEFAULTRULES"]):
        name = statement[1]
        rules[name] = {}
        for index, token in enumerate(statement):
            if token == "LAYER" and statement[index + 2] == "WIDTH":
                rules[name][statement[index + 1]] = int(statement[index + 3])
    return rules


def parse_net(statement):
    """Name, connection tokens, options and the list of route paths."""
    name = statement[1]
    index = 2
    head = []
    while index < len(statement) and statement[index] != "+":
        head.append(statement[index])
        index += 1
    options = []
    paths = []
    rule = None
    while index < len(statement) and statement[index] != ";":
        assert statement[index] == "+"
        keyword = statement[index + 1]
        if keyword == "ROUTED":
            index += 2
            path = []
            while statement[index] not in ("+", ";"):
                if statement[index] == "NEW":
                    paths.append(path)
                    path = []
                    index += 1
                    continue
                path.append(statement[index])
                index += 1
            paths.append(path)
            continue
        option = [statement[index], keyword]
        index += 2
        while statement[index] not in ("+", ";"):
            option.append(statement[index])
            index += 1
        if keyword == "NONDEFAULTRULE":
            rule = option[2]
        options.append(option)
    return name, head, options, paths, rule


def path_items(name, path, start):
    """The points, patches and vias of one route path from token start on:
    ("point", x, y, extension or None), ("rect", dx1, dy1, dx2, dy2) and
    ("via", name)."""
    items = []
    index = start
    x = y = None
    while index < len(path):
        token = path[index]
        if token == "(":
            close = path.index(")", index)
            values = path[index + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            items.append(("point", x, y, int(values[2]) if len(values) > 2 else None))
            index = close + 1
        elif token == "RECT":
            items.append(("rect", *(int(value) for value in path[index + 2:index + 6])))
            index += 7
        elif re.match(r"^[A-Za-z_][\w]*$", token):
            items.append(("via", token))
            index += 1
        else:
            raise SystemExit(f"spare_def: net {name} has an unexpected token {token}")
    return items


def path_shapes(name, path, width_of):
    """Rectangles (layer, x1, y1, x2, y2) and vias (name, x, y) of one path."""
    layer = path[0]
    index = 1
    if path[index:index + 1] == ["TAPER"]:
        index += 1
    if path[index:index + 1] in (["TAPERRULE"], ["STYLE"], ["MASK"], ["VIRTUAL"]):
        raise SystemExit(f"spare_def: net {name} uses {path[index]}, which is not handled")
    width = width_of(layer)
    rects = []
    vias = []
    points = []
    x = y = None
    items = path_items(name, path, index)
    for position, item in enumerate(items):
        if item[0] == "point":
            x, y = item[1], item[2]
            points.append((x, y, width // 2 if item[3] is None else item[3]))
        elif item[0] == "rect":
            rects.append((layer, x + item[1], y + item[2], x + item[3], y + item[4]))
        elif points:
            if position + 1 < len(items):
                raise SystemExit(f"spare_def: net {name} continues after the via {item[1]}")
            vias.append((layer, width, item[1], x, y))
        else:
            raise SystemExit(f"spare_def: net {name} has an unexpected token {item[1]}")
    half = width // 2
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        if y1 == y2:
            low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
            rects.append((layer, low, y1 - half, high, y1 + half))
        elif x1 == x2:
            low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
            rects.append((layer, x1 - half, low, x1 + half, high))
        else:
            raise SystemExit(f"spare_def: net {name} has a diagonal segment")
    return rects, vias


def special_path(name, layer, x1, y1, x2, y2):
    """A rectangle as a special wire, whose ends are flush with its points,
    along its longer side where the centre line falls on the grid. The router
    in the scratch session ignored held shapes written as RECT."""
    along_x = (y2 - y1, y1 + y2, lambda m: f"( {x1} {m} ) ( {x2} {m} )")
    along_y = (x2 - x1, x1 + x2, lambda m: f"( {m} {y1} ) ( {m} {y2} )")
    for width, middle, points in (along_x, along_y) if x2 - x1 >= y2 - y1 else (along_y, along_x):
        if middle % 2 == 0:
            return f"+ ROUTED {layer} {width} {points(middle // 2)}"
    raise SystemExit(f"spare_def: net {name} has a shape on {layer} with no centre line on the grid, {x1} {y1} {x2} {y2}")


def read_via_metals(lef_files, dbu):
    """Metal rectangles of the technology's vias, in database units."""
    metals = {}
    via = layer = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["VIA"] and len(words) >= 2:
                    via, layer = words[1], None
                    metals[via] = []
                elif via and words[:1] == ["END"] and words[1:2] == [via]:
                    via = None
                elif via and words[:1] == ["LAYER"]:
                    layer = words[1]
                elif via and layer and layer.startswith("M") and words[:1] == ["RECT"]:
                    metals[via].append((layer, *(int(round(float(value) * dbu)) for value in words[1:5])))
    return metals


def grown(rect, amount):
    """A held rectangle lengthened at both ends: the router keeps no corner
    spacing to held shapes, and a tie wire that ends beside a held one is kept
    that much further off."""
    layer, x1, y1, x2, y2 = rect
    if x2 - x1 >= y2 - y1:
        return layer, x1 - amount, y1, x2 + amount, y2
    return layer, x1, y1 - amount, x2, y2 + amount


def hold(arguments):
    with open(arguments.def_in) as handle:
        lines = handle.read().split("\n")
    ranges = sections(lines)
    lef_widths = layer_widths(arguments.lef)
    dbu = None
    for line in lines[:200]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
    if dbu is None:
        raise SystemExit("spare_def: no UNITS line")
    rules = rule_widths(lines, ranges)

    # The router keeps no corner spacing to a held via, so the vias' metal is
    # held as wires as well
    via_metals = read_via_metals(arguments.lef, dbu)

    kept = []
    held = []
    for statement in statements(lines, *ranges["NETS"]):
        name, head, options, paths, rule = parse_net(statement)
        uses = [option[2] for option in options if option[1] == "USE"]
        if fnmatch.fnmatchcase(name, arguments.keep) or uses in (["POWER"], ["GROUND"]):
            kept.append(statement)
            continue

        def width_of(layer, rule=rule):
            if rule and layer in rules.get(rule, {}):
                return rules[rule][layer]
            return int(round(float(lef_widths[layer]) * dbu))

        shapes = []
        for path in paths:
            if path:
                rects, vias = path_shapes(name, path, width_of)
                for layer, width, via, x, y in vias:
                    rects.extend((metal, x + a, y + b, x + c, y + d) for metal, a, b, c, d in via_metals.get(via, []))
                shapes.extend(special_path(name, *grown(rect, arguments.grow_ends)) for rect in rects)
                shapes.extend(f"+ ROUTED {layer} {width} ( {x} {y} ) {via}" for layer, width, via, x, y in vias)
        held.append((name, head, options, shapes))

    out = lines[:ranges["SPECIALNETS"][0]]
    special = [lines[number] for number in range(ranges["SPECIALNETS"][0] + 1, ranges["SPECIALNETS"][1])]
    count = int(lines[ranges["SPECIALNETS"][0]].split()[1]) + len(held)
    out.append(f"SPECIALNETS {count} ;")
    out.extend(special)
    for name, head, options, shapes in held:
        use = [" ".join(option) for option in options if option[1] == "USE"]
        out.append(f"    - {name} {' '.join(head)} {' '.join(use)}")
        out.extend(f"      {shape}" for shape in shapes)
        out.append("      ;")
    out.append("END SPECIALNETS")
    out.extend(lines[ranges["SPECIALNETS"][1] + 1:ranges["NETS"][0]])
    out.append(f"NETS {len(kept)} ;")
    for statement in kept:
        out.append("    " + " ".join(statement))
    out.extend(lines[ranges["NETS"][1]:])
    with open(arguments.def_out, "w") as handle:
        handle.write("\n".join(out))
    print(f"spare_def: {len(held)} nets held as special wiring, {len(kept)} left to route or supply")


def tracks(arguments):
    with open(arguments.def_in) as handle:
        lines = handle.read().split("\n")
    ranges = sections(lines)
    lef_widths = layer_widths(arguments.lef)
    dbu = next(int(line.split()[3]) for line in lines[:200] if line.startswith("UNITS DISTANCE MICRONS"))
    rules = rule_widths(lines, ranges)
    track_ys = []
    for line in lines[:ranges["NETS"][0]]:
        words = line.split()
        if words[:2] == ["TRACKS", "Y"] and words[-2:] == ["M2", ";"]:
            start, count, step = int(words[2]), int(words[4]), int(words[6])
            track_ys.extend(start + index * step for index in range(count))
    track_ys = sorted(set(track_ys))
    if not track_ys:
        raise SystemExit("spare_def: no M2 tracks in the DEF")

    # M2 shapes of the vias: the technology's own, and those the DEF defines
    via_m2 = {"VIA12": [(-14, -9, 14, 9)], "VIA23": [(-14, -9, 14, 9)]}
    via_m2.update({via: [] for via in ("VIA34", "VIA45", "VIA56", "VIA67", "VIA78", "VIA89")})
    if "VIAS" in ranges:
        for statement in statements(lines, *ranges["VIAS"]):
            shapes = []
            for index, token in enumerate(statement):
                if token == "RECT" and statement[index + 1] == "M2":
                    a, b, c, d = (int(statement[index + offset]) for offset in (3, 4, 7, 8))
                    shapes.append((a, b, c, d))
            if "LAYERS" in statement and "M2" in statement[statement.index("LAYERS"):statement.index("LAYERS") + 4]:
                continue
            via_m2[statement[1]] = shapes

    # Room for a via on a track: the via's M2 enclosure (28 by 18) and the
    # layer's spacing (18) clear of every other M2 shape
    reach_x = 14 + 18
    reach_y = 9 + 18
    blocked = []
    for statement in statements(lines, *ranges["NETS"]):
        name, head, options, paths, rule = parse_net(statement)

        def width_of(layer, rule=rule):
            if rule and layer in rules.get(rule, {}):
                return rules[rule][layer]
            return int(round(float(lef_widths[layer]) * dbu))

        for path in paths:
            if not path:
                continue
            rects, vias = path_shapes(name, path, width_of)
            m2 = [(x1, y1, x2, y2) for layer, x1, y1, x2, y2 in rects if layer == "M2"]
            for layer, width, via, x, y in vias:
                if via not in via_m2:
                    raise SystemExit(f"spare_def: net {name} uses the via {via}, whose M2 shape is not known here")
                m2.extend((x + a, y + b, x + c, y + d) for a, b, c, d in via_m2[via])
            blocked.extend(m2)
    from bisect import bisect_left, bisect_right
    count = 0
    with open(arguments.out, "w") as out:
        for x1, y1, x2, y2 in blocked:
            for track in track_ys[bisect_left(track_ys, y1 - reach_y):bisect_right(track_ys, y2 + reach_y)]:
                out.write(f"{track} {x1 - reach_x} {x2 + reach_x}\n")
                count += 1
    print(f"spare_def: {len(blocked)} M2 shapes block {count} stretches of {len(track_ys)} M2 tracks")


def routes(arguments):
    with open(arguments.def_in) as handle:
        lines = handle.read().split("\n")
    ranges = sections(lines)
    count = 0
    with open(arguments.out, "w") as out:
        for statement in statements(lines, *ranges["NETS"]):
            name, head, options, paths, rule = parse_net(statement)
            if not fnmatch.fnmatchcase(name, arguments.keep):
                continue
            if not any(paths):
                raise SystemExit(f"spare_def: tie net {name} was not routed")
            ops = []
            for path in paths:
                ops.append(["path", path[0], "ROUTED"])
                for item in path_items(name, path, 1):
                    ops.append(list(item[:3]) + ([item[3]] if item[3] is not None else []) if item[0] == "point" else list(item))
            body = " ".join("{" + " ".join(str(value) for value in op) + "}" for op in ops)
            out.write(f"{name} {{{body}}}\n")
            count += 1
    if count == 0:
        raise SystemExit("spare_def: no tie nets in the routed DEF")
    print(f"spare_def: {count} tie nets written")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["tracks", "hold", "routes"])
    parser.add_argument("def_in")
    parser.add_argument("out")
    parser.add_argument("--keep", default="spare_*_low_*")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--grow-ends", type=int, default=0)
    arguments = parser.parse_args()
    if arguments.step == "tracks":
        tracks(arguments)
    elif arguments.step == "hold":
        arguments.def_out = arguments.out
        hold(arguments)
    else:
        routes(arguments)


if __name__ == "__main__":
    sys.exit(main())
