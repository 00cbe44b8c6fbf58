import argparse
import re
import math
import sys
import time
from array import array

LAYERS = ("met3", "met4")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "REGIONS", "COMPONENTMASKSHIFT", "PINPROPERTIES", "BLOCKAGES",
                    "SLOTS", "SCANCHAINS", "GROUPS", "STYLES", "BEGINEXT"}
READ_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS"}
NEEDED_SECTIONS = ("NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS")
NET_PROPERTIES = {"USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "SHIELDNET", "XTALK", "FREQUENCY"}
ROUTING_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
FACTOR = 2
BIN = 20000  # dbu, side of the search grid
MISS_LINES = 40

KIND_NAMES = {0: "wire", 1: "via", 2: "patch", 3: "special wire", 4: "special via", 5: "pin", 6: "macro",
              7: "fill"}


class Unparsed(Exception):
    pass


# GEOMETRY

def place_macro(rect, orient, x, y, width, height):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    moved = []
    for px, py in corners:
        if orient == "N":
            point = (px, py)
        elif orient == "S":
            point = (width - px, height - py)
        elif orient == "W":
            point = (height - py, px)
        elif orient == "E":
            point = (py, width - px)
        elif orient == "FN":
            point = (width - px, py)
        elif orient == "FS":
            point = (px, height - py)
        elif orient == "FW":
            point = (py, px)
        else:
            point = (height - py, width - px)
        moved.append(point)
    (ax, ay), (bx, by) = moved
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def turn_about(rect, orient):
    x1, y1, x2, y2 = rect
    moved = []
    for px, py in ((x1, y1), (x2, y2)):
        moved.append({"N": (px, py), "S": (-px, -py), "W": (-py, px), "E": (py, -px), "FN": (-px, py),
                      "FS": (px, -py), "FW": (py, px), "FE": (-py, -px)}[orient])
    (ax, ay), (bx, by) = moved
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def gap_squared(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return dx * dx + dy * dy


# TECHNOLOGY LEF

def read_tech_lef(path):
    layers = {}
    vias = {}
    block = None
    name = None
    in_table = False
    via_layer = None
    with open(path) as lef:
        for line in lef:
            parts = line.split("#", 1)[0].split()
            if not parts:
                continue
            if block is None:
                if parts[0] == "LAYER" and len(parts) >= 2:
                    block, name = "layer", parts[1]
                    layers[name] = {"width": None, "spacing": [], "type": None}
                elif parts[0] == "VIA" and len(parts) >= 2:
                    block, name = "via", parts[1]
                    vias[name] = []
                elif parts[0] in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(parts) >= 2:
                    block, name = "skip", parts[1]
                elif parts[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                    block, name = "skip", parts[0]
                continue
            if parts[0] == "END" and len(parts) == 2 and parts[1] == name:
                block, name, in_table, via_layer = None, None, False, None
                continue
            if block == "layer":
                layer = layers[name]
                if in_table:
                    if parts[0] == "WIDTH" and len(parts) >= 3:
                        layer["spacing"].extend(float(value) for value in parts[2:] if value != ";")
                    if parts[-1] == ";":
                        in_table = False
                elif parts[0] == "TYPE":
                    layer["type"] = parts[1]
                elif parts[0] == "SPACINGTABLE":
                    in_table = True
                elif parts[0] == "WIDTH" and len(parts) == 3 and layer["width"] is None:
                    layer["width"] = float(parts[1])
                elif parts[0] == "SPACING" and len(parts) == 3:
                    layer["spacing"].append(float(parts[1]))
            elif block == "via":
                if parts[0] == "LAYER":
                    via_layer = parts[1]
                elif parts[0] == "RECT" and via_layer is not None:
                    values = [float(value) for value in parts[1:5]]
                    vias[name].append((via_layer, tuple(values)))
    return layers, vias


# MACRO LEF

def read_macro_lefs(paths):
    macros = {}
    for path in paths:
        with open(path) as lef:
            macro = None
            part = None
            layer = None
            for line in lef:
                parts = line.split("#", 1)[0].split()
                if not parts:
                    continue
                if parts[0] == "MACRO":
                    macro = {"size": None, "origin": (0.0, 0.0), "rects": []}
                    macros[parts[1]] = macro
                    part = None
                elif macro is None:
                    continue
                elif parts[0] == "SIZE":
                    macro["size"] = (float(parts[1]), float(parts[3]))
                elif parts[0] == "ORIGIN":
                    macro["origin"] = (float(parts[1]), float(parts[2]))
                elif parts[0] == "PIN":
                    part = "pin " + parts[1]
                elif parts[0] == "OBS":
                    part = "obstruction"
                elif parts[0] == "LAYER":
                    layer = parts[1]
                elif parts[0] == "RECT" and layer in LAYERS and part is not None:
                    values = [float(value) for value in parts[1:5]]
                    macro["rects"].append((layer, tuple(values), part))
                elif parts[0] == "POLYGON" and layer in LAYERS and part is not None:
                    raise Unparsed(f"{path}: polygon on {layer} in a macro")
    return {name: macro for name, macro in macros.items() if macro["rects"]}


# DEF

class Layout:

    def __init__(self, tech_layers, tech_vias, macros, rule_name, prefix, stages):
        self.tech_layers = tech_layers
        self.tech_vias = tech_vias
        self.macros = macros
        self.rule_name = rule_name
        self.prefix = prefix
        self.stage = re.compile(prefix[:-len("net_")] + f"({stages})")
        self.trunk_name = re.compile(prefix + f"({stages})")
        self.dbu = None
        self.vias = {}
        self.rules = {}
        self.sections = set()
        self.names = []
        self.others = {layer: [array("i"), array("i"), array("i"), array("i"), array("i"), array("b")]
                       for layer in LAYERS}
        self.trunk = {}
        self.macro_count = 0
        self.pin_count = 0

    def scale(self, value):
        return int(round(value * self.dbu))

    def default_width(self, layer):
        return self.scale(self.tech_layers[layer]["width"])

    # VIAS and rules

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.tech_vias:
            shapes = [(layer, tuple(self.scale(value) for value in rect))
                      for layer, rect in self.tech_vias[name] if layer in self.tech_layers]
            self.vias[name] = shapes
            return shapes
        raise Unparsed(f"via {name} is defined neither in the DEF nor in the technology LEF")

    def read_via(self, parts):
        name = parts[1]
        fields = {}
        rects = []
        index = 2
        while index < len(parts) and parts[index] != ";":
            if parts[index] != "+":
                raise Unparsed("via field")
            key = parts[index + 1]
            if key == "RECT":
                layer = parts[index + 2]
                x1, y1, x2, y2 = (int(parts[index + i]) for i in (4, 5, 8, 9))
                rects.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                index += 11
                continue
            end = index + 2
            while end < len(parts) and parts[end] not in ("+", ";"):
                end += 1
            fields[key] = parts[index + 2:end]
            index = end
        if "VIARULE" in fields:
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
            bottom, _, top = fields["LAYERS"]
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offset[0], offset[1]),
                                                                  (top, top_x, top_y, offset[2], offset[3])):
                x = origin_x + shift_x
                y = origin_y + shift_y
                left = x - span_x // 2 - enclose_x
                bottom_edge = y - span_y // 2 - enclose_y
                rects.append((layer, (left, bottom_edge, left + span_x + 2 * enclose_x,
                                      bottom_edge + span_y + 2 * enclose_y)))
        elif not rects:
            raise Unparsed("via without geometry")
        self.vias[name] = rects

    def read_rule(self, parts):
        if parts[0] == "-":
            self.current_rule = {}
            self.rules[parts[1]] = self.current_rule
            return
        if parts[0] == ";":
            return
        if parts[0] != "+":
            raise Unparsed("rule line")
        key = parts[1]
        if key == "LAYER":
            entry = {}
            index = 3
            while index < len(parts) and parts[index] not in ("+", ";"):
                entry[parts[index]] = int(parts[index + 1])
                index += 2
            if set(entry) - {"WIDTH", "SPACING", "DIAGWIDTH", "WIREEXT"}:
                raise Unparsed("rule layer field")
            self.current_rule[parts[2]] = entry
        elif key not in ("VIA", "VIARULE", "MINCUTS", "HARDSPACING", "PROPERTY"):
            raise Unparsed("rule line")

    # Instances, pins and fill

    def read_component(self, parts):
        if parts[0] != "-":
            raise Unparsed("component line")
        macro = self.macros.get(parts[2])
        if macro is None:
            return
        for index, token in enumerate(parts):
            if token in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(parts[index + 2]), int(parts[index + 3]), parts[index + 5]
                break
        else:
            return
        width, height = (self.scale(value) for value in macro["size"])
        origin_x, origin_y = (self.scale(value) for value in macro["origin"])
        for layer, rect, part in macro["rects"]:
            local = tuple(self.scale(value) for value in rect)
            local = (local[0] + origin_x, local[1] + origin_y, local[2] + origin_x, local[3] + origin_y)
            self.add_other(layer, place_macro(local, orient, x, y, width, height), f"{parts[1]} {part}", 6)
        self.macro_count += 1

    def read_pin(self, parts):
        if parts[0] == "-":
            self.pin = {"name": parts[1], "rects": [], "net": None}
            self.pin["net"] = parts[parts.index("NET") + 1] if "NET" in parts else parts[1]
            return
        if parts[0] != "+":
            raise Unparsed("pin line")
        key = parts[1]
        if key == "LAYER":
            values = [int(parts[i]) for i in (4, 5, 8, 9)]
            self.pin["rects"].append((parts[2], (values[0], values[1], values[2], values[3])))
        elif key in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(parts[3]), int(parts[4]), parts[6]
            for layer, rect in self.pin["rects"]:
                if layer in LAYERS:
                    turned = turn_about(rect, orient)
                    self.add_other(layer, (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y),
                                   self.pin["net"], 5)
            self.pin["rects"] = []
            self.pin_count += 1
        elif key not in ("PORT", "NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY",
                         "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                         "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA", "ANTENNAMODEL", "ANTENNAPINMAXAREACAR",
                         "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINMAXCUTCAR"):
            raise Unparsed("pin field")

    def read_fill(self, parts):
        if parts[0] == "-" and parts[1] == "LAYER":
            self.fill_layer = parts[2]
            parts = parts[3:]
        index = 0
        while index < len(parts):
            if parts[index] == "RECT":
                values = [int(parts[index + i]) for i in (2, 3, 6, 7)]
                if self.fill_layer in LAYERS:
                    self.add_other(self.fill_layer, (min(values[0], values[2]), min(values[1], values[3]),
                                                     max(values[0], values[2]), max(values[1], values[3])),
                                   "fill", 7)
                index += 9
            elif parts[index] in (";", "+", "OPC"):
                index += 1
            else:
                raise Unparsed("fill line")

    # Nets

    def start_net(self, name, special):
        self.net = {"name": name, "special": special, "rule": None, "driven": False, "wires": [],
                    "shapes": [], "routing": False}

    def read_net_fields(self, parts, index):
        net = self.net
        while index < len(parts):
            token = parts[index]
            if token == "(":
                end = parts.index(")", index)

                # A net driven by a trunk stage is a trunk net even if it has been renamed.
                if (end - index >= 3 and self.stage.fullmatch(parts[index + 1])
                        and parts[index + 2] in ("X", "Y")):
                    net["driven"] = True
                index = end + 1
            elif token == "+":
                key = parts[index + 1]
                if key in ROUTING_KEYS:
                    self.read_wiring(parts[index + 2:])
                    return
                if key == "NONDEFAULTRULE":
                    net["rule"] = parts[index + 2]
                    index += 3
                elif key in NET_PROPERTIES:
                    index += 3
                else:
                    raise Unparsed(f"net field {key}")
            elif token == ";":
                self.finish_net()
                return
            else:
                raise Unparsed(f"net token {token}")

    def read_net(self, parts):
        head = parts[0]
        if (self.net is None) != (head == "-"):
            raise Unparsed("net statement out of order")
        if head == "NEW":
            self.read_wiring(parts[1:])
        elif head == "+" and parts[1] in ROUTING_KEYS:
            self.read_wiring(parts[2:])
        elif head == "-":
            self.start_net(parts[1], self.section == "SPECIALNETS")
            self.read_net_fields(parts, 2)
        elif head in ("(", "+", ";") and not self.net["routing"]:
            self.read_net_fields(parts, 0)
        elif head == "+" and self.net["special"] and parts[1] in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN"):
            self.read_net_fields(parts, 0)
        else:
            raise Unparsed("net line")

    def read_wiring(self, parts):
        net = self.net
        net["routing"] = True
        if net["special"]:
            self.read_special_wiring(parts)
            return
        layer = parts[0]
        index = 1
        taper = None
        if parts[index] == "TAPER":
            taper = ""
            index += 1
        elif parts[index] == "TAPERRULE":
            taper = parts[index + 1]
            index += 2
        last = None
        virtual = False
        count = len(parts)
        while index < count:
            token = parts[index]
            if token == "(":
                if parts[index + 3] == ")":
                    x_text, y_text, extension = parts[index + 1], parts[index + 2], None
                    index += 4
                elif parts[index + 4] == ")":
                    x_text, y_text, extension = parts[index + 1], parts[index + 2], int(parts[index + 3])
                    index += 5
                else:
                    raise Unparsed("routing point")
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                if last is not None and not virtual:
                    if x != last[0] and y != last[1]:
                        raise Unparsed("diagonal wire")
                    if layer in LAYERS:
                        net["wires"].append((layer, last[0], last[1], last[2], x, y, extension, taper))
                last = (x, y, extension)
                virtual = False
            elif token == "RECT":
                if parts[index + 1] != "(" or parts[index + 6] != ")" or last is None:
                    raise Unparsed("routing rect")
                if layer in LAYERS:
                    x1, y1, x2, y2 = (int(parts[index + i]) for i in (2, 3, 4, 5))
                    net["shapes"].append((layer, (last[0] + min(x1, x2), last[1] + min(y1, y2),
                                                  last[0] + max(x1, x2), last[1] + max(y1, y2)), 2))
                index += 7
            elif token == "VIRTUAL":
                virtual = True
                index += 1
            elif token == ";":
                self.finish_net()
                return
            elif token in ("MASK", "STYLE"):
                raise Unparsed(f"routing {token}")
            else:
                if last is None:
                    raise Unparsed("via without a point")
                orient = "N"
                index += 1
                if index < count and parts[index] in ORIENTS:
                    orient = parts[index]
                    index += 1
                shapes = self.via_shapes(token)
                via_layers = tuple(sorted({via_layer for via_layer, rect in shapes}))
                for via_layer, rect in shapes:
                    if via_layer in LAYERS:
                        turned = turn_about(rect, orient)
                        net["shapes"].append((via_layer, (turned[0] + last[0], turned[1] + last[1],
                                                          turned[2] + last[0], turned[3] + last[1]), 1,
                                              token, via_layers))
                metals = [name for name in via_layers if self.tech_layers.get(name, {}).get("type") == "ROUTING"]
                others = [name for name in metals if name != layer]
                if len(others) == 1:
                    layer = others[0]
                last = (last[0], last[1], None)

    # Special wires end flush with their points unless a point gives an extension, as
    # the follow-pin rails show, which end exactly at their rows' ends.
    def read_special_wiring(self, parts):
        net = self.net
        layer = parts[0]
        width = int(parts[1])
        index = 2
        last = None
        count = len(parts)
        while index < count:
            token = parts[index]
            if token == "+":
                if parts[index + 1] == "SHAPE":
                    index += 3
                elif parts[index + 1] in ("ROUTED", "FIXED", "COVER"):
                    self.read_special_wiring(parts[index + 2:])
                    return
                else:
                    raise Unparsed("special wiring field")
            elif token == "(":
                if parts[index + 3] == ")":
                    x_text, y_text, extension = parts[index + 1], parts[index + 2], 0
                    index += 4
                elif parts[index + 4] == ")":
                    x_text, y_text, extension = parts[index + 1], parts[index + 2], int(parts[index + 3])
                    index += 5
                else:
                    raise Unparsed("routing point")
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                if last is not None and layer in LAYERS:
                    if x != last[0] and y != last[1]:
                        raise Unparsed("diagonal special wire")
                    half = width // 2
                    if y == last[1]:
                        rect = (min(x, last[0]) - extension, y - half, max(x, last[0]) + extension, y + half)
                    else:
                        rect = (x - half, min(y, last[1]) - extension, x + half, max(y, last[1]) + extension)
                    net["shapes"].append((layer, rect, 3))
                last = (x, y)
            elif token == ";":
                self.finish_net()
                return
            elif token in ("MASK", "DO", "POLYGON", "RECT", "VIRTUAL"):
                raise Unparsed(f"special wiring {token}")
            else:
                if last is None:
                    raise Unparsed("via without a point")
                index += 1
                orient = "N"
                if index < count and parts[index] in ORIENTS:
                    orient = parts[index]
                    index += 1
                for via_layer, rect in self.via_shapes(token):
                    if via_layer in LAYERS:
                        turned = turn_about(rect, orient)
                        net["shapes"].append((via_layer, (turned[0] + last[0], turned[1] + last[1],
                                                          turned[2] + last[0], turned[3] + last[1]), 4))

    def wire_width(self, layer, rule, taper):
        if taper == "":
            return self.default_width(layer)
        name = taper if taper is not None else rule
        if name is not None:
            entry = self.rules.get(name, {}).get(layer)
            if entry and "WIDTH" in entry:
                return entry["WIDTH"]
        return self.default_width(layer)

    def finish_net(self):
        net = self.net
        name = net["name"]
        by_name = self.trunk_name.fullmatch(name) is not None
        is_trunk = not net["special"] and (by_name or net["rule"] == self.rule_name or net["driven"])
        # Routed wires run half their width past each point.
        segments = []
        for layer, x1, y1, ext1, x2, y2, ext2, taper in net["wires"]:
            width = self.wire_width(layer, net["rule"], taper)
            half = width // 2
            start = half if ext1 is None else ext1
            end = half if ext2 is None else ext2
            if (x1, y1) > (x2, y2):
                x1, y1, x2, y2, start, end = x2, y2, x1, y1, end, start
            if y1 == y2:
                rect = (x1 - start, y1 - half, x2 + end, y1 + half)
            else:
                rect = (x1 - half, y1 - start, x1 + half, y2 + end)
            segments.append({"layer": layer, "rect": rect, "width": width, "length": abs(x2 - x1) + abs(y2 - y1),
                             "taper": taper, "start": (x1, y1)})
        if is_trunk:
            self.trunk[name] = {"rule": net["rule"], "segments": segments, "shapes": net["shapes"],
                                "by_name": by_name, "driven": net["driven"]}
        else:
            for segment in segments:
                self.add_other(segment["layer"], segment["rect"], name, 0)
            for shape in net["shapes"]:
                self.add_other(shape[0], shape[1], name, shape[2])
        self.net = None

    def add_other(self, layer, rect, label, kind):
        columns = self.others[layer]
        for column, value in zip(columns, rect):
            column.append(value)
        columns[4].append(len(self.names))
        self.names.append(label)
        columns[5].append(kind)

    # Reading

    def read(self, path):
        section = None
        self.section = None
        self.net = None
        self.pin = None
        self.fill_layer = None
        self.current_rule = None
        handlers = {"VIAS": self.read_via_line, "NONDEFAULTRULES": self.read_rule, "COMPONENTS": self.read_component,
                    "PINS": self.read_pin, "SPECIALNETS": self.read_net, "NETS": self.read_net,
                    "FILLS": self.read_fill}
        handler = None
        with open(path) as layout:
            for number, line in enumerate(layout, 1):
                parts = line.split()
                if not parts:
                    continue
                try:
                    if section is None:
                        key = parts[0]
                        if key == "UNITS":
                            self.dbu = int(parts[3])
                        elif key in READ_SECTIONS:
                            if self.dbu is None:
                                raise Unparsed("section before UNITS")
                            section = key
                            self.section = key
                            self.sections.add(key)
                            handler = handlers[key]
                            if key == "COMPONENTS" and not self.macros:
                                handler = None
                        elif key in SKIPPED_SECTIONS:
                            section = key
                            handler = None
                        continue
                    if parts[0] in ("END", "ENDEXT") and (len(parts) == 1 or parts[1] == section):
                        if self.net is not None:
                            raise Unparsed("net without its closing semicolon")
                        section = None
                        self.section = None
                        continue
                    if handler is not None:
                        handler(parts)
                except (Unparsed, IndexError, ValueError, KeyError) as error:
                    text = line.strip()
                    if len(text) > 160:
                        text = text[:160] + " ..."
                    raise Unparsed(f"{path}:{number}: unparsed line in {section or 'header'} ({error}): {text}")
        if section is not None:
            raise Unparsed(f"{path}: section {section} has no END")

    def read_via_line(self, parts):
        if parts[0] == "-":
            self.via_text = list(parts)
        else:
            self.via_text.extend(parts)
        if self.via_text[-1] == ";":
            self.read_via(self.via_text)


# CHECKS

def check_spacing(layout, spacing, victims):
    grid = {}
    for index, (net_name, layer, rect, kind) in enumerate(victims):
        reach = spacing[layer]
        for bx in range((rect[0] - reach) // BIN, (rect[2] + reach) // BIN + 1):
            for by in range((rect[1] - reach) // BIN, (rect[3] + reach) // BIN + 1):
                grid.setdefault((layer, bx, by), []).append(index)

    # Each trunk shape and other net keep their closest pair only.
    found = {}

    def test(layer, rect, label, kind, owner):
        limit = spacing[layer] * spacing[layer]
        seen = set()
        for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
            for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                for index in grid.get((layer, bx, by), ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    victim = victims[index]
                    if victim[0] == owner or victim[0] == label:
                        continue
                    distance = gap_squared(victim[2], rect)
                    if distance < limit:
                        key = (index, label)
                        if key not in found or distance < found[key][0]:
                            found[key] = (distance, kind, rect)

    for layer in LAYERS:
        x1s, y1s, x2s, y2s, labels, kinds = layout.others[layer]
        for item in range(len(x1s)):
            x1, x2 = x1s[item], x2s[item]
            y1, y2 = y1s[item], y2s[item]
            if x2 - x1 < BIN and y2 - y1 < BIN:
                left, right, low, high = x1 // BIN, x2 // BIN, y1 // BIN, y2 // BIN
                if ((layer, left, low) not in grid and (layer, right, high) not in grid
                        and (layer, left, high) not in grid and (layer, right, low) not in grid):
                    continue
            test(layer, (x1, y1, x2, y2), layout.names[labels[item]], kinds[item], None)
    for name, trunk in layout.trunk.items():
        for segment in trunk["segments"]:
            test(segment["layer"], segment["rect"], name, 0, name)
        for shape in trunk["shapes"]:
            test(shape[0], shape[1], name, shape[2], name)

    misses = []
    pairs = set()
    for (index, label), (distance, kind, rect) in found.items():
        net_name, layer, victim_rect, victim_kind = victims[index]
        if label in layout.trunk:
            pair = (min(net_name, label), max(net_name, label), layer,
                    tuple(sorted([victim_rect, rect])))
            if pair in pairs:
                continue
            pairs.add(pair)
        misses.append((net_name, layer, victim_rect, victim_kind, label, kind, math.sqrt(distance)))
    return misses


def main():
    parser = argparse.ArgumentParser(description="clock trunk routing rule on a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEFs for pins and obstructions")
    parser.add_argument("--rule", default="clock_trunk")
    parser.add_argument("--prefix", default="clock_trunk_net_")
    # The trunk runs from the core root to the group splitters and along the early
    # branches' feeds; the splitter and tap outputs below it are distribution.
    parser.add_argument("--taper-limit", type=float, default=2.0,
                        help="longest tapered stub, in um, taken as pin access")
    parser.add_argument("--stages", default=r"root|root_.*|repeat_.*|early_root|early_[0-9]+_feed_[0-9]+",
                        help="stage names of the trunk, after the prefix")
    args = parser.parse_args()
    started = time.time()

    try:
        tech_layers, tech_vias = read_tech_lef(args.tech_lef)
        for layer in LAYERS:
            if layer not in tech_layers or tech_layers[layer]["width"] is None or not tech_layers[layer]["spacing"]:
                raise Unparsed(f"{args.tech_lef}: no minimum width or spacing for {layer}")
        macros = read_macro_lefs(args.lef)
        layout = Layout(tech_layers, tech_vias, macros, args.rule, args.prefix, args.stages)
        layout.read(args.def_file)
    except (Unparsed, OSError) as error:
        print(f"error: {error}")
        print("FAIL check-trunk")
        return 1

    problems = []
    missing = [section for section in NEEDED_SECTIONS if section not in layout.sections]
    if args.lef and "COMPONENTS" not in layout.sections:
        missing.append("COMPONENTS")
    for section in missing:
        problems.append(f"no {section} section")

    # RULE

    minimum = {layer: (layout.scale(tech_layers[layer]["width"]), layout.scale(min(tech_layers[layer]["spacing"])))
               for layer in LAYERS}
    rule = layout.rules.get(args.rule)
    spacing = {}
    if rule is None:
        problems.append(f"rule {args.rule} is not in NONDEFAULTRULES")
    for layer in LAYERS:
        width_needed = int(round(FACTOR * minimum[layer][0]))
        spacing_needed = int(round(FACTOR * minimum[layer][1]))
        entry = (rule or {}).get(layer, {})
        width = entry.get("WIDTH")
        space = entry.get("SPACING")
        print(f"rule {args.rule} {layer}: width {width} spacing {space} dbu, minimum {minimum[layer][0]} and "
              f"{minimum[layer][1]}, needed {width_needed} and {spacing_needed}")
        if rule is not None and (width is None or width < width_needed):
            problems.append(f"rule {args.rule} {layer} width {width} under {width_needed}")
        if rule is not None and (space is None or space < spacing_needed):
            problems.append(f"rule {args.rule} {layer} spacing {space} under {spacing_needed}")
        spacing[layer] = max(space or 0, spacing_needed)

    # NETS

    taper_limit = int(round(args.taper_limit * layout.dbu))
    trunk = layout.trunk
    if not trunk:
        problems.append("no trunk nets")
    victims = []
    per_net = {}
    for name in sorted(trunk):
        net = trunk[name]
        counts = {layer: [0, 0] for layer in LAYERS}
        width_misses = 0
        tapers = 0
        pin_tapers = 0
        for segment in net["segments"]:
            layer = segment["layer"]
            counts[layer][0] += 1
            counts[layer][1] += segment["length"]

            # The router draws a rule's wire at default width where it meets a pin's via
            # stack (TAPER). A stub this short is pin access, outside the rule.
            if segment["taper"] is not None and segment["length"] <= taper_limit:
                pin_tapers += 1
                continue
            if segment["width"] < int(round(FACTOR * minimum[layer][0])):
                width_misses += 1
            if segment["taper"] is not None:
                tapers += 1
            victims.append((name, layer, segment["rect"], "wire" if segment["taper"] is None else "taper wire"))
        # A via down to met2 is where the net leaves for its pins, and its met3 pad and
        # the patches beside it are left out. Tapered wires stay in.
        for shape in net["shapes"]:
            if shape[2] == 1 and set(shape[4]) == {"met3", "via3", "met4"}:
                victims.append((name, shape[0], shape[1], "via " + shape[3]))
        per_net[name] = {"counts": counts, "width": width_misses, "tapers": tapers, "pin_tapers": pin_tapers,
                         "spacing": 0}
        how = [text for text, flag in (("name", net["by_name"]), ("rule", net["rule"] == args.rule),
                                       ("driver", net["driven"])) if flag]
        per_net[name]["how"] = "+".join(how)
        if net["rule"] != args.rule:
            problems.append(f"{name} does not carry {args.rule} (rule {net['rule'] or 'none'})")

    misses = check_spacing(layout, spacing, victims) if victims else []
    for miss in misses:
        per_net[miss[0]]["spacing"] += 1

    for name in sorted(trunk):
        entry = per_net[name]
        met3, met4 = entry["counts"]["met3"], entry["counts"]["met4"]
        print(f"{name}: found by {entry['how']}, rule {trunk[name]['rule'] or 'none'}, met3 {met3[0]} segments "
              f"{met3[1] / layout.dbu:.2f} um, met4 {met4[0]} segments {met4[1] / layout.dbu:.2f} um, "
              f"width misses {entry['width']} ({entry['tapers']} tapered), spacing misses {entry['spacing']}, "
              f"pin access stubs {entry['pin_tapers']}")

    misses.sort(key=lambda miss: (miss[0], miss[1], miss[2]))
    for miss in misses[:MISS_LINES]:
        net_name, layer, rect, victim_kind, label, kind, distance = miss
        where = f"({rect[0] / layout.dbu:.3f} {rect[1] / layout.dbu:.3f}) ({rect[2] / layout.dbu:.3f} " \
                f"{rect[3] / layout.dbu:.3f})"
        print(f"spacing miss {layer} {net_name} {victim_kind} {where}: {label} {KIND_NAMES[kind]} at "
              f"{distance / layout.dbu:.3f} um, under {spacing[layer] / layout.dbu:.3f} um")
    if len(misses) > MISS_LINES:
        print(f"... {len(misses) - MISS_LINES} more spacing misses")
    for problem in problems:
        print(f"error: {problem}")

    kinds = {}
    for layer in LAYERS:
        for kind in layout.others[layer][5]:
            kinds[kind] = kinds.get(kind, 0) + 1
    print("other shapes on met3 and met4: " + ", ".join(f"{KIND_NAMES[kind]} {kinds.get(kind, 0)}"
                                                         for kind in sorted(KIND_NAMES)))
    print(f"included: {layout.pin_count} top-level pins and {layout.macro_count} placed macros with met3 or met4 "
          f"geometry; trunk wires (tapered ones too) and met3-met4 vias are checked against other nets and other "
          f"trunk nets")
    print("excluded: routing blockages, cut shapes, a trunk net's shapes against its own, and the pads of its vias "
          "that leave met3 and met4 and the patches beside them, where the net goes down to its pins")
    total = {layer: sum(entry["counts"][layer][1] for entry in per_net.values()) / layout.dbu for layer in LAYERS}
    width_total = sum(entry["width"] for entry in per_net.values())
    stubs = sum(entry["pin_tapers"] for entry in per_net.values())
    print(f"pin access stubs: {stubs} tapered segments of at most {args.taper_limit} um left out of width and spacing")
    print(f"trunk nets {len(trunk)}, met3 {total['met3']:.2f} um, met4 {total['met4']:.2f} um, "
          f"width misses {width_total}, spacing misses {len(misses)}")
    print(f"read and checked in {time.time() - started:.0f} s")
    if problems or width_total or misses:
        print("FAIL check-trunk")
        return 1
    print("PASS check-trunk")
    return 0


if __name__ == "__main__":
    sys.exit(main())
