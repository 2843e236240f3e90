#!/usr/bin/env python3
"""Abstract against layout check"""

import argparse
import fractions
import pathlib
import re
import sys
import traceback

SHOWN = 12
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "CLOCK", "POWER", "GROUND", "ANALOG", "SCAN", "TIEOFF"}
SUPPLY_USES = {"POWER", "GROUND"}


class CheckError(Exception):
    pass


def number(text, where):
    try:
        return fractions.Fraction(text)
    except (ValueError, ZeroDivisionError):
        raise CheckError(f"{where}: '{text}' is not a number") from None


def integer(text, where):
    value = number(text, where)
    if value.denominator != 1:
        raise CheckError(f"{where}: '{text}' is not a whole number")
    return int(value)


def normal_rect(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


# LEF

def lef_tokens(path):
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0]
        for token in re.findall(r'"[^"]*"|[^\s;]+|;', line):
            yield token, line_number


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = list(lef_tokens(path))
        self.index = 0

    def where(self):
        if self.index < len(self.tokens):
            return f"{self.path}:{self.tokens[self.index][1]}"
        return f"{self.path}: end of file"

    def next(self):
        if self.index >= len(self.tokens):
            raise CheckError(f"{self.path}: file ends inside a statement")
        token = self.tokens[self.index][0]
        self.index += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def expect(self, *words):
        for word in words:
            where = self.where()
            token = self.next()
            if token != word:
                raise CheckError(f"{where}: expected '{word}', found '{token}'")


def read_shapes(reader, block, shapes):
    """Read LAYER and RECT statements up to a bare END, for a PORT or an OBS block."""
    layer = None
    while True:
        where = reader.where()
        keyword = reader.next()
        if keyword == "END":
            return
        words = reader.statement()
        if keyword == "LAYER":
            if len(words) != 1:
                raise CheckError(f"{where}: {block} LAYER with options {' '.join(words[1:])} is not supported")
            layer = words[0]
        elif keyword == "RECT":
            if layer is None:
                raise CheckError(f"{where}: {block} RECT before any LAYER")
            if len(words) != 4:
                raise CheckError(f"{where}: {block} RECT needs four numbers, found {' '.join(words)}")
            values = [number(word, where) for word in words]
            shapes.append((layer, normal_rect(*values), where))
        else:
            raise CheckError(f"{where}: unknown statement {keyword} in {block}")


def read_lef(path, macro_name):
    reader = LefReader(path)
    lef = {"units": None, "macros": {}, "busbit": "[]"}
    while reader.index < len(reader.tokens):
        where = reader.where()
        keyword = reader.next()
        if keyword in ("VERSION", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        elif keyword == "BUSBITCHARS":
            words = reader.statement()
            lef["busbit"] = words[0].strip('"') if words else ""
            if len(lef["busbit"]) != 2:
                raise CheckError(f"{where}: BUSBITCHARS needs two characters")
        elif keyword == "UNITS":
            while True:
                where = reader.where()
                word = reader.next()
                if word == "END":
                    reader.expect("UNITS")
                    break
                words = reader.statement()
                if word != "DATABASE" or len(words) != 2 or words[0] != "MICRONS":
                    raise CheckError(f"{where}: unknown statement {word} in UNITS")
                lef["units"] = integer(words[1], where)
        elif keyword == "MACRO":
            name = reader.next()
            if name in lef["macros"]:
                raise CheckError(f"{where}: macro {name} given twice")
            lef["macros"][name] = read_macro(reader, name)
        elif keyword == "END":
            reader.expect("LIBRARY")
            if reader.index != len(reader.tokens):
                raise CheckError(f"{reader.where()}: statements after END LIBRARY")
            break
        else:
            raise CheckError(f"{where}: unknown statement {keyword} in the library")
    else:
        raise CheckError(f"{path}: no END LIBRARY")
    if macro_name not in lef["macros"]:
        raise CheckError(f"{path}: no macro {macro_name}")
    if len(lef["macros"]) != 1:
        raise CheckError(f"{path}: {len(lef['macros'])} macros, expected {macro_name} alone")
    if not lef["macros"][macro_name]["pins"]:
        raise CheckError(f"{path}: macro {macro_name} has no pins")
    return lef


def read_macro(reader, name):
    macro = {"name": name, "size": None, "origin": None, "foreign": None, "class": None,
             "pins": {}, "duplicates": [], "obs": []}
    while True:
        where = reader.where()
        keyword = reader.next()
        if keyword == "END":
            end = reader.next()
            if end != name:
                raise CheckError(f"{where}: MACRO {name} ends with END {end}")
            return macro
        if keyword == "PIN":
            pin_name = reader.next()
            pin = read_pin(reader, pin_name, where)
            if pin_name in macro["pins"]:
                macro["duplicates"].append(pin_name)
            else:
                macro["pins"][pin_name] = pin
            continue
        if keyword == "OBS":
            read_shapes(reader, "OBS", macro["obs"])
            continue
        words = reader.statement()
        if keyword == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                raise CheckError(f"{where}: SIZE must read 'SIZE w BY h'")
            macro["size"] = (number(words[0], where), number(words[2], where))
        elif keyword == "ORIGIN":
            if len(words) != 2:
                raise CheckError(f"{where}: ORIGIN needs two numbers")
            macro["origin"] = (number(words[0], where), number(words[1], where))
        elif keyword == "FOREIGN":
            if len(words) not in (1, 3, 4):
                raise CheckError(f"{where}: FOREIGN must read 'FOREIGN name [x y [orient]]'")
            offset = tuple(number(word, where) for word in words[1:3])
            macro["foreign"] = offset or (0, 0)
        elif keyword == "CLASS":
            macro["class"] = " ".join(words)
        elif keyword in ("SYMMETRY", "SITE"):
            pass
        else:
            raise CheckError(f"{where}: unknown statement {keyword} in MACRO {name}")


def read_pin(reader, name, start):
    pin = {"direction": None, "use": None, "shapes": [], "where": start}
    while True:
        where = reader.where()
        keyword = reader.next()
        if keyword == "END":
            end = reader.next()
            if end != name:
                raise CheckError(f"{where}: PIN {name} ends with END {end}")
            break
        if keyword == "PORT":
            read_shapes(reader, f"PORT of PIN {name}", pin["shapes"])
            continue
        words = reader.statement()
        if keyword in ("DIRECTION", "USE", "SHAPE"):
            if len(words) != 1:
                raise CheckError(f"{where}: {keyword} of PIN {name} with options {' '.join(words)}")
            if keyword != "SHAPE":
                pin[keyword.lower()] = words[0]
        else:
            raise CheckError(f"{where}: unknown statement {keyword} in PIN {name}")
    if not pin["shapes"]:
        raise CheckError(f"{start}: PIN {name} has no shape")
    if pin["direction"] not in DIRECTIONS:
        raise CheckError(f"{start}: PIN {name} has direction {pin['direction']}")
    if pin["use"] not in USES:
        raise CheckError(f"{start}: PIN {name} has USE {pin['use']}")
    return pin


# DEF

DEF_SKIPPED = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "NETS", "GROUPS", "BLOCKAGES", "FILLS",
               "PROPERTYDEFINITIONS", "STYLES", "SCANCHAINS", "SLOTS", "PINPROPERTIES", "COMPONENTMASKSHIFT"}
DEF_SIMPLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY"}
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def split_statements(lines, path, first_line):
    """Split section lines into statements of (token, line) pairs, each ending at a semicolon."""
    statements, current = [], []
    for offset, line in enumerate(lines):
        for token in line.split():
            if token == ";":
                statements.append(current)
                current = []
            elif token.endswith(";"):
                current.append((token[:-1], first_line + offset))
                statements.append(current)
                current = []
            else:
                current.append((token, first_line + offset))
    if current:
        raise CheckError(f"{path}:{current[0][1]}: statement without a closing semicolon")
    return statements


def read_def(path, progress):
    layout = {"design": None, "units": None, "die": None, "pins": None, "specialnets": None, "skipped": []}
    with open(path) as stream:
        lines = iter(enumerate(stream, 1))
        pending = []
        for line_number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if pending or keyword in DEF_SIMPLE:
                pending.append((line_number, line))
                if line.rstrip().endswith(";"):
                    read_def_statement(layout, pending, path)
                    pending = []
                continue
            if keyword == "END" and words[1:] == ["DESIGN"]:
                break
            if keyword in DEF_SKIPPED or keyword in ("PINS", "SPECIALNETS"):
                where = f"{path}:{line_number}"
                count = integer(words[1].rstrip(";"), where) if len(words) > 1 else None
                body, body_start = [], line_number + 1
                for body_number, body_line in lines:
                    if body_line.split()[:2] == ["END", keyword]:
                        break
                    if keyword not in DEF_SKIPPED:
                        body.append(body_line)
                else:
                    raise CheckError(f"{where}: section {keyword} has no END {keyword}")
                if keyword in DEF_SKIPPED:
                    layout["skipped"].append(keyword)
                    continue
                progress(f"abstract: parsing DEF section {keyword} ({body_number - line_number - 1} lines)")
                statements = split_statements(body, path, body_start)
                if count is not None and len(statements) != count:
                    raise CheckError(f"{where}: {keyword} announces {count} entries, the section holds {len(statements)}")
                if keyword == "PINS":
                    layout["pins"] = read_def_pins(statements, path)
                else:
                    layout["specialnets"] = read_def_specialnets(statements, path)
                continue
            raise CheckError(f"{path}:{line_number}: unknown DEF statement {keyword}")
        else:
            raise CheckError(f"{path}: no END DESIGN")
    if pending:
        raise CheckError(f"{path}:{pending[0][0]}: statement without a closing semicolon")
    for key, text in (("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA"), ("pins", "PINS section"),
                      ("specialnets", "SPECIALNETS section")):
        if layout[key] is None:
            raise CheckError(f"{path}: no {text}")
    if not layout["pins"]:
        raise CheckError(f"{path}: the PINS section is empty")
    return layout


def read_def_statement(layout, lines, path):
    where = f"{path}:{lines[0][0]}"
    words = " ".join(line for _, line in lines).split()
    if words[-1] == ";":
        words.pop()
    else:
        words[-1] = words[-1][:-1]
    if words[0] == "DESIGN" and len(words) == 2:
        layout["design"] = words[1]
    elif words[0] == "UNITS":
        if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
            raise CheckError(f"{where}: UNITS must read 'UNITS DISTANCE MICRONS n'")
        layout["units"] = integer(words[3], where)
    elif words[0] == "DIEAREA":
        points = read_points([(word, lines[0][0]) for word in words[1:]], path)
        if len(points) != 2:
            raise CheckError(f"{where}: DIEAREA of {len(points)} points, only a rectangle is supported")
        layout["die"] = normal_rect(*points[0][:2], *points[1][:2])


def read_points(tokens, path, previous=None):
    """Read points '( x y [extension] )', where '*' repeats the coordinate of the point before."""
    points, index = [], 0
    while index < len(tokens):
        token, line = tokens[index]
        where = f"{path}:{line}"
        if token != "(":
            raise CheckError(f"{where}: expected '(', found '{token}'")
        close = index + 1
        while close < len(tokens) and tokens[close][0] != ")":
            close += 1
        values = [word for word, _ in tokens[index + 1:close]]
        if close == len(tokens) or len(values) not in (2, 3):
            raise CheckError(f"{where}: malformed point")
        before = points[-1] if points else previous
        point = []
        for axis, word in enumerate(values):
            if word == "*":
                if before is None or axis > 1:
                    raise CheckError(f"{where}: '*' with no point before")
                point.append(before[axis])
            else:
                point.append(integer(word, where))
        points.append(tuple(point))
        index = close + 1
    return points


def take_points(tokens, index, path, count, previous=None):
    """Read exactly count points from tokens at index, and return them with the index after them."""
    end = index
    for _ in range(count):
        while end < len(tokens) and tokens[end][0] != ")":
            end += 1
        end += 1
    return read_points(tokens[index:end], path, previous), end


def read_def_pins(statements, path):
    pins = {}
    for tokens in statements:
        where = f"{path}:{tokens[0][1]}"
        if tokens[0][0] != "-" or len(tokens) < 2:
            raise CheckError(f"{where}: a pin must start with '- name'")
        name = tokens[1][0]
        pin = {"net": None, "direction": None, "use": None, "special": False, "ports": [], "where": where}
        shapes = None
        index = 2
        while index < len(tokens):
            token, line = tokens[index]
            here = f"{path}:{line}"
            if token != "+":
                raise CheckError(f"{here}: pin {name}: expected '+', found '{token}'")
            keyword = tokens[index + 1][0] if index + 1 < len(tokens) else ""
            index += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = tokens[index][0]
                index += 1
            elif keyword == "SPECIAL":
                pin["special"] = True
            elif keyword == "PORT":
                shapes = []
                pin["ports"].append({"shapes": shapes, "place": None})
            elif keyword == "LAYER":
                if shapes is None:
                    shapes = []
                    pin["ports"].append({"shapes": shapes, "place": None})
                layer = tokens[index][0]
                if index + 1 < len(tokens) and tokens[index + 1][0] != "(":
                    raise CheckError(f"{here}: pin {name}: LAYER {layer} with option {tokens[index + 1][0]} "
                                     "is not supported")
                points, index = take_points(tokens, index + 1, path, 2)
                if any(len(point) != 2 for point in points):
                    raise CheckError(f"{here}: pin {name}: a shape corner has three numbers")
                shapes.append((layer, points))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                if not pin["ports"] or pin["ports"][-1]["place"] is not None:
                    raise CheckError(f"{here}: pin {name}: placement without a port of its own")
                points, index = take_points(tokens, index, path, 1)
                if index >= len(tokens) or tokens[index][0] not in ORIENTATIONS:
                    raise CheckError(f"{here}: pin {name}: placement without a known orientation")
                pin["ports"][-1]["place"] = (points[0], tokens[index][0])
                index += 1
            else:
                raise CheckError(f"{here}: pin {name}: unknown pin statement + {keyword}")
        if name in pins:
            raise CheckError(f"{where}: pin {name} given twice")
        if not pin["ports"]:
            raise CheckError(f"{where}: pin {name} has no shape")
        pin["shapes"] = []
        for port in pin["ports"]:
            if port["place"] is None:
                raise CheckError(f"{where}: pin {name} has a port that is not placed")
            if not port["shapes"]:
                raise CheckError(f"{where}: pin {name} has a port without a shape")
            (origin_x, origin_y), orient = port["place"]
            turn = ORIENTATIONS[orient]
            for layer, corners in port["shapes"]:
                moved = [turn(x, y) for x, y in corners]
                pin["shapes"].append((layer, normal_rect(moved[0][0] + origin_x, moved[0][1] + origin_y,
                                                         moved[1][0] + origin_x, moved[1][1] + origin_y)))
        if pin["direction"] is None:
            raise CheckError(f"{where}: pin {name} has no direction")
        pins[name] = pin
    return pins


def read_def_specialnets(statements, path):
    """Return the wires of each special net as (layer, rectangle); vias are passed over."""
    nets = {}
    for tokens in statements:
        where = f"{path}:{tokens[0][1]}"
        if tokens[0][0] != "-" or len(tokens) < 2:
            raise CheckError(f"{where}: a special net must start with '- name'")
        name = tokens[1][0]
        wires = nets.setdefault(name, [])
        index = 2
        while index < len(tokens) and tokens[index][0] == "(":
            close = index
            while close < len(tokens) and tokens[close][0] != ")":
                close += 1
            index = close + 1
        while index < len(tokens):
            token, line = tokens[index]
            here = f"{path}:{line}"
            keyword = tokens[index + 1][0] if index + 1 < len(tokens) else ""
            if token != "+":
                raise CheckError(f"{here}: special net {name}: expected '+', found '{token}'")
            index += 2
            if keyword in ("USE", "SOURCE", "WEIGHT"):
                index += 1
            elif keyword in ("ROUTED", "FIXED", "COVER"):
                index = read_special_wiring(tokens, index, path, name, wires)
            else:
                raise CheckError(f"{here}: special net {name}: unknown statement + {keyword}")
    return nets


def read_special_wiring(tokens, index, path, name, wires):
    while True:
        layer, line = tokens[index]
        here = f"{path}:{line}"
        width = integer(tokens[index + 1][0], here)
        index += 2
        while index < len(tokens) and tokens[index][0] == "+":
            option = tokens[index + 1][0]
            if option not in ("SHAPE", "STYLE"):
                raise CheckError(f"{here}: special net {name}: wire option + {option} is not supported")
            index += 3
        points = []
        while index < len(tokens) and tokens[index][0] not in ("NEW", "+"):
            if tokens[index][0] == "(":
                point, index = take_points(tokens, index, path, 1, points[-1] if points else None)
                points.append(point[0])
            elif re.fullmatch(r"[A-Za-z_][\w.\[\]$/-]*", tokens[index][0]) and points:
                if tokens[index][0] == "DO":
                    raise CheckError(f"{here}: special net {name}: via arrays are not supported")
                index += 1
            else:
                raise CheckError(f"{here}: special net {name}: unexpected '{tokens[index][0]}' in a wire")
        if not points:
            raise CheckError(f"{here}: special net {name}: wire without points")
        if width > 0:
            for start, end in zip(points, points[1:]):
                wires.append((layer, wire_rect(start, end, width, here)))
        if index < len(tokens) and tokens[index][0] == "NEW":
            index += 1
            continue
        return index


def wire_rect(start, end, width, where):
    half = fractions.Fraction(width, 2)
    if half.denominator == 1:
        half = int(half)
    start_extension = start[2] if len(start) > 2 else 0
    end_extension = end[2] if len(end) > 2 else 0
    if start[0] == end[0]:
        low, high = sorted((start, end), key=lambda point: point[1])
        low_extension = start_extension if low is start else end_extension
        high_extension = end_extension if high is end else start_extension
        return (start[0] - half, low[1] - low_extension, start[0] + half, high[1] + high_extension)
    if start[1] == end[1]:
        low, high = sorted((start, end), key=lambda point: point[0])
        low_extension = start_extension if low is start else end_extension
        high_extension = end_extension if high is end else start_extension
        return (low[0] - low_extension, start[1] - half, high[0] + high_extension, start[1] + half)
    raise CheckError(f"{where}: diagonal wire from {start} to {end}")


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    text = path.read_text()
    position, line = 0, 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"{path}:{line}: unreadable character {text[position]!r}")
        token = match.group()
        if not token.isspace() and not token.startswith("/*") and token != "\\\n":
            yield token, line
        line += token.count("\n")
        position = match.end()


def read_liberty_groups(path):
    """Return the top group as (name, arguments, attributes, groups, line)."""
    tokens = list(liberty_tokens(path))
    index = 0

    def fail(message):
        line = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        raise CheckError(f"{path}:{line}: {message}")

    def group_body(name, arguments, line):
        nonlocal index
        attributes, groups = {}, []
        while True:
            if index >= len(tokens):
                fail(f"group {name} has no closing brace")
            token = tokens[index][0]
            if token == "}":
                index += 1
                return (name, arguments, attributes, groups, line)
            statement_line = tokens[index][1]
            index += 1
            if index >= len(tokens):
                fail("file ends inside a statement")
            if tokens[index][0] == ":":
                index += 1
                value = []
                while index < len(tokens) and tokens[index][0] != ";":
                    if tokens[index][0] in "{}":
                        fail(f"attribute {token} without a semicolon")
                    value.append(tokens[index][0])
                    index += 1
                index += 1
                attributes[token] = " ".join(value).strip('"')
            elif tokens[index][0] == "(":
                index += 1
                words = []
                while index < len(tokens) and tokens[index][0] != ")":
                    if tokens[index][0] != ",":
                        words.append(tokens[index][0].strip('"'))
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    groups.append(group_body(token, words, statement_line))
                elif index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                else:
                    fail(f"statement {token} ends neither in ';' nor in a group")
            else:
                fail(f"unexpected '{tokens[index][0]}' after {token}")

    if len(tokens) < 4 or tokens[0][0] != "library" or tokens[1][0] != "(":
        raise CheckError(f"{path}: not a Liberty library")
    index = 2
    arguments = []
    while index < len(tokens) and tokens[index][0] != ")":
        arguments.append(tokens[index][0].strip('"'))
        index += 1
    index += 1
    if index >= len(tokens) or tokens[index][0] != "{":
        fail("library without a body")
    index += 1
    top = group_body("library", arguments, 1)
    if index != len(tokens):
        fail("statements after the library group")
    return top


def read_liberty_ports(path, cell_name, busbit):
    library = read_liberty_groups(path)
    types = {}
    cells = []
    for name, arguments, attributes, groups, line in library[3]:
        if name == "type":
            types[arguments[0]] = attributes
        elif name == "cell" and arguments == [cell_name]:
            cells.append((attributes, groups))
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells named {cell_name}, expected one")
    ports, supplies = {}, {}
    for name, arguments, attributes, groups, line in cells[0][1]:
        if name == "type":
            types[arguments[0]] = attributes
    for name, arguments, attributes, groups, line in cells[0][1]:
        where = f"{path}:{line}"
        if name == "pin":
            for pin_name in arguments:
                if ":" in pin_name:
                    raise CheckError(f"{where}: pin group of a range {pin_name} is not supported")
                add_port_bit(ports, pin_name, attributes.get("direction"), busbit, where)
        elif name == "bus":
            bus_name = arguments[0]
            bus_type = types.get(attributes.get("bus_type"))
            if bus_type is None:
                raise CheckError(f"{where}: bus {bus_name} has no known bus_type")
            low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
            if int(bus_type["bit_width"]) != high - low + 1:
                raise CheckError(f"{where}: type of bus {bus_name} gives bit_width {bus_type['bit_width']} "
                                 f"for bits {low} to {high}")
            members = [group for group in groups if group[0] == "pin"]
            bits = set()
            for _, pin_arguments, pin_attributes, _, pin_line in members:
                for pin_name in pin_arguments:
                    base, bit = split_bit(pin_name, busbit)
                    if base != bus_name or bit is None:
                        raise CheckError(f"{path}:{pin_line}: pin {pin_name} in bus {bus_name}")
                    direction = pin_attributes.get("direction", attributes.get("direction"))
                    add_port_bit(ports, pin_name, direction, busbit, f"{path}:{pin_line}")
                    bits.add(bit)
            if bits != set(range(low, high + 1)):
                raise CheckError(f"{where}: bus {bus_name} declares bits {low} to {high} and holds "
                                 f"{describe_bits(bits)}")
        elif name == "pg_pin":
            supplies[arguments[0]] = attributes.get("pg_type")
    return ports, supplies


# Netlist

def read_netlist_ports(path, module_name, busbit):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{re.escape(module_name)}\b(.*?)\bendmodule\b", text, re.S)
    if match is None:
        raise CheckError(f"{path}: no module {module_name}")
    statements = match.group(1).split(";")
    header = statements[0].strip()
    if not (header.startswith("(") and header.endswith(")")):
        raise CheckError(f"{path}: module {module_name} has no port list")
    header_names = [name.strip() for name in header[1:-1].split(",") if name.strip()]
    if any(re.search(r"\b(input|output|inout)\b", name) for name in header_names):
        raise CheckError(f"{path}: ports declared in the module header are not supported")
    ports, declared = {}, set()
    declaration = re.compile(r"(input|output|inout)\s+(?:(?:wire|reg|logic|signed)\s+)*"
                             r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)", re.S)
    for statement in statements[1:]:
        statement = statement.strip()
        match = declaration.fullmatch(statement)
        if not match:
            continue
        direction, msb, lsb, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise CheckError(f"{path}: unreadable port declaration '{statement}'")
            if name in declared:
                raise CheckError(f"{path}: port {name} declared twice")
            declared.add(name)
            if msb is None:
                add_port_bit(ports, name, direction, busbit, str(path))
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    add_port_bit(ports, f"{name}{busbit[0]}{bit}{busbit[1]}", direction, busbit, str(path))
    if set(header_names) != declared:
        missing = sorted(set(header_names) - declared)
        extra = sorted(declared - set(header_names))
        raise CheckError(f"{path}: port list and declarations differ (undeclared {missing}, not listed {extra})")
    if not ports:
        raise CheckError(f"{path}: module {module_name} has no ports")
    return ports


# Ports of every view as {base name: {bit or None: direction}}

def split_bit(name, busbit):
    match = re.fullmatch(rf"(.+){re.escape(busbit[0])}(\d+){re.escape(busbit[1])}", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def add_port_bit(ports, name, direction, busbit, where):
    if direction is None:
        raise CheckError(f"{where}: port {name} has no direction")
    base, bit = split_bit(name, busbit)
    bits = ports.setdefault(base, {})
    if bit in bits or (bit is None and bits) or (bit is not None and None in bits):
        raise CheckError(f"{where}: port {name} given twice or as both bus and scalar")
    bits[bit] = direction.upper()


def describe_bits(bits):
    bits = sorted(bit for bit in bits if bit is not None)
    if not bits:
        return "a scalar"
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"[{bits[-1]}:{bits[0]}]"
    return f"{len(bits)} bits from {bits[0]} to {bits[-1]} with gaps"


def compare_ports(reference, other, label):
    findings = []
    for base in sorted(set(reference) | set(other)):
        if base not in other:
            findings.append(f"{label}: port {base} of the LEF is missing")
            continue
        if base not in reference:
            findings.append(f"{label}: port {base} is not in the LEF")
            continue
        ours, theirs = reference[base], other[base]
        if set(ours) != set(theirs):
            findings.append(f"{label}: port {base} is {describe_bits(theirs)}, the LEF has {describe_bits(ours)}")
            continue
        wrong = sorted((bit for bit in ours if ours[bit] != theirs[bit]), key=lambda bit: -1 if bit is None else bit)
        if wrong:
            bit = wrong[0]
            findings.append(f"{label}: port {base} is {theirs[bit].lower()} on {len(wrong)} bits, "
                            f"the LEF has {ours[bit].lower()}")
    return findings


# Coverage of a rectangle by a union of rectangles

class CoverTree:
    """Cover count over elementary intervals, with the least count of each subtree."""

    def __init__(self, size):
        self.size = size
        self.add = [0] * (4 * size)
        self.least = [0] * (4 * size)

    def update(self, low, high, delta, node=1, left=0, right=None):
        if right is None:
            right = self.size
        if high <= left or right <= low:
            return
        if low <= left and right <= high:
            self.add[node] += delta
        else:
            middle = (left + right) // 2
            self.update(low, high, delta, 2 * node, left, middle)
            self.update(low, high, delta, 2 * node + 1, middle, right)
        if right - left == 1:
            self.least[node] = self.add[node]
        else:
            self.least[node] = self.add[node] + min(self.least[2 * node], self.least[2 * node + 1])

    def zeros(self, node=1, left=0, right=None, found=None):
        if right is None:
            right, found = self.size, []
        if self.least[node] > 0:
            return found
        if right - left == 1:
            found.append((left, right))
            return found
        middle = (left + right) // 2
        self.zeros(2 * node, left, middle, found)
        self.zeros(2 * node + 1, middle, right, found)
        return found


def holes(target, rects):
    """Return the parts of target that no rectangle covers, as rectangles."""
    x_low, y_low, x_high, y_high = target
    clipped = []
    for rect in rects:
        piece = (max(rect[0], x_low), max(rect[1], y_low), min(rect[2], x_high), min(rect[3], y_high))
        if piece[0] < piece[2] and piece[1] < piece[3]:
            clipped.append(piece)
    ys = sorted({y_low, y_high} | {rect[1] for rect in clipped} | {rect[3] for rect in clipped})
    y_index = {y: index for index, y in enumerate(ys)}
    events = {}
    for rect in clipped:
        events.setdefault(rect[0], []).append((y_index[rect[1]], y_index[rect[3]], 1))
        events.setdefault(rect[2], []).append((y_index[rect[1]], y_index[rect[3]], -1))
    xs = sorted(set(events) | {x_low, x_high})
    tree = CoverTree(len(ys) - 1)
    found, open_holes = [], {}
    for x, next_x in zip(xs, xs[1:]):
        for low, high, delta in events.get(x, ()):
            tree.update(low, high, delta)
        gaps = []
        for low, high in tree.zeros():
            if gaps and gaps[-1][1] == low:
                gaps[-1] = (gaps[-1][0], high)
            else:
                gaps.append((low, high))
        current = {(ys[low], ys[high]) for low, high in gaps}
        for span in list(open_holes):
            if span not in current:
                found.append((open_holes.pop(span), span[0], x, span[1]))
        for span in current:
            open_holes.setdefault(span, x)
    for span, start in open_holes.items():
        found.append((start, span[0], x_high, span[1]))
    return found


class ColumnIndex:
    """Rectangles sorted into columns of the die, to find those that overlap a small rectangle."""

    def __init__(self, die, rects, columns=64):
        self.left = die[0]
        self.step = max((die[2] - die[0]) / columns, 1)
        self.columns = [[] for _ in range(columns + 1)]
        for rect in rects:
            for column in self.span(rect):
                self.columns[column].append(rect)

    def span(self, rect):
        first = int((rect[0] - self.left) / self.step)
        last = int((rect[2] - self.left) / self.step)
        return range(max(first, 0), min(last, len(self.columns) - 1) + 1)

    def overlaps(self, rect):
        return any(rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]
                   for column in self.span(rect) for other in self.columns[column])


# Report

class Report:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.lines = []
        self.verdicts = []

    def say(self, line):
        print(line, flush=True)
        self.lines.append(line)

    def rule(self, rule, findings, counts, information=()):
        for line in information:
            self.say(f"abstract: {rule}: {line}")
        for line in findings[:SHOWN]:
            self.say(f"abstract: {rule}: {line}")
        if len(findings) > SHOWN:
            self.say(f"abstract: {rule}: ... and {len(findings) - SHOWN} more")
        verdict = "FAIL" if findings else "PASS"
        self.verdicts.append((rule, verdict, len(findings)))
        self.say(f"handoff-check: abstract {self.name} {rule} {verdict} ({counts})")

    def finish(self):
        failed = sum(1 for _, verdict, _ in self.verdicts if verdict == "FAIL")
        findings = sum(count for _, _, count in self.verdicts)
        passed = len(self.verdicts) - failed
        verdict = "FAIL" if failed or not self.verdicts else "PASS"
        self.say(f"handoff-check: abstract {self.name} {verdict} ({passed} of {len(self.verdicts)} rules passed, "
                 f"{findings} findings)")
        if self.summary:
            self.summary.parent.mkdir(parents=True, exist_ok=True)
            self.summary.write_text("\n".join(self.lines) + "\n")
        return 0 if verdict == "PASS" else 1


class Views:
    """The inputs, each read once; a view that can't be read is kept as its error."""

    def __init__(self):
        self.errors = []
        self.values = {}

    def load(self, key, reader, *arguments):
        try:
            self.values[key] = reader(*arguments)
        except CheckError as error:
            self.errors.append(f"{key}: {error}")
        except OSError as error:
            self.errors.append(f"{key}: {error.filename}: {error.strerror}")

    def missing(self, *keys):
        return [key for key in keys if key not in self.values]


def microns(value, units):
    text = f"{float(value) / units:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def show_rect(rect, units):
    return "(" + " ".join(microns(value, units) for value in rect) + ")"


def lef_to_def(value, units, where):
    scaled = value * units
    if scaled.denominator != 1:
        raise CheckError(f"{where}: {value} um is off the DEF grid of 1/{units} um")
    return int(scaled)


def lef_rects(shapes, units):
    return [(layer, tuple(lef_to_def(value, units, where) for value in rect)) for layer, rect, where in shapes]


# Rules

def check_read(report, views, arguments):
    findings, information = [], []
    log_path = pathlib.Path(arguments.read_log)
    log = log_path.read_text().splitlines() if log_path.is_file() else None
    if log is None:
        findings.append(f"no session log {log_path}")
    else:
        if arguments.read_status != 0:
            findings.append(f"the session exited with status {arguments.read_status}")
        inside = None
        for line in log:
            if line.startswith("abstract-read: begin block"):
                inside = True
            elif line.startswith("abstract-read: end block"):
                inside = False
            elif inside and re.search(r"\b(warning|error)\b", line, re.I):
                findings.append(f"reading the block: {line.strip()}")
            elif inside is False and re.search(r"\berror\b", line, re.I):
                findings.append(f"after the read: {line.strip()}")
            elif line.startswith("abstract-read: macro"):
                information.append(line[len("abstract-read: "):])
        if inside is None:
            findings.append("the session never reached the block")
        elif inside:
            findings.append("the session stopped while reading the block")
    report_path = pathlib.Path(arguments.read_report)
    macro = views.values.get("lef", {}).get("macros", {}).get(arguments.macro)
    if not report_path.is_file():
        findings.append(f"no read report {report_path}")
    elif macro is None:
        findings.append("not compared with the LEF, which can't be read")
    else:
        findings += compare_read_report(report_path, macro)
    pins = len(macro["pins"]) if macro else 0
    report.rule("read", findings, f"{pins} pins read back", information)


def compare_read_report(path, macro):
    findings, session_pins, units, size, obstructions = [], {}, None, None, None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["units"]:
            units = int(words[1])
        elif words[:1] == ["macro"] and len(words) == 8:
            size = (int(words[3]), int(words[4]), int(words[6]), int(words[7]))
        elif words[:1] == ["pin"] and len(words) == 5:
            session_pins[words[1]] = (words[2], words[3], int(words[4]))
        elif words[:1] == ["obstructions"]:
            obstructions = int(words[1])
        else:
            findings.append(f"{path}: unreadable line '{line}'")
    if units is None or size is None or obstructions is None:
        return findings + [f"{path}: incomplete read report"]
    if macro["size"] is None or (fractions.Fraction(size[0], units), fractions.Fraction(size[1], units)) != macro["size"]:
        findings.append(f"the session reads the macro as {size[0] / units} by {size[1] / units} um")
    if size[2:] != (0, 0):
        findings.append(f"the session places the macro origin at {size[2] / units} {size[3] / units} um")
    if not session_pins:
        findings.append("the session reads no pins")
    for name in sorted(set(session_pins) | set(macro["pins"])):
        if name not in session_pins:
            findings.append(f"pin {name} of the LEF is missing in the session")
            continue
        if name not in macro["pins"]:
            findings.append(f"the session has a pin {name} that the LEF does not show")
            continue
        pin = macro["pins"][name]
        read = (pin["direction"], pin["use"], len(pin["shapes"]))
        if session_pins[name] != read:
            findings.append(f"pin {name} reads back as {' '.join(map(str, session_pins[name]))}, "
                            f"the LEF gives {' '.join(map(str, read))}")
    if obstructions != len(macro["obs"]):
        findings.append(f"the session reads {obstructions} obstruction shapes, the LEF has {len(macro['obs'])}")
    return findings


def lef_and_def(report, views, rule, arguments):
    """The macro and the layout that a rule compares, or None once the rule is reported as not run."""
    missing = views.missing("lef", "def")
    if missing:
        report.rule(rule, [f"not run, {' and '.join(missing)} unreadable"], "not run")
        return None
    return views.values["lef"]["macros"][arguments.macro], views.values["def"]


def check_outline(report, views, arguments):
    compared = lef_and_def(report, views, "outline", arguments)
    if compared is None:
        return
    macro, layout = compared
    units = layout["units"]
    die = layout["die"]
    findings, information = [], [f"CLASS {macro['class']}"]
    if layout["design"] != macro["name"]:
        findings.append(f"DEF design {layout['design']} is not the LEF macro {macro['name']}")
    if die[:2] != (0, 0):
        findings.append(f"DEF die starts at {microns(die[0], units)} {microns(die[1], units)} um, not at 0 0")
    if macro["size"] is None:
        findings.append("LEF has no SIZE")
    else:
        width, height = (value * units for value in macro["size"])
        if (width, height) != (die[2] - die[0], die[3] - die[1]):
            findings.append(f"LEF SIZE {float(macro['size'][0])} BY {float(macro['size'][1])} differs from the "
                            f"DEF die {microns(die[2] - die[0], units)} by {microns(die[3] - die[1], units)} um")
    for statement in ("origin", "foreign"):
        if macro[statement] is not None and any(value != 0 for value in macro[statement]):
            findings.append(f"LEF {statement.upper()} is at {' '.join(str(float(value)) for value in macro[statement])}, "
                            "not at 0 0")
    report.rule("outline", findings, f"die {microns(die[2], units)} by {microns(die[3], units)} um", information)


def check_pins(report, views, arguments):
    compared = lef_and_def(report, views, "pins", arguments)
    if compared is None:
        return
    macro, layout = compared
    units = layout["units"]
    findings = [f"LEF pin {name} is given more than once" for name in macro["duplicates"]]
    clocks = set(arguments.clock)
    for clock in sorted(clocks - set(layout["pins"])):
        findings.append(f"clock port {clock} is not a DEF pin")

    # Compare each pin by name, direction, use and shapes
    matched = 0
    for name in sorted(set(layout["pins"]) | set(macro["pins"])):
        if name not in macro["pins"]:
            findings.append(f"DEF pin {name} is missing in the LEF")
            continue
        if name not in layout["pins"]:
            findings.append(f"LEF pin {name} has no DEF pin")
            continue
        pin, lef_pin = layout["pins"][name], macro["pins"][name]
        problems = []
        if lef_pin["direction"] != pin["direction"]:
            problems.append(f"direction {lef_pin['direction']}, DEF {pin['direction']}")
        if pin["use"] in SUPPLY_USES:
            wanted = pin["use"]
        else:
            wanted = "CLOCK" if name in clocks else "SIGNAL"
        if lef_pin["use"] != wanted:
            problems.append(f"USE {lef_pin['use']}, expected {wanted}")
        try:
            lef_shapes = sorted(lef_rects(lef_pin["shapes"], units))
        except CheckError as error:
            problems.append(str(error))
            lef_shapes = None
        def_shapes = sorted(pin["shapes"])
        if lef_shapes is not None and lef_shapes != def_shapes:
            extra = [shape for shape in lef_shapes if shape not in def_shapes]
            lacking = [shape for shape in def_shapes if shape not in lef_shapes]
            if extra:
                problems.append(f"LEF {extra[0][0]} {show_rect(extra[0][1], units)} is not in the DEF")
            if lacking:
                problems.append(f"DEF {lacking[0][0]} {show_rect(lacking[0][1], units)} is not in the LEF")
            if not extra and not lacking:
                problems.append(f"{len(lef_shapes)} shapes in the LEF, {len(def_shapes)} in the DEF")
        if problems:
            findings.append(f"{name}: " + ", ".join(problems))
        else:
            matched += 1
    report.rule("pins", findings, f"{matched} of {len(layout['pins'])} DEF pins matched")


def check_supply(report, views, arguments):
    compared = lef_and_def(report, views, "supply", arguments)
    if compared is None:
        return
    macro, layout = compared
    units = layout["units"]
    findings = []
    supplies = {name: pin for name, pin in layout["pins"].items() if pin["use"] in SUPPLY_USES or pin["special"]}
    if not supplies:
        findings.append("the DEF has no supply pins")
    straps_checked = shapes_checked = 0
    for name, pin in sorted(supplies.items()):
        wires = layout["specialnets"].get(pin["net"])
        if wires is None:
            findings.append(f"{name}: no special net {pin['net']} in the DEF")
            continue
        lef_pin = macro["pins"].get(name)
        if lef_pin is None:
            findings.append(f"{name}: no LEF pin")
            continue
        try:
            lef_shapes = lef_rects(lef_pin["shapes"], units)
        except CheckError as error:
            findings.append(f"{name}: {error}")
            continue

        # Cover each pin shape by the straps and each strap by the pin shapes
        for layer in arguments.strap_layer:
            straps = [rect for wire_layer, rect in wires if wire_layer == layer]
            shapes = [rect for shape_layer, rect in lef_shapes if shape_layer == layer]
            if not straps:
                findings.append(f"{name}: net {pin['net']} has no strap on {layer}")
            for rect in shapes:
                shapes_checked += 1
                gaps = holes(rect, straps)
                if gaps:
                    findings.append(f"{name}: LEF {layer} {show_rect(rect, units)} is off the {layer} straps at "
                                    f"{show_rect(gaps[0], units)}")
            for rect in straps:
                straps_checked += 1
                gaps = holes(rect, shapes)
                if gaps:
                    findings.append(f"{name}: {layer} strap {show_rect(rect, units)} has no LEF pin shape at "
                                    f"{show_rect(gaps[0], units)}")
    report.rule("supply", findings, f"{straps_checked} straps and {shapes_checked} pin shapes on "
                f"{' '.join(arguments.strap_layer)} of {len(supplies)} supply pins")


def check_obstructions(report, views, arguments):
    compared = lef_and_def(report, views, "obstructions", arguments)
    if compared is None:
        return
    macro, layout = compared
    units = layout["units"]
    die = layout["die"]
    findings, information = [], []
    try:
        obstructions = lef_rects(macro["obs"], units)
        signal_shapes = [shape for pin in macro["pins"].values() if pin["use"] not in SUPPLY_USES
                         for shape in lef_rects(pin["shapes"], units)]
    except CheckError as error:
        report.rule("obstructions", [str(error)], "not run")
        return

    # Find every spot of a covered layer that neither an obstruction nor a signal pin holds
    layers_clear = 0
    for layer in arguments.covered_layer:
        blocked = [rect for obs_layer, rect in obstructions if obs_layer == layer]
        pins = [rect for pin_layer, rect in signal_shapes if pin_layer == layer]
        gaps = sorted(holes(die, blocked + pins), key=lambda rect: (-area(rect), rect))
        if gaps:
            total = sum(area(rect) for rect in gaps) / units / units
            shown = ", ".join(show_rect(rect, units) for rect in gaps[:3])
            plural = "s" if len(gaps) > 1 else ""
            findings.append(f"{layer}: {len(gaps)} uncovered rectangle{plural}, {float(total):.4f} um2, "
                            f"largest at {shown}")
        else:
            layers_clear += 1
        if pins:
            index = ColumnIndex(die, blocked)
            covered = sum(1 for rect in pins if index.overlaps(rect))
            information.append(f"{layer}: {len(blocked)} obstruction rectangles, {len(pins)} signal pin shapes, "
                               f"{covered} of them under an obstruction")

    # Describe the strap layers
    for layer in arguments.strap_layer:
        blocked = [rect for obs_layer, rect in obstructions if obs_layer == layer]
        if not blocked:
            information.append(f"{layer}: no obstruction")
            continue
        open_area = sum(area(rect) for rect in holes(die, blocked))
        share = 100 * (1 - float(open_area) / float(area(die)))
        information.append(f"{layer}: {len(blocked)} obstruction rectangles over {share:.1f} % of the die")
    report.rule("obstructions", findings, f"{layers_clear} of {len(arguments.covered_layer)} layers covered",
                information)


def check_ports(report, views, arguments):
    if "lef" not in views.values:
        report.rule("ports", ["not run, lef unreadable"], "not run")
        return
    lef = views.values["lef"]
    macro = lef["macros"][arguments.macro]
    findings = []
    reference, supplies = {}, {}
    try:
        for name, pin in macro["pins"].items():
            if pin["use"] in SUPPLY_USES:
                supplies[name] = pin["use"]
            else:
                add_port_bit(reference, name, pin["direction"], lef["busbit"], str(arguments.lef))
    except CheckError as error:
        findings.append(str(error))

    # Compare the netlist and every Liberty model with the LEF
    compared = 0
    if "netlist" in views.values:
        findings += compare_ports(reference, views.values["netlist"], "netlist")
        compared += 1
    else:
        findings.append("netlist: not compared, unreadable")
    pg_types = {"primary_power": "POWER", "primary_ground": "GROUND"}
    for path in arguments.liberty:
        key = f"liberty {pathlib.Path(path).name}"
        if key not in views.values:
            findings.append(f"{key}: not compared, unreadable")
            continue
        ports, pg_pins = views.values[key]
        findings += compare_ports(reference, ports, key)
        uses = {name: pg_types.get(pg_type, pg_type) for name, pg_type in pg_pins.items()}
        if uses != supplies:
            findings.append(f"{key}: supply pins {sorted(uses.items())}, the LEF has {sorted(supplies.items())}")
        compared += 1
    if not arguments.liberty:
        findings.append("no Liberty model given")
    bits = sum(len(bits) for bits in reference.values())
    report.rule("ports", findings, f"{len(reference)} ports of {bits} bits in {compared} views")


def run(report, arguments):
    # Read every view once
    views = Views()
    report.say(f"abstract: reading LEF {arguments.lef}")
    views.load("lef", read_lef, pathlib.Path(arguments.lef), arguments.macro)
    report.say(f"abstract: reading DEF {arguments.def_file}")
    views.load("def", read_def, pathlib.Path(arguments.def_file), report.say)
    busbit = views.values["lef"]["busbit"] if "lef" in views.values else "[]"
    report.say(f"abstract: reading netlist {arguments.netlist}")
    views.load("netlist", read_netlist_ports, pathlib.Path(arguments.netlist), arguments.macro, busbit)
    for path in arguments.liberty:
        report.say(f"abstract: reading Liberty {path}")
        views.load(f"liberty {pathlib.Path(path).name}", read_liberty_ports, pathlib.Path(path), arguments.macro, busbit)

    # Judge each rule, also those whose views could not be read
    total = 4 + len(arguments.liberty)
    report.rule("inputs", views.errors, f"{total - len(views.errors)} of {total} views read")
    check_read(report, views, arguments)
    check_outline(report, views, arguments)
    check_pins(report, views, arguments)
    check_supply(report, views, arguments)
    check_obstructions(report, views, arguments)
    check_ports(report, views, arguments)


def main():
    parser = argparse.ArgumentParser(description="Compare a block's LEF abstract with its layout and views.")
    parser.add_argument("--name", required=True, help="layout name in the verdict lines")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--read-log", required=True, help="log of the router session that read the LEF")
    parser.add_argument("--read-status", type=int, required=True, help="exit status of that session")
    parser.add_argument("--read-report", required=True, help="macro and pins as that session read them")
    parser.add_argument("--macro", default="bwm")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--covered-layer", nargs="+", required=True)
    parser.add_argument("--strap-layer", nargs="+", required=True)
    parser.add_argument("--summary", type=pathlib.Path)
    arguments = parser.parse_args()

    report = Report(arguments.name, arguments.summary)
    try:
        run(report, arguments)
    except Exception:
        for line in traceback.format_exc().splitlines():
            report.say(f"abstract: crash: {line}")
        report.verdicts.append(("crash", "FAIL", 1))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
