#!/usr/bin/env python3
# Mask changes between two routed layouts

import argparse
import collections
import decimal
import pathlib
import re
import sys
import time

TECH_LEF = "/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
LISTED = 5
PROGRESS_LINES = 500000

# Shapes are packed into one int each, to keep a 160 MB layout in a few hundred MB.
# Rectangles are in half database units, so that a wire of odd width still lands on the grid.
FIELD = 26
BIAS = 1 << (FIELD - 1)
VIA_ID_BITS = 20

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NET_VALUES = ("USE", "SOURCE", "WEIGHT", "PATTERN", "VOLTAGE", "ORIGINAL", "ESTCAP", "FREQUENCY", "NONDEFAULTRULE")
UNSUPPORTED_WIRING = ("TAPERRULE", "STYLE", "MASK", "VIRTUAL", "DO", "SHAPE", "TAPER")
MASK_SECTIONS = ("FILLS", "SLOTS")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "REGIONS", "BLOCKAGES", "GROUPS", "SCANCHAINS", "PINPROPERTIES",
                    "STYLES")
SKIPPED_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY",
                      "HISTORY", "NAMESCASESENSITIVE")


class BadInput(Exception):
    pass


def say(message):
    print(f"compare_masks: {message}", file=sys.stderr, flush=True)


def pack_rect(xl, yl, xh, yh):
    if xl > xh:
        xl, xh = xh, xl
    if yl > yh:
        yl, yh = yh, yl
    if xl < -BIAS or yl < -BIAS or xh >= BIAS or yh >= BIAS:
        raise BadInput(f"shape ({xl / 2:g} {yl / 2:g}) ({xh / 2:g} {yh / 2:g}) lies outside the coordinate range")
    return ((((xl + BIAS) << FIELD | (yl + BIAS)) << FIELD | (xh + BIAS)) << FIELD | (yh + BIAS)) << 1


def pack_via(x, y, geometry):
    if not (-BIAS <= x < BIAS and -BIAS <= y < BIAS):
        raise BadInput(f"via at ({x} {y}) lies outside the coordinate range")
    return ((((x + BIAS) << FIELD | (y + BIAS)) << VIA_ID_BITS) | geometry) << 1 | 1


def describe(shape, geometry):
    mask = (1 << FIELD) - 1
    if shape & 1:
        shape >>= 1
        number = shape & ((1 << VIA_ID_BITS) - 1)
        shape >>= VIA_ID_BITS
        return f"via at ({(shape >> FIELD) - BIAS} {(shape & mask) - BIAS}) shaped as in {geometry.names[number]}"
    shape >>= 1
    values = []
    for _ in range(4):
        half = (shape & mask) - BIAS
        values.append(str(half // 2) if half % 2 == 0 else f"{half / 2:.1f}")
        shape >>= FIELD
    yh, xh, yl, xl = values
    return f"rect ({xl} {yl}) ({xh} {yh})"


class Technology:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.layers = []
        self.kinds = {}
        self.widths = {}
        self.vias = {}
        self.read()

    def read(self):
        say(f"reading the technology LEF {self.path}")
        try:
            text = self.path.read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise BadInput(f"technology LEF {self.path} cannot be read: {error}")
        tokens = []
        for line in text.splitlines():
            tokens.extend(line.split("#", 1)[0].split())
        self.tokens = tokens

        index = 0
        ended = False
        while index < len(tokens):
            keyword = tokens[index].upper()
            if keyword == "END" and index + 1 < len(tokens) and tokens[index + 1].upper() == "LIBRARY":
                ended = True
                break
            if keyword == "LAYER":
                index = self.read_layer(index + 1)
            elif keyword == "VIA":
                index = self.read_via(index + 1)
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = self.skip_block(index + 1, tokens[index])
            elif keyword in ("VIARULE", "NONDEFAULTRULE", "SITE", "MACRO", "ARRAY"):
                index = self.skip_block(index + 2, tokens[index + 1])
            else:
                index = self.statement_end(index) + 1
        if not ended:
            raise BadInput(f"technology LEF {self.path} has no END LIBRARY, so it may be cut short")
        del self.tokens

        routing = [layer for layer in self.layers if self.kinds[layer] == "ROUTING"]
        if not routing or not self.vias:
            raise BadInput(f"technology LEF {self.path} defines no routing layers or no vias")
        for layer in routing:
            if layer not in self.widths:
                raise BadInput(f"technology LEF {self.path} gives no WIDTH for routing layer {layer}")
        say(f"{len(routing)} routing layers, {len(self.layers) - len(routing)} cut layers and "
            f"{len(self.vias)} vias in the technology LEF")

    def micron(self, token):
        try:
            return decimal.Decimal(token)
        except decimal.InvalidOperation:
            raise BadInput(f"technology LEF {self.path}: '{token}' is not a number")

    def statement_end(self, index):
        try:
            return self.tokens.index(";", index)
        except ValueError:
            raise BadInput(f"technology LEF {self.path} ends inside a statement")

    def statements(self, index, name):
        # Yield each statement of a block up to its END line
        tokens = self.tokens
        while True:
            if index >= len(tokens):
                raise BadInput(f"technology LEF {self.path} ends inside block {name}")
            if tokens[index].upper() == "END" and index + 1 < len(tokens) and tokens[index + 1] == name:
                yield None, index + 2
                return
            end = self.statement_end(index)
            yield tokens[index:end], end + 1
            index = end + 1

    def skip_block(self, index, name):
        for statement, index in self.statements(index, name):
            if statement is None:
                return index

    def read_layer(self, index):
        name = self.tokens[index]
        for statement, index in self.statements(index + 1, name):
            if statement is None:
                return index
            keyword = statement[0].upper()
            if keyword == "TYPE":
                kind = statement[1].upper()
                if kind in ("ROUTING", "CUT"):
                    self.layers.append(name)
                    self.kinds[name] = kind
            elif keyword == "WIDTH" and len(statement) == 2 and name not in self.widths:
                self.widths[name] = self.micron(statement[1])

    def read_via(self, index):
        name = self.tokens[index]
        index += 1
        if self.tokens[index].upper() in ("DEFAULT", "GENERATED"):
            index += 1
        shapes = []
        layer = None
        for statement, index in self.statements(index, name):
            if statement is None:
                break
            keyword = statement[0].upper()
            if keyword == "LAYER":
                layer = statement[1]
            elif keyword == "RECT" and len(statement) == 5 and layer is not None:
                shapes.append((layer, tuple(self.micron(value) for value in statement[1:])))
            elif keyword != "RESISTANCE":
                raise BadInput(f"technology LEF {self.path}: via {name} has a '{' '.join(statement)}' statement "
                               "that this check cannot turn into shapes")
        if not shapes:
            raise BadInput(f"technology LEF {self.path}: via {name} has no shapes")
        self.vias[name] = shapes
        return index


# Via shapes per layer, numbered alike in both layouts
class Geometry:
    def __init__(self):
        self.numbers = {}
        self.names = []

    def number(self, name, layer, rects):
        key = (layer, tuple(sorted(rects)))
        number = self.numbers.get(key)
        if number is None:
            number = self.numbers[key] = len(self.numbers)
            self.names.append(name)
            if number >= 1 << VIA_ID_BITS:
                raise BadInput("too many distinct via shapes")
        return number


class Reader:
    def __init__(self, path, label):
        self.path = pathlib.Path(path)
        self.label = label
        self.number = 0
        self.begun = 0
        self.section = "header"
        self.started = time.monotonic()
        if not self.path.exists():
            raise BadInput(f"{label} {self.path} does not exist")
        if not self.path.is_file():
            raise BadInput(f"{label} {self.path} is not a file")
        if self.path.stat().st_size == 0:
            raise BadInput(f"{label} {self.path} is empty")
        try:
            self.handle = open(self.path, encoding="ascii", errors="strict")
        except OSError as error:
            raise BadInput(f"{label} {self.path} cannot be read: {error}")

    def __iter__(self):
        try:
            for line in self.handle:
                self.number += 1
                if self.number % PROGRESS_LINES == 0:
                    say(f"{self.label}: line {self.number:,} in {self.section}, "
                        f"{time.monotonic() - self.started:.0f} s")
                yield line
        except (OSError, UnicodeDecodeError) as error:
            raise self.error(f"cannot be read: {error}")

    def error(self, message):
        return BadInput(f"{self.path}:{self.number}: {message}")

    def statements(self, section):
        # Yield the tokens of each statement up to END <section>, a statement ending at ';'
        self.section = section
        pending = []
        for line in self:
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if not pending:
                if tokens[0] == "END":
                    if tokens != ["END", section]:
                        raise self.error(f"expected END {section}, found '{line.strip()}'")
                    return
                self.begun = self.number
            while ";" in tokens:
                cut = tokens.index(";")
                pending.extend(tokens[:cut])
                if not pending:
                    raise self.error("empty statement")
                yield pending
                pending = []
                tokens = tokens[cut + 1:]
            pending.extend(tokens)
        raise self.error(f"the file ends inside the {section} section, so it is cut short")

    def statement(self, first):
        # Rest of a top-level statement that may continue on later lines
        tokens = first.split()
        while tokens[-1] != ";":
            try:
                tokens.extend(next(iter(self)).split())
            except StopIteration:
                raise self.error(f"the file ends inside a {tokens[0]} statement")
        return tokens[:-1]


def integer(token, what):
    try:
        return int(token)
    except ValueError:
        raise BadInput(f"{what}: '{token}' is not an integer")


# One DEF, kept as the start or matched against it while it is read
class Layout:
    def __init__(self, path, label, tech, geometry, start=None):
        self.path = path
        self.label = label
        self.tech = tech
        self.geometry = geometry
        self.start = start
        self.header = {}
        self.counts = {}
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.shapes = {layer: {} for layer in tech.layers}
        self.extra = {layer: collections.Counter() for layer in tech.layers}
        self.totals = collections.Counter()
        self.added = {layer: [] for layer in tech.layers}
        self.component_changes = {"added": [], "moved": [], "resized": [], "reoriented": []}
        self.component_records = collections.Counter()
        self.wired_nets = 0

    # Shape store
    def keep(self, layer, shape, net):
        self.totals[layer] += 1
        store = self.shapes[layer]
        if shape in store:
            self.extra[layer][shape] += 1
        else:
            store[shape] = net

    def match(self, layer, shape, net):
        # Take the shape out of the start layout, or note it as added
        self.totals[layer] += 1
        store = self.start.shapes[layer]
        if shape in store:
            extra = self.start.extra[layer]
            if extra[shape]:
                extra[shape] -= 1
            else:
                del store[shape]
        else:
            self.added[layer].append((shape, net))

    def read(self):
        reader = Reader(self.path, self.label)
        say(f"reading {self.label} {reader.path}")
        add = self.keep if self.start is None else self.match
        ended = False
        try:
            for line in reader:
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                keyword = tokens[0]
                if keyword == "END":
                    if tokens[1:] != ["DESIGN"]:
                        raise reader.error(f"unexpected '{line.strip()}'")
                    ended = True
                    break
                if keyword in ("DESIGN", "UNITS", "DIEAREA"):
                    self.set_header(keyword, reader.statement(line))
                elif keyword in SKIPPED_STATEMENTS:
                    reader.statement(line)
                elif keyword in MASK_SECTIONS:
                    raise reader.error(f"the layout has a {keyword} section, whose shapes this check does not "
                                       "compare")
                elif keyword in SKIPPED_SECTIONS:
                    for _ in reader.statements(keyword):
                        pass
                elif keyword == "VIAS":
                    self.read_section(reader, tokens, self.read_via_definition)
                elif keyword == "NONDEFAULTRULES":
                    self.read_section(reader, tokens, self.read_rule)
                elif keyword == "COMPONENTS":
                    self.read_section(reader, tokens, self.read_component)
                elif keyword == "PINS":
                    self.read_section(reader, tokens, self.read_pin)
                elif keyword == "SPECIALNETS":
                    self.read_section(reader, tokens, lambda statement: self.read_net(statement, True, add))
                elif keyword == "NETS":
                    self.read_section(reader, tokens, lambda statement: self.read_net(statement, False, add))
                else:
                    raise reader.error(f"unknown statement '{keyword}'")
        except BadInput as error:
            if str(error).startswith(str(reader.path)):
                raise
            raise reader.error(str(error))
        finally:
            reader.handle.close()

        # Refuse a layout that is cut short or lacks the compared sections
        if not ended:
            raise BadInput(f"{reader.path} has no END DESIGN, so it is cut short")
        for keyword in ("DESIGN", "UNITS", "DIEAREA"):
            if keyword not in self.header:
                raise BadInput(f"{reader.path} has no {keyword} statement")
        for section in ("COMPONENTS", "NETS"):
            if section not in self.counts:
                raise BadInput(f"{reader.path} has no {section} section")
        if not self.wired_nets:
            raise BadInput(f"{reader.path} has no routed wiring in its NETS section")
        say(f"{self.label}: {reader.number:,} lines, {self.counts['COMPONENTS']:,} instances, "
            f"{self.counts.get('PINS', 0):,} pins, {self.counts['NETS']:,} nets of which {self.wired_nets:,} routed, "
            f"{sum(self.totals.values()):,} wiring shapes, {time.monotonic() - reader.started:.0f} s")

    def set_header(self, keyword, tokens):
        self.header[keyword] = tokens
        if keyword == "UNITS":
            if len(tokens) != 4 or tokens[1:3] != ["DISTANCE", "MICRONS"]:
                raise BadInput(f"cannot read '{' '.join(tokens)}'")
            self.units = integer(tokens[3], "UNITS")
            if self.units <= 0:
                raise BadInput(f"database units of {self.units} per micron")
            self.default_widths = {layer: self.half_units(width, f"width of {layer}")
                                   for layer, width in self.tech.widths.items()}
            self.load_lef_vias()
        if self.start is not None and keyword in self.start.header and self.start.header[keyword] != tokens:
            raise BadInput(f"'{' '.join(tokens)}' differs from the start layout's "
                           f"'{' '.join(self.start.header[keyword])}'")

    def read_section(self, reader, tokens, handle):
        keyword = tokens[0]
        if keyword in self.counts:
            raise reader.error(f"a second {keyword} section")
        if len(tokens) != 3 or tokens[2] != ";":
            raise reader.error(f"cannot read '{' '.join(tokens)}'")
        expected = integer(tokens[1], f"{keyword} count")
        if keyword in ("VIAS", "NETS", "SPECIALNETS") and "UNITS" not in self.header:
            raise reader.error(f"the {keyword} section comes before the UNITS statement")
        say(f"{self.label}: reading {keyword} ({expected:,})")
        found = 0
        for statement in reader.statements(keyword):
            if statement[0] != "-" or len(statement) < 2:
                raise reader.error(f"a {keyword} statement starting with '{statement[0]}' instead of '-'")
            try:
                handle(statement)
            except IndexError:
                raise BadInput(f"{reader.path}:{reader.begun}: the {keyword} statement of {statement[1]} ends early")
            except BadInput as error:
                raise BadInput(f"{reader.path}:{reader.begun}: {error}")
            found += 1
        if found != expected:
            raise reader.error(f"{keyword} announces {expected:,} entries but holds {found:,}")
        self.counts[keyword] = found
        if keyword == "COMPONENTS" and self.start is not None:
            self.finish_components()

    # Vias
    def half_units(self, value, what):
        scaled = value * self.units * 2
        if scaled != scaled.to_integral_value():
            raise BadInput(f"{what}: {value} um is off the database grid")
        return int(scaled)

    def load_lef_vias(self):
        for name, shapes in self.tech.vias.items():
            rects = collections.defaultdict(list)
            for layer, box in shapes:
                if layer not in self.shapes:
                    raise BadInput(f"LEF via {name} has a shape on {layer}, which is not a routing or cut layer")
                rects[layer].append(tuple(self.half_units(value, f"LEF via {name}") for value in box))
            self.vias[name] = self.via_layers(name, rects)

    def via_layers(self, name, rects):
        normalized = {}
        for layer, boxes in rects.items():
            normalized[layer] = [(min(xl, xh), min(yl, yh), max(xl, xh), max(yl, yh)) for xl, yl, xh, yh in boxes]
        return tuple((layer, self.geometry.number(name, layer, boxes)) for layer, boxes in normalized.items())

    def read_via_definition(self, tokens):
        name = tokens[1]
        what = f"via {name}"
        fields = {}
        rects = collections.defaultdict(list)
        index = 2
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                raise BadInput(f"{what}: unexpected '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "RECT":
                layer = tokens[index]
                if tokens[index + 1] == "+":
                    raise BadInput(f"{what}: a RECT with '+ {tokens[index + 2]}' is not supported")
                points = tokens[index + 1:index + 9]
                if len(points) != 8 or points[0] != "(" or points[3:5] != [")", "("] or points[7] != ")":
                    raise BadInput(f"{what}: cannot read the RECT on {layer}")
                values = [integer(value, what) * 2 for value in points[1:3] + points[5:7]]
                rects[layer].append(tuple(values))
                index += 9
            elif keyword in ("VIARULE", "PATTERN"):
                fields[keyword] = tokens[index:index + 1]
                index += 1
            else:
                sizes = {"CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2, "ORIGIN": 2,
                         "OFFSET": 4}
                if keyword not in sizes:
                    raise BadInput(f"{what}: '+ {keyword}' is not supported")
                fields[keyword] = tokens[index:index + sizes[keyword]]
                if len(fields[keyword]) != sizes[keyword] or "+" in fields[keyword]:
                    raise BadInput(f"{what}: '+ {keyword}' needs {sizes[keyword]} values")
                index += sizes[keyword]

        if "VIARULE" in fields:
            if "PATTERN" in fields:
                raise BadInput(f"{what}: a via array with a PATTERN is not supported")
            for keyword in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
                if keyword not in fields:
                    raise BadInput(f"{what}: a generated via without {keyword}")
            rects = self.generated_via(what, fields)
        if not rects:
            raise BadInput(f"{what}: no shapes")
        for layer in rects:
            if layer not in self.shapes:
                raise BadInput(f"{what}: {layer} is not a routing or cut layer")
        self.vias[name] = self.via_layers(name, rects)

    def generated_via(self, what, fields):
        # Lay out the cut array about the origin, all in half database units
        def numbers(keyword, default=None):
            if keyword not in fields:
                return default
            return [integer(value, f"{what} {keyword}") * 2 for value in fields[keyword]]

        cut_width, cut_height = numbers("CUTSIZE")
        space_x, space_y = numbers("CUTSPACING")
        bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE")
        rows, columns = (integer(value, f"{what} ROWCOL") for value in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = numbers("ORIGIN", [0, 0])
        shift_bottom_x, shift_bottom_y, shift_top_x, shift_top_y = numbers("OFFSET", [0, 0, 0, 0])
        bottom, cut, top = fields["LAYERS"]
        if rows < 1 or columns < 1:
            raise BadInput(f"{what}: ROWCOL {rows} {columns}")

        width = columns * cut_width + (columns - 1) * space_x
        height = rows * cut_height + (rows - 1) * space_y
        left = origin_x - width // 2
        low = origin_y - height // 2
        rects = collections.defaultdict(list)
        for row in range(rows):
            for column in range(columns):
                x = left + column * (cut_width + space_x)
                y = low + row * (cut_height + space_y)
                rects[cut].append((x, y, x + cut_width, y + cut_height))
        for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, shift_bottom_x,
                                                              shift_bottom_y),
                                                             (top, top_x, top_y, shift_top_x, shift_top_y)):
            rects[layer].append((left - enclose_x + shift_x, low - enclose_y + shift_y,
                                 left + width + enclose_x + shift_x, low + height + enclose_y + shift_y))
        return rects

    def read_rule(self, tokens):
        name = tokens[1]
        if "WIREEXT" in tokens:
            raise BadInput(f"non-default rule {name}: WIREEXT is not supported")
        widths = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index - 1] == "+":
                layer = tokens[index + 1]
                if tokens[index + 2] != "WIDTH":
                    raise BadInput(f"non-default rule {name}: no WIDTH for {layer}")
                widths[layer] = integer(tokens[index + 3], f"non-default rule {name}") * 2
        self.rules[name] = widths

    # Instances and pins
    def read_component(self, tokens):
        name = tokens[1]
        if len(tokens) < 3:
            raise BadInput(f"instance {name} has no master")
        master = sys.intern(tokens[2])
        record = None
        index = 3
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                raise BadInput(f"instance {name}: unexpected '{tokens[index]}'")
            keyword = tokens[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                place = tokens[index + 2:index + 7]
                if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                    raise BadInput(f"instance {name}: cannot read its placement")
                record = (master, integer(place[1], name), integer(place[2], name), sys.intern(place[4]))
                index += 7
            elif keyword == "UNPLACED":
                record = (master,)
                index += 2
            elif keyword in ("SOURCE", "WEIGHT", "REGION"):
                index += 3
            else:
                raise BadInput(f"instance {name}: '+ {keyword}' is not supported")
        if record is None:
            record = (master,)

        if name in self.components:
            raise BadInput(f"instance {name} is listed twice")
        if self.start is None:
            self.components[name] = record
            return
        self.components[name] = None
        old = self.start.components.pop(name, None)
        if old is None:
            self.component_changes["added"].append(name)
            self.component_records[record] += 1
        elif old != record:
            if old[0] != record[0]:
                self.component_changes["resized"].append(name)
            elif old[1:3] != record[1:3]:
                self.component_changes["moved"].append(name)
            else:
                self.component_changes["reoriented"].append(name)
            self.component_records[record] += 1
            self.component_records[old] -= 1

    def finish_components(self):
        # Whatever is left of the start layout's instances was removed
        self.component_changes["removed"] = list(self.start.components)
        for record in self.start.components.values():
            self.component_records[record] -= 1
        self.start.components = {}
        self.components = {}

    def read_pin(self, tokens):
        name = tokens[1]
        ports = []
        port = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                raise BadInput(f"pin {name}: unexpected '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "PORT" or (port is None and keyword in ("LAYER", "PLACED", "FIXED", "COVER")):
                port = [[], None]
                ports.append(port)
                if keyword == "PORT":
                    continue
            if keyword in ("NET", "DIRECTION", "USE", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                index += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "LAYER":
                layer = tokens[index]
                index += 1
                while tokens[index] in ("SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                box = tokens[index:index + 8]
                if len(box) != 8 or box[0] != "(" or box[3:5] != [")", "("] or box[7] != ")":
                    raise BadInput(f"pin {name}: cannot read its shape on {layer}")
                port[0].append((layer,) + tuple(integer(value, f"pin {name}") for value in box[1:3] + box[5:7]))
                index += 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                place = tokens[index:index + 5]
                if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                    raise BadInput(f"pin {name}: cannot read its placement")
                port[1] = (integer(place[1], name), integer(place[2], name), place[4])
                index += 5
            else:
                raise BadInput(f"pin {name}: '+ {keyword}' is not supported")
        if name in self.pins:
            raise BadInput(f"pin {name} is listed twice")
        self.pins[name] = tuple(sorted((tuple(sorted(shapes)), place or ()) for shapes, place in ports))

    # Wiring
    def read_net(self, tokens, special, add):
        name = tokens[1]
        try:
            self.read_wiring(tokens, name, special, add)
        except IndexError:
            raise BadInput(f"net {name}: a statement ends early")
        except BadInput as error:
            raise BadInput(f"net {name}: {error}")

    def read_wiring(self, tokens, name, special, add):
        count = len(tokens)
        index = 2

        # Skip the connections
        while index < count and tokens[index] == "(":
            try:
                index = tokens.index(")", index) + 1
            except ValueError:
                raise BadInput("a connection has no ')'")

        widths = self.default_widths
        if "NONDEFAULTRULE" in tokens:
            rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
            if rule not in self.rules:
                raise BadInput(f"unknown non-default rule {rule}")
            widths = dict(widths)
            widths.update(self.rules[rule])

        wired = False
        while index < count:
            if tokens[index] != "+":
                raise BadInput(f"unexpected '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER"):
                index = self.read_routes(tokens, index, special, widths, name, add)
                wired = True
            elif keyword in NET_VALUES:
                index += 1
            else:
                raise BadInput(f"'+ {keyword}' is not supported")
        if wired:
            self.wired_nets += not special

    def read_routes(self, tokens, index, special, widths, net, add):
        count = len(tokens)
        vias = self.vias
        kinds = self.tech.kinds
        while True:
            layer = tokens[index]
            if kinds.get(layer) != "ROUTING":
                raise BadInput(f"wiring on '{layer}', which is not a routing layer")
            index += 1

            # Width and extension past the path ends, in half database units.
            # Regular wires run half their width past each end point, special wires stop at it.
            if special:
                width = integer(tokens[index], "wire width") * 2
                extension = 0
                index += 1
                while index < count and tokens[index] == "+" and tokens[index + 1] == "SHAPE":
                    index += 3
            else:
                if tokens[index] == "TAPER":
                    width = self.default_widths[layer]
                    index += 1
                else:
                    if layer not in widths:
                        raise BadInput(f"the non-default rule gives no width for {layer}")
                    width = widths[layer]
                extension = width // 2

            # Points, then a via or a patch at the last one
            points = []
            closed = False
            while index < count:
                token = tokens[index]
                if token in ("NEW", "+"):
                    break
                if closed:
                    raise BadInput(f"the path on {layer} continues after a via or patch at ({x} {y})")
                if token == "(":
                    if tokens[index + 3] == ")":
                        x, y, end = tokens[index + 1], tokens[index + 2], None
                        index += 4
                    elif tokens[index + 4] == ")":
                        x, y, end = tokens[index + 1], tokens[index + 2], tokens[index + 3]
                        index += 5
                    else:
                        raise BadInput(f"cannot read the point at '{' '.join(tokens[index:index + 5])}'")
                    if "*" in (x, y) and not points:
                        raise BadInput("a '*' coordinate in the first point of a path")
                    x = points[-1][0] if x == "*" else integer(x, "x")
                    y = points[-1][1] if y == "*" else integer(y, "y")
                    end = extension if end is None else integer(end, "extension") * 2
                    points.append((x, y, end))
                    continue
                if token in UNSUPPORTED_WIRING:
                    raise BadInput(f"'{token}' in the wiring on {layer} is not supported")
                if not points:
                    raise BadInput(f"'{token}' on {layer} before any point")
                if token == "RECT":
                    patch = tokens[index + 1:index + 7]
                    if len(points) != 1 or len(patch) != 6 or patch[0] != "(" or patch[5] != ")":
                        raise BadInput(f"cannot read the RECT patch on {layer} at ({x} {y})")
                    left, low, right, high = (integer(value, "RECT") for value in patch[1:5])
                    add(layer, pack_rect((x + left) * 2, (y + low) * 2, (x + right) * 2, (y + high) * 2), net)
                    index += 7
                else:
                    shapes = vias.get(token)
                    if shapes is None:
                        raise BadInput(f"unknown via {token} at ({x} {y})")
                    for via_layer, geometry in shapes:
                        add(via_layer, pack_via(x, y, geometry), net)
                    index += 1
                closed = True
            if not points:
                raise BadInput(f"no points on {layer}")
            if len(points) == 1 and not closed:
                raise BadInput(f"a lone point on {layer} at ({x} {y})")

            # Wire segments between consecutive points
            half = width // 2
            for (x1, y1, end1), (x2, y2, end2) in zip(points, points[1:]):
                if y1 == y2:
                    if x1 > x2:
                        x1, x2, end1, end2 = x2, x1, end2, end1
                    add(layer, pack_rect(2 * x1 - end1, 2 * y1 - half, 2 * x2 + end2, 2 * y1 + half), net)
                elif x1 == x2:
                    if y1 > y2:
                        y1, y2, end1, end2 = y2, y1, end2, end1
                    add(layer, pack_rect(2 * x1 - half, 2 * y1 - end1, 2 * x1 + half, 2 * y2 + end2), net)
                else:
                    raise BadInput(f"a diagonal wire on {layer} from ({x1} {y1}) to ({x2} {y2})")

            if index >= count or tokens[index] == "+":
                return index
            index += 1


def first_names(names):
    seen = []
    for name in names:
        if name not in seen:
            seen.append(name)
            if len(seen) == LISTED:
                break
    return seen


def plural(count, word):
    return f"{count:,} {word}" + ("" if count == 1 else "s")


def listing(names, total):
    shown = " ".join(names)
    return shown + (f" and {total - len(names):,} more" if total > len(names) else "")


def compare(start, result, held):
    rows = []
    details = []
    changed = []

    # Base layers from the instances
    records = result.component_records
    added = sum(count for count in records.values() if count > 0)
    removed = -sum(count for count in records.values() if count < 0)
    changes = result.component_changes
    base_changed = bool(added or removed)
    rows.append(("base", start.counts["COMPONENTS"], result.counts["COMPONENTS"], added, removed, True,
                 base_changed))
    by_name = [(kind, changes[kind]) for kind in ("added", "removed", "moved", "resized", "reoriented")]
    if any(names for _, names in by_name):
        words = ", ".join(f"{len(names):,} {kind.replace('reoriented', 're-oriented')}" for kind, names in by_name)
        touched = [name for _, names in by_name for name in names]
        details.append(f"  base: instances {words}; first: {listing(first_names(touched), len(touched))}")
        if not base_changed:
            details.append("  base: the instances differ only in name, so no base layer changes")
    if base_changed:
        changed.append("base")

    # Pins by name and geometry
    start_pins = set(start.pins.items())
    result_pins = set(result.pins.items())
    pins_added = result_pins - start_pins
    pins_removed = start_pins - result_pins
    pins_changed = bool(pins_added or pins_removed)
    rows.append(("pins", len(start.pins), len(result.pins), len(pins_added), len(pins_removed), True, pins_changed))
    if pins_changed:
        touched = sorted({name for name, _ in pins_added | pins_removed})
        details.append(f"  pins: {plural(len(touched), 'pin')} changed; first: "
                       f"{listing(touched[:LISTED], len(touched))}")
        changed.append("pins")

    # Routing and cut layers
    for layer in start.tech.layers:
        store = start.shapes[layer]
        removed = len(store) + sum(start.extra[layer].values())
        added = len(result.added[layer])
        if start.totals[layer] - removed != result.totals[layer] - added:
            raise BadInput(f"{layer}: the shape counts do not add up ({start.totals[layer]} - {removed} against "
                           f"{result.totals[layer]} - {added})")
        layer_changed = bool(added or removed)
        rows.append((layer, start.totals[layer], result.totals[layer], added, removed, layer in held, layer_changed))
        if not layer_changed:
            continue
        changed.append(layer)
        nets = list(store.values()) + [net for _, net in result.added[layer]]
        distinct = len(set(nets))
        details.append(f"  {layer}: {plural(added, 'shape')} added, {removed:,} removed, in "
                       f"{plural(distinct, 'net')}; first: {listing(first_names(nets), distinct)}")
        if store:
            shape, net = next(iter(store.items()))
            details.append(f"    removed {describe(shape, start.geometry)} of {net}")
        if result.added[layer]:
            shape, net = result.added[layer][0]
            details.append(f"    added {describe(shape, start.geometry)} of {net}")

    # Table, details and verdict
    header = ("Layer", "Start", "Result", "Added", "Removed", "Rule", "Status")
    cells = [header] + [(name, f"{before:,}", f"{after:,}", f"{plus:,}", f"{minus:,}", "held" if kept else "free",
                         "CHANGED" if differs else "same")
                        for name, before, after, plus, minus, kept, differs in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = [f"Start:  {start.path}", f"Result: {result.path}", ""]
    for row in cells:
        lines.append("  ".join(cell.rjust(width) if 0 < column < 5 else cell.ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append("")
    lines += details
    if details:
        lines.append("")
    lines.append(f"Changed masks: {' '.join(changed) if changed else 'none'}")
    broken = [name for name, _, _, _, _, kept, differs in rows if kept and differs]
    if broken:
        labels = ["base layers" if name == "base" else name for name in broken]
        lines.append(f"FAIL: held layers changed: {', '.join(labels)}")
    else:
        lines.append(f"PASS: the base layers, the pins and the held layers ({' '.join(held)}) are unchanged")
    return lines, not broken


def make_bad(tech, layer, good, bad):
    kind = tech.kinds.get(layer)
    if kind is None:
        raise BadInput(f"{layer} is not a routing or cut layer of the technology LEF")
    good = pathlib.Path(good)
    bad = pathlib.Path(bad)
    if bad.exists() and bad.resolve() == good.resolve():
        raise BadInput(f"the bad copy would overwrite {good}")

    # Move a wire across its direction, or a via along x, by one routing track
    if kind == "ROUTING":
        track_layer = layer
        pattern = re.compile(r"^(\s*(?:NEW|\+ ROUTED) (\S+) (?:TAPER )?\( )(-?\d+) (-?\d+)( \) \( )"
                             r"(\*|-?\d+) (\*|-?\d+)( \).*)$")
    else:
        track_layer = tech.layers[tech.layers.index(layer) - 1]
        pattern = re.compile(r"^(\s*(?:NEW|\+ ROUTED) (\S+) (?:TAPER )?\( )(-?\d+) (-?\d+)( \) )(\S+)( ;)?\s*$")
    cut_vias = {name for name, shapes in tech.vias.items() if any(shape[0] == layer for shape in shapes)}

    reader = Reader(good, "good layout")
    say(f"writing {bad}, a copy of {good} with one {layer} shape moved")
    steps = {}
    section = None
    net = None
    moved = None
    try:
        bad.parent.mkdir(parents=True, exist_ok=True)
        with open(bad, "w", encoding="ascii") as output:
            for line in reader:
                if moved is None:
                    tokens = line.split()
                    if tokens[:1] == ["TRACKS"] and tokens[-2:] == [track_layer, ";"]:
                        steps[tokens[1]] = integer(tokens[6], "TRACKS step")
                    elif len(tokens) == 3 and tokens[1].isdigit() and tokens[2] == ";":
                        section = tokens[0]
                        reader.section = section
                    elif tokens[:1] == ["END"]:
                        section = None
                    elif section == "VIAS" and tokens[:1] == ["-"]:
                        if f"+ RECT {layer} " in line or re.search(rf"\+ LAYERS \S+ {layer} \S+", line):
                            cut_vias.add(tokens[1])
                    elif section == "NETS":
                        if tokens[:1] == ["-"]:
                            net = tokens[1]
                        match = pattern.match(line.rstrip("\n"))
                        if match and match.group(2) == layer and kind == "ROUTING":
                            moved = move_wire(match, steps)
                        elif match and kind == "CUT" and match.group(6) in cut_vias:
                            if "X" not in steps:
                                raise reader.error(f"no TRACKS X for {track_layer} ahead of the NETS section")
                            head, _, x, y, middle, via, tail = match.groups()
                            moved = f"{head}{int(x) + steps['X']} {y}{middle}{via}{tail or ''}"
                        if moved is not None:
                            say(f"net {net}, line {reader.number}: '{line.strip()}' becomes '{moved.strip()}'")
                            line = moved + "\n"
                output.write(line)
    except BaseException as error:
        if bad.is_file():
            bad.unlink()
        if isinstance(error, OSError):
            raise BadInput(f"cannot write {bad}: {error}")
        raise
    finally:
        reader.handle.close()
    if moved is None:
        bad.unlink(missing_ok=True)
        raise BadInput(f"{good} has no {layer} shape in its NETS section that could be moved")
    say(f"wrote {bad}, {reader.number:,} lines")


def move_wire(match, steps):
    head, _, x, y, middle, next_x, next_y, tail = match.groups()
    if next_x == "*":
        axis, x = "X", int(x) + steps.get("X", 0)
    elif next_y == "*":
        axis, y = "Y", int(y) + steps.get("Y", 0)
    else:
        return None
    if axis not in steps:
        raise BadInput(f"no TRACKS {axis} for the layer ahead of the NETS section")
    return f"{head}{x} {y}{middle}{next_x} {next_y}{tail}"


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        say(f"FAIL: {message}")
        sys.exit(1)


def main():
    parser = Parser(description="Compare the wiring, pins and instances of two routed DEF files of the same design, "
                    "layer by layer, and fail when a held layer, the pins or the base layers changed. With "
                    "--make-bad, write a copy of the start layout with one shape on a layer moved by a track.")
    parser.add_argument("--held", nargs="+", metavar="LAYER", help="layers that must not change")
    parser.add_argument("--make-bad", metavar="LAYER", help="write RESULT as START with one LAYER shape moved")
    parser.add_argument("--start", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--report")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    args = parser.parse_args()
    if args.make_bad and (args.held or args.report):
        parser.error("--make-bad takes no --held or --report")
    if not args.make_bad and not args.held:
        parser.error("give the held layers with --held, or --make-bad")
    if args.report:
        pathlib.Path(args.report).unlink(missing_ok=True)
    started = time.monotonic()

    try:
        tech = Technology(args.tech_lef)
        if args.make_bad:
            make_bad(tech, args.make_bad, args.start, args.result)
            return 0
        unknown = [layer for layer in args.held if layer not in tech.kinds]
        if unknown:
            raise BadInput(f"held layers {' '.join(unknown)} are not routing or cut layers of {tech.path}")
        geometry = Geometry()
        start = Layout(args.start, "start", tech, geometry)
        start.read()
        result = Layout(args.result, "result", tech, geometry, start)
        result.read()
        lines, passed = compare(start, result, args.held)
    except BadInput as error:
        say(f"FAIL: {error}")
        return 1

    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        path = pathlib.Path(args.report)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(report)
        say(f"report in {path}")
    say(f"{'passed' if passed else 'failed'} in {time.monotonic() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
