"""DEF, LEF and settings readers"""

import glob
import os
import re


class ParseError(Exception):
    pass


# Tokens and statements

TOKEN = re.compile(r'"[^"]*"|\(|\)|;|[^\s();]+')


def tokenize(text):
    text = re.sub(r"#[^\n]*", "", text)
    return TOKEN.findall(text)


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


# LEF

class LefMacro:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


class LefPin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.rects = []


class Lef:
    def __init__(self):
        self.macros = {}

    def read(self, path):
        with open(path) as handle:
            tokens = tokenize(handle.read())
        macro = None
        pin = None
        layer = None
        in_obs = False
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "PROPERTYDEFINITIONS" and macro is None:
                while index + 1 < len(tokens) and tokens[index:index + 2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
                index += 2
                continue
            if token == "MACRO" and macro is None:
                macro = LefMacro(tokens[index + 1])
                self.macros[macro.name] = macro
                index += 2
                continue
            if macro is None:
                index += 1
                continue

            # Close a pin, the macro, or a PORT or OBS group
            if token == "END":
                following = tokens[index + 1] if index + 1 < len(tokens) else ""
                if pin is not None and following == pin.name:
                    pin = None
                    index += 2
                elif pin is None and following == macro.name:
                    macro = None
                    index += 2
                else:
                    in_obs = False
                    index += 1
                continue
            if token == "PIN" and pin is None:
                pin = LefPin(tokens[index + 1])
                macro.pins[pin.name] = pin
                index += 2
                continue
            if token in ("OBS", "PORT"):
                in_obs = token == "OBS"
                index += 1
                continue

            # Read one statement up to its semicolon
            end = index
            while end < len(tokens) and tokens[end] != ";":
                end += 1
            statement = tokens[index:end]
            index = end + 1
            if not statement:
                continue
            key = statement[0]
            if pin is not None and not in_obs:
                if key == "DIRECTION":
                    pin.direction = statement[1]
                elif key == "USE":
                    pin.use = statement[1]
                elif key == "LAYER":
                    layer = statement[1]
                elif key == "RECT":
                    values = [float(value) for value in statement[1:]
                              if value not in ("(", ")", "MASK") and not value.isalpha()]
                    values = values[-4:]
                    pin.rects.append((layer, values[0], values[1], values[2], values[3]))
            elif pin is None and not in_obs:
                if key == "CLASS":
                    macro.cell_class = " ".join(statement[1:])
                elif key == "SIZE":
                    macro.width = float(statement[1])
                    macro.height = float(statement[3])
        return self


def kit_lef_files():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    base = os.path.join(root, "ihp-sg13g2", "libs.ref")
    files = [os.path.join(base, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
             os.path.join(base, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    files += sorted(glob.glob(os.path.join(base, "sg13g2_sram", "lef", "*.lef")))
    return files


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        if not os.path.isfile(path):
            raise ParseError(f"LEF {path} not found")
        lef.read(path)
    return lef


# DEF

class Component:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.status = "UNPLACED"
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"
        self.halo = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = ""
        self.direction = ""
        self.use = "SIGNAL"
        self.special = False
        self.shapes = []


class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.use = "SIGNAL"
        self.layers = set()


class ScanChain:
    def __init__(self, name):
        self.name = name
        self.start = None
        self.stop = None
        self.elements = []


class Def:
    def __init__(self):
        self.design = ""
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.scan_chains = []

    def um(self, value):
        return float(value) / self.dbu


def point_list(tokens):
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            end = tokens.index(")", index)
            points.append(tokens[index + 1:end])
            index = end + 1
        else:
            index += 1
    return points


def split_plus(tokens):
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
    return groups


def transform_offset(orient, dx, dy):
    table = {
        "N": (dx, dy), "S": (-dx, -dy), "E": (dy, -dx), "W": (-dy, dx),
        "FN": (-dx, dy), "FS": (dx, -dy), "FE": (dy, dx), "FW": (-dy, -dx),
    }
    if orient not in table:
        raise ParseError(f"unknown orientation {orient}")
    return table[orient]


DEF_SECTIONS = ("COMPONENTS", "PINS", "NETS", "SCANCHAINS", "BLOCKAGES", "SPECIALNETS", "VIAS",
                "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS", "PINPROPERTIES",
                "STYLES", "SLOTS")


def read_def(path):
    if not os.path.isfile(path):
        raise ParseError(f"DEF {path} not found")
    design = Def()
    section = None
    with open(path) as handle:
        for statement in statements(def_tokens(handle)):
            if not statement:
                continue
            key = statement[0]

            # Track sections
            if key == "END" and len(statement) > 1 and statement[1] == section:
                section = None
            elif section is None:
                if key in DEF_SECTIONS:
                    section = key
                else:
                    read_header(design, statement)
            elif key == "-":
                read_item(design, section, statement)
    return design


def def_tokens(handle):
    """Tokens of a DEF, line by line, with a semicolon after each END of a section."""
    previous = None
    for line in handle:
        for token in TOKEN.findall(line.split("#", 1)[0]):
            yield token
            if previous == "END" and token in DEF_SECTIONS + ("DESIGN",):
                yield ";"
            previous = token


def read_header(design, statement):
    key = statement[0]
    if key == "DESIGN" and len(statement) > 1:
        design.design = statement[1]
    elif key == "UNITS":
        design.dbu = float(statement[-1])
    elif key == "DIEAREA":
        points = [[design.um(value) for value in point] for point in point_list(statement[1:])]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        design.die = (min(xs), min(ys), max(xs), max(ys))
    elif key == "ROW":
        design.rows.append(statement)


def read_item(design, section, statement):
    if section == "COMPONENTS":
        parse_component(design, statement)
    elif section == "PINS":
        parse_pin(design, statement)
    elif section == "NETS":
        parse_net(design, statement)
    elif section == "SCANCHAINS":
        parse_scan_chain(design, statement)


def parse_component(design, statement):
    component = Component(statement[1], statement[2])
    for group in split_plus(statement[3:]):
        if not group:
            continue
        if group[0] in ("PLACED", "FIXED", "COVER"):
            point = point_list(group)[0]
            component.status = group[0]
            component.x = design.um(point[0])
            component.y = design.um(point[1])
            component.orient = group[-1]
        elif group[0] == "HALO":
            values = [design.um(value) for value in group[1:] if value != "SOFT"]
            component.halo = tuple(values)
    design.components[component.name] = component


def parse_pin(design, statement):
    pin = Pin(statement[1])
    shapes = []
    origin = None
    orient = "N"
    placed_ports = []
    for group in split_plus(statement[2:]):
        if not group:
            continue
        if group[0] == "NET":
            pin.net = group[1]
        elif group[0] == "SPECIAL":
            pin.special = True
        elif group[0] == "DIRECTION":
            pin.direction = group[1]
        elif group[0] == "USE":
            pin.use = group[1]
        elif group[0] == "PORT":
            if origin is not None:
                placed_ports.append((shapes, origin, orient))
            shapes = []
            origin = None
        elif group[0] == "LAYER":
            points = point_list(group)
            shapes.append((group[1], [design.um(value) for value in points[0]],
                           [design.um(value) for value in points[1]]))
        elif group[0] in ("PLACED", "FIXED", "COVER"):
            point = point_list(group)[0]
            origin = (design.um(point[0]), design.um(point[1]))
            orient = group[-1]
    if origin is not None:
        placed_ports.append((shapes, origin, orient))
    for port_shapes, port_origin, port_orient in placed_ports:
        for layer, low, high in port_shapes:
            x1, y1 = transform_offset(port_orient, low[0], low[1])
            x2, y2 = transform_offset(port_orient, high[0], high[1])
            pin.shapes.append((layer, port_origin[0] + min(x1, x2), port_origin[1] + min(y1, y2),
                               port_origin[0] + max(x1, x2), port_origin[1] + max(y1, y2)))
        if not port_shapes:
            pin.shapes.append((None, port_origin[0], port_origin[1], port_origin[0], port_origin[1]))
    design.pins[pin.name] = pin


def parse_net(design, statement):
    net = Net(statement[1])
    index = 2
    while index < len(statement) and statement[index] != "+":
        if statement[index] == "(":
            end = statement.index(")", index)
            item = statement[index + 1:end]
            if len(item) >= 2:
                net.connections.append((item[0], item[1]))
            index = end + 1
        else:
            index += 1
    routing_words = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")
    tokens = statement[index:]
    for position, token in enumerate(tokens):
        if token in routing_words and position + 1 < len(tokens):
            layer = tokens[position + 1]
            if layer not in ("(", "+"):
                net.layers.add(layer)
        elif token == "USE" and position + 1 < len(tokens):
            net.use = tokens[position + 1]
    design.nets[net.name] = net


def parse_scan_chain(design, statement):
    chain = ScanChain(statement[1])
    for group in split_plus(statement[2:]):
        if not group:
            continue
        if group[0] == "START":
            chain.start = tuple(group[1:])
        elif group[0] == "STOP":
            chain.stop = tuple(group[1:])
        elif group[0] in ("FLOATING", "ORDERED"):
            index = 1
            while index < len(group):
                token = group[index]
                if token == "(":
                    index = group.index(")", index) + 1
                    continue
                chain.elements.append(token)
                index += 1
    design.scan_chains.append(chain)


def row_boxes(design):
    """Boxes of the placement rows, in microns."""
    boxes = []
    lef_sites = getattr(design, "site_sizes", {})
    for row in design.rows:
        # ROW name site x y orient [DO nx BY ny [STEP sx sy]]
        site = row[2]
        x = design.um(row[3])
        y = design.um(row[4])
        count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
        if "DO" in row:
            position = row.index("DO")
            count_x = int(row[position + 1])
            count_y = int(row[position + 3])
            if "STEP" in row:
                step = row.index("STEP")
                step_x = design.um(row[step + 1])
                step_y = design.um(row[step + 2])
        width, height = lef_sites.get(site, (0.0, 0.0))
        boxes.append((x, y, x + step_x * (count_x - 1) + width, y + step_y * (count_y - 1) + height))
    return boxes


def core_box(design):
    """Bounding box of the placement rows, in microns."""
    boxes = row_boxes(design)
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_sites(paths):
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def component_box(component, macro):
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = macro.height, macro.width
    else:
        width, height = macro.width, macro.height
    return (component.x, component.y, component.x + width, component.y + height)


def place_point(component, macro, px, py):
    """Map a point of a LEF macro to the placed design."""
    w, h = macro.width, macro.height
    x, y = component.x, component.y
    table = {
        "N": (x + px, y + py), "S": (x + w - px, y + h - py),
        "FN": (x + w - px, y + py), "FS": (x + px, y + h - py),
        "E": (x + py, y + w - px), "W": (x + h - py, y + px),
        "FE": (x + py, y + px), "FW": (x + h - py, y + w - px),
    }
    if component.orient not in table:
        raise ParseError(f"{component.name}: unknown orientation {component.orient}")
    return table[component.orient]


# Make settings

def read_settings(path):
    if not os.path.isfile(path):
        raise ParseError(f"settings file {path} not found")
    values = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|::=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in values:
            continue
        if operator == "+=" and name in values:
            values[name] = (values[name] + " " + value).strip()
        else:
            values[name] = value.strip()

    # Expand references to other settings
    def expand(value, depth=0):
        if depth > 10:
            return value
        return re.sub(r"\$[({]([A-Za-z_][A-Za-z0-9_]*)[)}]",
                      lambda match: expand(values.get(match.group(1), os.environ.get(match.group(1), "")),
                                           depth + 1), value)

    return {name: expand(value) for name, value in values.items()}
