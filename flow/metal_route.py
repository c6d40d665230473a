#!/usr/bin/env python3
# ============================================================================
# metal_route.py : held wiring and splice of a metal-only route
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

WIRE_TYPES = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SPECIAL_WIRE_TYPES = ("ROUTED", "FIXED", "COVER", "SHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class RouteError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"[^"]*"|\S+')


def tokens_of(text):
    return TOKEN.findall(text)


def lef_tokens(path):
    words = []
    with open(path) as channel:
        for line in channel:
            for word in TOKEN.findall(line):
                if word.startswith("#"):
                    break
                words.append(word)
    return words


def statements(words):
    found = []
    current = []
    for word in words:
        if word == ";":
            found.append(current)
            current = []
        else:
            current.append(word)
    if current:
        found.append(current)
    return found


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
class Tech:
    def __init__(self, path, units):
        self.kind = {}
        self.width = {}
        self.via_layers = {}
        self.rules = {}
        self.units = units
        self.read(path)

    def block(self, words, start, name):
        for index in range(start, len(words) - 1):
            if words[index] == "END" and words[index + 1] == name:
                return words[start:index], index + 2
        raise RouteError(f"tech LEF: no END {name}")

    def read(self, path):
        words = lef_tokens(path)
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("LAYER", "VIA", "NONDEFAULTRULE", "VIARULE", "SITE", "MACRO") and index + 1 < len(words):
                name = words[index + 1]
                body, index = self.block(words, index + 2, name)
                if word == "LAYER":
                    self.read_layer(name, body)
                elif word == "VIA":
                    self.via_layers[name] = via_layer_names(statements(body))
                elif word == "NONDEFAULTRULE":
                    self.rules[name] = self.read_rule(body)
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                _, index = self.block(words, index + 1, word)
            elif word == "SPACING":
                _, index = self.block(words, index + 1, "SPACING")
            else:
                index += 1

    def read_layer(self, name, body):
        for statement in statements(body):
            if statement[:1] == ["TYPE"] and len(statement) > 1:
                self.kind[name] = statement[1]
            elif len(statement) == 2 and statement[0] == "WIDTH" and name not in self.width:
                self.width[name] = round(float(statement[1]) * self.units)

    def read_rule(self, body):
        layers = {}
        index = 0
        while index < len(body):
            if body[index] in ("LAYER", "VIA") and index + 1 < len(body):
                kind = body[index]
                name = body[index + 1]
                inner, index = self.block(body, index + 2, name)
                values = {}
                for statement in statements(inner):
                    if len(statement) == 2 and statement[0] in ("WIDTH", "WIREEXTENSION"):
                        values[statement[0]] = round(float(statement[1]) * self.units)
                if kind == "LAYER" and "WIDTH" in values:
                    layers[name] = (values["WIDTH"], values.get("WIREEXTENSION"))
            elif body[index] == "SPACING":
                _, index = self.block(body, index + 1, "SPACING")
            else:
                index += 1
        return layers

    def routing(self, name):
        return self.kind.get(name) == "ROUTING"


def via_layer_names(parts):
    names = []
    for statement in parts:
        for index, word in enumerate(statement[:-1]):
            if word == "LAYER":
                names.append(statement[index + 1])
            elif word == "LAYERS":
                names.extend(statement[index + 1:index + 4])
    return names


def default_tech_lef():
    # The tech LEF is the one that the layout flow reads
    import tkinter
    flow_dir = os.path.dirname(os.path.abspath(__file__))
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{os.path.join(flow_dir, 'settings.tcl')}}}")
    return tcl.eval("set tech_lef")


# ----------------------------------------------------------------------------
# DEF sections and entries
# ----------------------------------------------------------------------------
class Def:
    def __init__(self, path):
        with open(path) as channel:
            self.lines = channel.readlines()
        self.sections = {}
        self.units = None
        for number, line in enumerate(self.lines):
            match = re.match(r"(VIAS|NONDEFAULTRULES|SPECIALNETS|NETS|COMPONENTS)\s+\d+\s*;", line)
            if match:
                self.sections.setdefault(match.group(1), [number, None])
            match = re.match(r"END\s+(VIAS|NONDEFAULTRULES|SPECIALNETS|NETS|COMPONENTS)\s*$", line)
            if match and match.group(1) in self.sections:
                self.sections[match.group(1)][1] = number
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(line.split()[3])
        for name, (start, end) in self.sections.items():
            if end is None:
                raise RouteError(f"{path}: no END {name}")
        if self.units is None or "NETS" not in self.sections:
            raise RouteError(f"{path}: no UNITS or no NETS")
        self.path = path

    def entries(self, section):
        """Entries of a section in order, as (name, first line, line after)."""
        if section not in self.sections:
            return []
        start, end = self.sections[section]
        found = []
        first = None
        for number in range(start + 1, end):
            text = self.lines[number].strip()
            if first is None:
                if not text:
                    continue
                if not text.startswith("- "):
                    raise RouteError(f"{self.path}:{number + 1}: no entry starts here")
                first = number
                name = text.split()[1]
            if text.endswith(";") and entry_closed(self.lines, first, number + 1):
                found.append((name, first, number + 1))
                first = None
        if first is not None:
            raise RouteError(f"{self.path}: entry {name} of {section} has no end")
        return found

    def text(self, first, after):
        return "".join(self.lines[first:after])


def entry_closed(lines, first, after):
    # A quoted property value may hold a semicolon, so the last one must stand
    # outside quotes
    text = "".join(lines[first:after])
    return text.count('"') % 2 == 0


def via_definitions(definition):
    """Layers and text of each via of a DEF's VIAS section."""
    found = {}
    for name, first, after in definition.entries("VIAS"):
        text = definition.text(first, after)
        words = tokens_of(text)
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.extend(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                if words[index + 1] not in layers:
                    layers.append(words[index + 1])
        found[name] = (layers, text)
    return found


def nondefault_rules(definition, tech):
    rules = dict(tech.rules)
    for name, first, after in definition.entries("NONDEFAULTRULES"):
        words = tokens_of(definition.text(first, after))
        layers = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index - 1] == "+":
                layer = words[index + 1]
                values = {}
                position = index + 2
                while position + 1 < len(words) and words[position] not in ("+", ";"):
                    values[words[position]] = words[position + 1]
                    position += 2
                layers[layer] = (int(values["WIDTH"]), int(values["WIREEXT"]) if "WIREEXT" in values else None)
        rules[name] = layers
    return rules


# ----------------------------------------------------------------------------
# Net entries
# ----------------------------------------------------------------------------
class Net:
    """A NETS or SPECIALNETS entry split into connections, options and wiring."""

    def __init__(self, text, special):
        words = tokens_of(text)
        if words[0] != "-" or words[-1] != ";":
            raise RouteError(f"net entry is malformed: {text[:80]}")
        self.name = words[1]
        index = 2
        self.connections = []
        while index < len(words) - 1 and words[index] != "+":
            if words[index] != "(":
                raise RouteError(f"net {self.name}: connection expected at {words[index]}")
            close = words.index(")", index)
            self.connections.append(words[index + 1:close])
            index = close + 1
        self.options = []
        self.wiring = []
        self.rects = []
        inner = ("SHAPE", "STYLE", "MASK") if special else ()
        while index < len(words) - 1:
            if words[index] != "+":
                raise RouteError(f"net {self.name}: option expected at {words[index]}")
            keyword = words[index + 1]
            end = index + 2
            while end < len(words) - 1 and not (words[end] == "+" and words[end + 1] not in inner):
                end += 1
            if keyword in (SPECIAL_WIRE_TYPES if special else WIRE_TYPES):
                self.wiring.append(words[index + 1:end])
            elif special and keyword == "RECT":
                self.rects.append(words[index + 2:end])
            else:
                self.options.append(words[index + 1:end])
            index = end

    def option(self, keyword):
        for option in self.options:
            if option[0] == keyword:
                return option[1:]
        return None

    def pins(self):
        return {tuple(connection[:2]) for connection in self.connections}

    def has_wildcard(self):
        return any(connection[0] == "*" for connection in self.connections)


def split_paths(words):
    paths = []
    current = []
    for word in words:
        if word == "NEW":
            paths.append(current)
            current = []
        else:
            current.append(word)
    paths.append(current)
    return [path for path in paths if path]


# ----------------------------------------------------------------------------
# Shapes of wiring
# ----------------------------------------------------------------------------
# Elements are ("wire", layer, width, start, end), with each end (x, y, ext),
# ("via", layer, name, x, y) and ("patch", layer, x1, y1, x2, y2).
class Geometry:
    def __init__(self, tech, vias, rules):
        self.tech = tech
        self.vias = vias
        self.rules = rules

    def via_layers(self, name):
        if name in self.vias:
            return self.vias[name][0]
        if name in self.tech.via_layers:
            return self.tech.via_layers[name]
        raise RouteError(f"via {name} is defined neither in the DEF nor in the tech LEF")

    def next_layer(self, layer, via):
        routing = [name for name in self.via_layers(via) if self.tech.routing(name)]
        others = [name for name in routing if name != layer]
        if layer not in routing or len(others) != 1:
            raise RouteError(f"via {via} does not continue a path on {layer}")
        return others[0]

    def rule_width(self, rule, layer):
        # The router's DEF reader extends a rule's wires by half their width
        # and passes over WIREEXT, so a rule that sets another extension has
        # no single drawing and is refused
        if rule is not None:
            if rule not in self.rules:
                raise RouteError(f"nondefault rule {rule} is not defined")
            if layer in self.rules[rule]:
                width, extension = self.rules[rule][layer]
                if extension is not None and extension != width // 2:
                    raise RouteError(f"rule {rule} extends wires on {layer} by {extension}, not half their width")
                return width
        if layer not in self.tech.width:
            raise RouteError(f"layer {layer} has no width in the tech LEF")
        return self.tech.width[layer]

    def regular(self, net):
        """Elements of a regular net's wiring: each segment extends half its
        width past both ends unless a point gives its own extension."""
        net_rule = net.option("NONDEFAULTRULE")
        net_rule = net_rule[0] if net_rule else None
        elements = []
        for wire in net.wiring:
            for path in split_paths(wire[1:]):
                elements.extend(self.regular_path(net.name, path, net_rule))
        return elements

    def regular_path(self, name, path, net_rule):
        layer = path[0]
        rule = net_rule
        index = 1
        if path[index:index + 1] == ["TAPER"]:
            rule = None
            index += 1
        elif path[index:index + 1] == ["TAPERRULE"]:
            rule = path[index + 1]
            index += 2
        if path[index:index + 1] == ["STYLE"]:
            raise RouteError(f"net {name}: STYLE in regular wiring is not supported")
        width = self.rule_width(rule, layer)
        if width % 2:
            raise RouteError(f"net {name}: width {width} on {layer} is odd and has no centre line")
        elements = []
        previous = None
        while index < len(path):
            word = path[index]
            if word == "(":
                close = path.index(")", index)
                values = path[index + 1:close]
                point = self.point(values, previous, name)
                ext = int(values[2]) if len(values) > 2 else None
                if previous is not None:
                    default = width // 2
                    if previous[:2] == point:
                        raise RouteError(f"net {name}: zero-length segment at {point}")
                    if previous[0] != point[0] and previous[1] != point[1]:
                        raise RouteError(f"net {name}: segment {previous[:2]} to {point} is not orthogonal")
                    elements.append(("wire", layer, width,
                                     (previous[0], previous[1], default if previous[2] is None else previous[2]),
                                     (point[0], point[1], default if ext is None else ext)))
                previous = (point[0], point[1], ext)
                index = close + 1
            elif word == "VIRTUAL":
                # No wire joins a virtual point to the point before it
                close = path.index(")", index)
                point = self.point(path[index + 2:close], previous, name)
                previous = (point[0], point[1], None)
                index = close + 1
            elif word == "RECT":
                if previous is None:
                    raise RouteError(f"net {name}: RECT without a point")
                close = path.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in path[index + 2:close])
                x, y = previous[0], previous[1]
                elements.append(("patch", layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index = close + 1
            elif word == "MASK":
                raise RouteError(f"net {name}: MASK in regular wiring is not supported")
            else:
                if index + 1 < len(path) and path[index + 1] in ORIENTS:
                    raise RouteError(f"net {name}: rotated via {word} is not supported")
                if previous is None:
                    raise RouteError(f"net {name}: via {word} without a point")
                elements.append(("via", layer, word, previous[0], previous[1]))
                layer = self.next_layer(layer, word)
                width = self.rule_width(rule, layer)
                if width % 2:
                    raise RouteError(f"net {name}: width {width} on {layer} is odd and has no centre line")
                index += 1
        return elements

    def point(self, values, previous, name):
        if len(values) < 2:
            raise RouteError(f"net {name}: point without coordinates")
        if "*" in values[:2] and previous is None:
            raise RouteError(f"net {name}: * with no point before it")
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        return (x, y)

    def special(self, net):
        """Elements of a special net's wiring, as the router's DEF reader draws it."""
        elements = []
        for wire in net.wiring:
            words = wire[2:] if wire[0] == "SHIELD" else wire[1:]
            for path in split_paths(words):
                elements.extend(self.special_path(net.name, path))
        for option in net.options:
            if option[0] in ("POLYGON", "VIA"):
                raise RouteError(f"special net {net.name}: {option[0]} is not supported")
        for rect in net.rects:
            layer = rect[0]
            numbers = [int(value) for value in rect[1:] if value not in ("(", ")")]
            elements.append(("patch", layer, *numbers[:4]))
        return elements

    def special_path(self, name, path):
        layer = path[0]
        width = int(path[1])
        index = 2
        while path[index:index + 1] == ["+"]:
            if path[index + 1] == "MASK":
                raise RouteError(f"special net {name}: MASK is not supported")
            index += 3
        elements = []
        previous = None
        while index < len(path):
            word = path[index]
            if word == "(":
                close = path.index(")", index)
                values = path[index + 1:close]
                point = self.point(values, previous, name)
                ext = int(values[2]) if len(values) > 2 else None
                if previous is not None:
                    if (previous[0], previous[1]) != point:
                        elements.append(("wire", layer, width, (previous[0], previous[1], previous[2] or 0),
                                         (point[0], point[1], ext or 0)))
                previous = (point[0], point[1], ext)
                index = close + 1
            elif word == "MASK":
                raise RouteError(f"special net {name}: MASK is not supported")
            else:
                if previous is None:
                    raise RouteError(f"special net {name}: via {word} without a point")
                index += 1
                if index < len(path) and path[index] in ORIENTS:
                    raise RouteError(f"special net {name}: rotated via {word} is not supported")
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if path[index:index + 1] == ["DO"]:
                    columns, rows = int(path[index + 1]), int(path[index + 3])
                    step_x, step_y = int(path[index + 5]), int(path[index + 6])
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        elements.append(("via", layer, word, previous[0] + column * step_x,
                                         previous[1] + row * step_y))
                layer = self.next_layer(layer, word)
        return elements


def patch_pieces(element):
    """A patch as rectangles with an even side. The router's DEF reader
    refuses a special rectangle whose sides are both odd, so such a patch is
    drawn as two that overlap and are one unit shorter."""
    _, layer, x1, y1, x2, y2 = element
    x1, x2 = sorted((x1, x2))
    y1, y2 = sorted((y1, y2))
    if x1 == x2 or y1 == y2:
        return []
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [(layer, x1, y1, x2, y2)]
    if x2 - x1 > 1:
        return [(layer, x1, y1, x2 - 1, y2), (layer, x1 + 1, y1, x2, y2)]
    if y2 - y1 > 1:
        return [(layer, x1, y1, x2, y2 - 1), (layer, x1, y1 + 1, x2, y2)]
    raise RouteError(f"a patch of one unit square on {layer} at ({x1} {y1}) cannot be drawn as special wiring")


def shape_of(element):
    """The drawn rectangle of a wire, or the placed via."""
    kind = element[0]
    if kind == "via":
        return ("via", element[2], element[3], element[4])
    _, layer, width, start, end = element
    half = width // 2
    if start[1] == end[1]:
        low, high = (start, end) if start[0] < end[0] else (end, start)
        return (layer, low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half)
    low, high = (start, end) if start[1] < end[1] else (end, start)
    return (layer, start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])


def shapes(elements):
    found = Counter()
    for element in elements:
        if element[0] == "patch":
            found.update(patch_pieces(element))
        else:
            found[shape_of(element)] += 1
    return found


# ----------------------------------------------------------------------------
# Held wiring as special wiring
# ----------------------------------------------------------------------------
def special_lines(elements):
    lines = []
    for element in elements:
        if element[0] == "wire":
            _, layer, width, start, end = element
            lines.append(f"{layer} {width} ( {start[0]} {start[1]} {start[2]} ) ( {end[0]} {end[1]} {end[2]} )")
        elif element[0] == "via":
            _, layer, name, x, y = element
            lines.append(f"{layer} 0 ( {x} {y} ) {name}")
        else:
            # A patch is drawn as a flush path across an even side, the
            # shorter one where both are even
            for layer, x1, y1, x2, y2 in patch_pieces(element):
                if (y2 - y1) % 2 == 0 and ((x2 - x1) % 2 or y2 - y1 <= x2 - x1):
                    middle = (y1 + y2) // 2
                    lines.append(f"{layer} {y2 - y1} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )")
                else:
                    middle = (x1 + x2) // 2
                    lines.append(f"{layer} {x2 - x1} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )")
    return lines


SPECIAL_OPTIONS = ("USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY")
UNSUPPORTED_OPTIONS = ("SHIELDNET", "VPIN", "SUBNET", "MUSTJOIN")


def held_entry(net, geometry):
    for option in net.options:
        if option[0] in UNSUPPORTED_OPTIONS:
            raise RouteError(f"net {net.name}: {option[0]} is not supported")
    head = " ".join(["-", net.name] + [f"( {' '.join(connection)} )" for connection in net.connections])
    options = [" ".join(["+"] + option) for option in net.options if option[0] in SPECIAL_OPTIONS]
    text = ["    " + " ".join([head] + options) + "\n"]
    net_rule = net.option("NONDEFAULTRULE")
    for wire in net.wiring:
        status = "ROUTED" if wire[0] == "NOSHIELD" else wire[0]
        elements = []
        for path in split_paths(wire[1:]):
            elements.extend(geometry.regular_path(net.name, path, net_rule[0] if net_rule else None))
        for number, line in enumerate(special_lines(elements)):
            text.append(f"      {'+ ' + status if number == 0 else 'NEW'} {line}\n")
    text.append("      ;\n")
    return "".join(text)


def read_names(path):
    names = []
    with open(path) as channel:
        for line in channel:
            line = line.strip()
            if line and not line.startswith("#"):
                names.append(line)
    if not names:
        raise RouteError(f"{path}: no nets listed")
    return names


def hold(args):
    patched = Def(args.def_file)
    tech = Tech(args.lef or default_tech_lef(), patched.units)
    changed = set(read_names(args.nets))
    geometry = Geometry(tech, via_definitions(patched), nondefault_rules(patched, tech))

    nets = patched.entries("NETS")
    found = {name for name, _, _ in nets}
    missing = sorted(changed - found)
    if missing:
        raise RouteError(f"{len(missing)} changed nets are not in NETS of {args.def_file}, such as {missing[:5]}")

    held = []
    kept = []
    for name, first, after in nets:
        text = patched.text(first, after)
        net = Net(text, special=False)
        if name in changed:
            kept.append(" ".join(["    -", net.name] + [f"( {' '.join(connection)} )" for connection in net.connections]
                                 + [" ".join(["+"] + option) for option in net.options]) + " ;\n")
        else:
            held.append(held_entry(net, geometry))

    if "SPECIALNETS" not in patched.sections or patched.sections["SPECIALNETS"][0] > patched.sections["NETS"][0]:
        raise RouteError(f"{args.def_file}: no SPECIALNETS ahead of NETS")
    special_start, special_end = patched.sections["SPECIALNETS"]
    nets_start, nets_end = patched.sections["NETS"]
    supplies = len(patched.entries("SPECIALNETS"))
    lines = patched.lines
    with open(args.out, "w") as out:
        out.writelines(lines[:special_start])
        out.write(f"SPECIALNETS {supplies + len(held)} ;\n")
        out.writelines(lines[special_start + 1:special_end])
        out.writelines(held)
        out.writelines(lines[special_end:nets_start])
        out.write(f"NETS {len(kept)} ;\n")
        out.writelines(kept)
        out.writelines(lines[nets_end:])
    print(f"hold: {len(held)} nets held as special wiring, {len(kept)} nets left to route, written to {args.out}")


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------
def wiring_span(lines, first, after, name):
    """Lines of an entry ahead of its wiring, its wiring lines, and those after."""
    keywords = tuple("+ " + word for word in WIRE_TYPES)
    start = None
    for number in range(first, after):
        text = lines[number].strip()
        if text.startswith(keywords):
            start = number
            break
        if any(" " + keyword + " " in " " + text + " " for keyword in keywords):
            raise RouteError(f"net {name}: wiring starts inside a line")
    if start is None:
        return lines[first:after], [], []
    end = start + 1
    while end < after and lines[end].strip().startswith(("NEW ",) + keywords):
        end += 1
    return lines[first:start], lines[start:end], lines[end:after]


def spliced_entry(patched_span, routed_span):
    """The patched entry with the routed wiring in place of its own."""
    head, _, tail = patched_span
    lines = []
    for line in head + routed_span[1] + tail:
        body = line.rstrip("\n")
        if body.rstrip() == ";" or body.rstrip().endswith(" ;"):
            body = body.rstrip()[:-1].rstrip()
        if body.strip():
            lines.append(body)
    return "\n".join(lines) + " ;\n"


def splice(args):
    patched = Def(args.def_file)
    routed = Def(args.routed)
    tech = Tech(args.lef or default_tech_lef(), patched.units)
    changed = read_names(args.nets)
    changed_set = set(changed)
    allowed = set(args.layers.split(","))
    patched_vias = via_definitions(patched)
    routed_vias = via_definitions(routed)
    rules = nondefault_rules(patched, tech)
    patched_geometry = Geometry(tech, patched_vias, rules)
    routed_geometry = Geometry(tech, {**patched_vias, **routed_vias}, rules)

    patched_nets = {name: (first, after) for name, first, after in patched.entries("NETS")}
    routed_nets = {name: (first, after) for name, first, after in routed.entries("NETS")}
    routed_special = {name: (first, after) for name, first, after in routed.entries("SPECIALNETS")}
    missing = sorted(changed_set - set(patched_nets))
    if missing:
        raise RouteError(f"{len(missing)} changed nets are not in {args.def_file}, such as {missing[:5]}")
    strays = sorted(set(routed_nets) - changed_set)
    if strays:
        raise RouteError(f"{len(strays)} nets that should be held are regular nets in {args.routed}, such as {strays[:5]}")

    # Held nets: the router must have left every shape of them where it was
    faults = []
    for name, (first, after) in patched_nets.items():
        if name in changed_set:
            continue
        if name not in routed_special:
            faults.append(f"{name} is missing from the routed DEF")
            continue
        before = Net(patched.text(first, after), special=False)
        now = Net(routed.text(*routed_special[name]), special=True)
        if shapes(patched_geometry.regular(before)) != shapes(routed_geometry.special(now)):
            faults.append(f"{name} has other shapes after routing")
        elif not before.has_wildcard() and not now.has_wildcard() and before.pins() != now.pins():
            faults.append(f"{name} has other pins after routing")
    for name, first, after in patched.entries("SPECIALNETS"):
        before = Net(patched.text(first, after), special=True)
        if name not in routed_special:
            faults.append(f"{name} is missing from the routed DEF")
        elif shapes(patched_geometry.special(before)) != shapes(
                routed_geometry.special(Net(routed.text(*routed_special[name]), special=True))):
            faults.append(f"{name} has other shapes after routing")
    if faults:
        raise RouteError(f"{len(faults)} held nets changed in the route, such as: " + "; ".join(faults[:5]))

    # Changed nets: routed, on the allowed layers
    figures = {}
    new_entries = {}
    used_vias = set()
    for name in changed:
        if name not in routed_nets:
            raise RouteError(f"changed net {name} is missing from {args.routed}")
        before = Net(patched.text(*patched_nets[name]), special=False)
        after = Net(routed.text(*routed_nets[name]), special=False)
        if before.pins() != after.pins():
            raise RouteError(f"changed net {name} has other pins in {args.routed}")
        elements = routed_geometry.regular(after)
        if len(before.connections) > 1 and not elements:
            raise RouteError(f"changed net {name} is unrouted")
        layers = set()
        length = 0
        for element in elements:
            if element[0] == "via":
                layers.update(routed_geometry.via_layers(element[2]))
                used_vias.add(element[2])
            else:
                layers.add(element[1])
            if element[0] == "wire":
                length += abs(element[3][0] - element[4][0]) + abs(element[3][1] - element[4][1])
        outside = sorted(layers - allowed)
        if outside:
            raise RouteError(f"changed net {name} uses {' '.join(outside)}, outside {args.layers}")
        figures[name] = (length / patched.units, layers, len(before.connections), bool(elements))
        new_entries[name] = spliced_entry(wiring_span(patched.lines, *patched_nets[name], name),
                                          wiring_span(routed.lines, *routed_nets[name], name))

    added_vias = []
    for via in sorted(used_vias):
        if via in patched_vias:
            if via in routed_vias and tokens_of(patched_vias[via][1]) != tokens_of(routed_vias[via][1]):
                raise RouteError(f"via {via} is defined otherwise in {args.routed}")
        elif via in routed_vias:
            added_vias.append(routed_vias[via][1])

    # Final DEF: the patched one with the changed nets' entries replaced
    replace = {patched_nets[name][0]: (patched_nets[name][1], new_entries[name]) for name in changed}
    lines = patched.lines
    output = []
    number = 0
    via_section = patched.sections.get("VIAS")
    while number < len(lines):
        if number in replace:
            after, text = replace[number]
            output.append(text)
            number = after
            continue
        if added_vias and via_section and number == via_section[0]:
            count = int(lines[number].split()[1])
            output.append(f"VIAS {count + len(added_vias)} ;\n")
        elif added_vias and via_section and number == via_section[1]:
            output.extend(added_vias)
            output.append(lines[number])
        elif added_vias and not via_section and re.match(r"(NONDEFAULTRULES|REGIONS|COMPONENTS)\s", lines[number]):
            output.append(f"VIAS {len(added_vias)} ;\n")
            output.extend(added_vias)
            output.append("END VIAS\n")
            via_section = (None, None)
            output.append(lines[number])
        else:
            output.append(lines[number])
        number += 1
    with open(args.out, "w") as out:
        out.writelines(output)

    # Check of the written file: every held entry exactly as in the patched DEF
    final = Def(args.out)
    final_nets = {name: final.text(first, after) for name, first, after in final.entries("NETS")}
    final_special = {name: final.text(first, after) for name, first, after in final.entries("SPECIALNETS")}
    differ = [name for name, (first, after) in patched_nets.items()
              if name not in changed_set and final_nets.get(name) != patched.text(first, after)]
    differ += [name for name, first, after in patched.entries("SPECIALNETS")
               if final_special.get(name) != patched.text(first, after)]
    if differ or len(final_nets) != len(patched_nets):
        raise RouteError(f"{len(differ)} held nets differ from {args.def_file} in {args.out}, such as {differ[:5]}")

    write_report(args, figures, added_vias, len(patched_nets) - len(changed))
    print(f"splice: {len(changed)} nets rerouted, {len(added_vias)} vias added, written to {args.out}")


def write_report(args, figures, added_vias, held):
    routed = [name for name, figure in figures.items() if figure[3]]
    touched = set()
    for figure in figures.values():
        touched |= figure[1]
    longest = max(figures, key=lambda name: figures[name][0])
    width = max(len(name) for name in figures)
    with open(args.report, "w") as out:
        out.write(f"Metal-only route of {len(figures)} changed nets; {held} nets held\n\n")
        out.write(f"{'Nets rerouted':<20} {len(routed)}\n")
        out.write(f"{'Layers touched':<20} {' '.join(sorted(touched, key=layer_key))}\n")
        out.write(f"{'Longest net':<20} {longest} {figures[longest][0]:.2f} um\n")
        out.write(f"{'Total wire':<20} {sum(figure[0] for figure in figures.values()):.2f} um\n")
        out.write(f"{'Vias added to VIAS':<20} {len(added_vias)}\n\n")
        out.write(f"{'Net':<{width}}  {'Pins':>4}  {'Length um':>9}  Layers\n")
        for name in sorted(figures, key=lambda name: -figures[name][0]):
            length, layers, pins, _ = figures[name]
            out.write(f"{name:<{width}}  {pins:>4}  {length:>9.2f}  {' '.join(sorted(layers, key=layer_key))}\n")


def layer_key(name):
    match = re.match(r"([A-Za-z]+)(\d+)$", name)
    return (int(match.group(2)), match.group(1) != "M") if match else (99, True)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_command = commands.add_parser("hold")
    hold_command.add_argument("--def", dest="def_file", required=True)
    hold_command.add_argument("--nets", required=True)
    hold_command.add_argument("--out", required=True)
    hold_command.add_argument("--lef")
    splice_command = commands.add_parser("splice")
    splice_command.add_argument("--def", dest="def_file", required=True)
    splice_command.add_argument("--routed", required=True)
    splice_command.add_argument("--nets", required=True)
    splice_command.add_argument("--out", required=True)
    splice_command.add_argument("--report", required=True)
    splice_command.add_argument("--layers", default="M1,V1,M2,V2,M3")
    splice_command.add_argument("--lef")
    args = parser.parse_args()
    try:
        hold(args) if args.command == "hold" else splice(args)
    except (RouteError, OSError) as error:
        print(f"metal_route {args.command}: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
