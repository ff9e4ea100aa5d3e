import os
import re
import shlex

CHECK_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(CHECK_DIR))


class CheckError(Exception):
    """A check that cannot run: a missing file or a file it cannot read."""


# SETTINGS
def read_settings_raw(path):
    """Variables of a make include as written, after those of any file that it includes."""
    if not os.path.exists(path):
        raise CheckError("no settings file %s" % path)
    text = open(path).read().replace("\\\n", " ")
    values = {}
    pattern = re.compile(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$")
    for line in text.splitlines():
        if line.lstrip().startswith("#"):
            continue
        # A settings file that includes another takes its values first, as make does, paths from the
        # project's root.
        included = re.match(r"^\s*include\s+(\S+)\s*$", line)
        if included:
            values.update(read_settings_raw(included.group(1)))
            continue
        match = pattern.match(line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_settings(path):
    """Variables of a make include, with $(NAME) expanded from the file or the environment."""
    values = read_settings_raw(path)

    def expand(value, depth=0):
        if depth > 10:
            return value
        return re.sub(r"\$\((\w+)\)", lambda m: expand(values.get(m.group(1), os.environ.get(m.group(1), "")), depth + 1), value)

    return {key: expand(value) for key, value in values.items()}


def plain(name):
    return name.replace("\\", "")


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}  # name: direction
        self.pin_rects = {}  # name: [(layer, x1, y1, x2, y2)]


def read_lef(paths):
    macros = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError("no LEF file %s" % path)
        macro = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro.cls = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif key == "PIN":
                pin = words[1]
                macro.pins[pin] = ""
                macro.pin_rects[pin] = []
            elif key == "DIRECTION" and pin is not None:
                macro.pins[pin] = words[1]
            elif key == "LAYER" and pin is not None:
                layer = words[1]
            elif key == "RECT" and pin is not None:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                macro.pin_rects[pin].append((layer, x1, y1, x2, y2))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
    return macros


# DEF
class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"
        self.halo = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []  # (layer, x1, y1, x2, y2) relative to the placement point
        self.status = "UNPLACED"
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"

    def boxes(self):
        """Shapes in die coordinates."""
        result = []
        for layer, x1, y1, x2, y2 in self.shapes:
            corners = [transform(self.orient, x, y) for x, y in ((x1, y1), (x2, y2))]
            xs = [self.x + x for x, _ in corners]
            ys = [self.y + y for _, y in corners]
            result.append((layer, min(xs), min(ys), max(xs), max(ys)))
        return result


def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []  # (name, site, x, y, orient, count, step)
        self.components = {}
        self.pins = {}
        self.blockages = []  # (kind, soft, partial, x1, y1, x2, y2)
        self.nets = {}  # name: [(inst, pin)], inst "PIN" for a port
        self.special = []  # (net, layer, width, shape, points)
        self.special_vias = []
        self.vias = {}  # name: layers, from the VIAS section
        self.wiring = {}  # (layer or via, name): [count, first net], regular nets only


def statements(text):
    """Statements of a DEF section, each a list of words, split on ';' outside names."""
    for chunk in text.split(" ;"):
        words = chunk.split()
        if words:
            yield words


def read_def(path, nets=True):
    if not os.path.exists(path):
        raise CheckError("no DEF file %s" % path)
    design = Design()
    text = open(path).read()
    sections = {}
    for match in re.finditer(r"^(VIAS|COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        sections[match.group(1)] = match.group(2).replace("\n", " ")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units:
        design.units = float(units.group(1))
    scale = 1.0 / design.units
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise CheckError("%s has no DIEAREA" % path)
    design.die = tuple(int(value) * scale for value in die.groups())
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        name, site, x, y, orient, count, _, step, _ = match.groups()
        design.rows.append((name, site, int(x) * scale, int(y) * scale, orient, int(count), int(step) * scale))

    for words in statements(sections.get("VIAS", "")):
        if words[0] != "-":
            continue
        layers = set()
        for index, word in enumerate(words[:-1]):
            if word in ("RECT", "POLYGON"):
                layers.add(words[index + 1])
            elif word == "LAYERS":
                layers.update(words[index + 1:index + 4])
        design.vias[words[1]] = layers

    for words in statements(sections.get("COMPONENTS", "")):
        if words[0] != "-":
            continue
        component = Component(words[1], words[2])
        index = 3
        while index < len(words):
            word = words[index]
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                component.status = word
                if word != "UNPLACED":
                    component.x = int(words[index + 2]) * scale
                    component.y = int(words[index + 3]) * scale
                    component.orient = words[index + 5]
                    index += 5
            elif word == "HALO":
                offset = 1
                if words[index + 1] == "SOFT":
                    offset = 2
                component.halo = tuple(int(value) * scale for value in words[index + offset:index + offset + 4])
                index += offset + 3
            index += 1
        design.components[component.name] = component

    for words in statements(sections.get("PINS", "")):
        if words[0] != "-":
            continue
        pin = Pin(words[1])
        index = 2
        layer = None
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin.net = words[index + 1]
            elif word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                values = [words[index + offset] for offset in (3, 4, 7, 8)]
                pin.shapes.append((layer,) + tuple(int(value) * scale for value in values))
                index += 9
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                pin.status = word
                pin.x = int(words[index + 2]) * scale
                pin.y = int(words[index + 3]) * scale
                pin.orient = words[index + 5]
                index += 5
            index += 1
        design.pins[pin.name] = pin

    for words in statements(sections.get("BLOCKAGES", "")):
        if words[0] != "-":
            continue
        kind = words[1]
        soft = "SOFT" in words
        partial = None
        if "PARTIAL" in words:
            partial = float(words[words.index("PARTIAL") + 1])
        index = words.index("RECT")
        values = [words[index + offset] for offset in (2, 3, 6, 7)]
        design.blockages.append((kind, soft, partial) + tuple(int(value) * scale for value in values))

    if nets:
        for words in statements(sections.get("NETS", "")):
            if words[0] != "-":
                continue
            members = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            design.nets[words[1]] = members
            read_wiring(design, words[1], words[index:])

    for words in statements(sections.get("SPECIALNETS", "")):
        if words[0] != "-":
            continue
        net = words[1]
        index = 2
        while index < len(words):
            if words[index] in ("ROUTED", "NEW") and index + 2 < len(words):
                layer = words[index + 1]
                width = int(words[index + 2]) * scale
                shape = ""
                cursor = index + 3
                if cursor + 1 < len(words) and words[cursor] == "+" and words[cursor + 1] == "SHAPE":
                    shape = words[cursor + 2]
                    cursor += 3
                points = []
                last = None
                while cursor < len(words) and words[cursor] == "(":
                    x = words[cursor + 1]
                    y = words[cursor + 2]
                    x = last[0] if x == "*" else int(x) * scale
                    y = last[1] if y == "*" else int(y) * scale
                    last = (x, y)
                    points.append(last)
                    cursor += 4
                    if cursor < len(words) and words[cursor] not in ("(", "NEW", "+", "ROUTED"):
                        if len(points) == 1 and width == 0:
                            design.special_vias.append((net, layer, words[cursor], points[0]))
                        cursor += 1
                if len(points) >= 2:
                    design.special.append((net, layer, width, shape, points))
                index = cursor
                continue
            index += 1
    return design


def read_wiring(design, net, words):
    """Counts the layer of each routed segment of a net and each via placed on it."""
    segment = False
    index = 0
    while index < len(words):
        word = words[index]
        key = None
        step = 1
        if word == "(":
            step = words.index(")", index) - index + 1
        elif word == "+":
            segment = False
        elif word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            segment = True
            key = ("layer", words[index + 1])
            step = 2
        elif not segment or word in ("TAPER", "RECT", "VIRTUAL", "N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            pass
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            step = 2
        else:
            key = ("via", word)
        if key:
            entry = design.wiring.setdefault(key, [0, net])
            entry[0] += 1
        index += step


# TECHNOLOGY LEF
def read_tech(path):
    """Routing layers from the bottom up, and the layers of each fixed via."""
    if not os.path.exists(path):
        raise CheckError("no technology LEF %s" % path)
    routing = []
    vias = {}
    layer = None
    block = None
    for line in open(path):
        words = line.split()
        if len(words) < 2:
            continue
        if words[0] in ("VIA", "VIARULE") and block is None:
            block = words[1]
            if words[0] == "VIA":
                vias[block] = set()
        elif words[0] == "END" and words[1] == block:
            block = None
        elif words[0] == "LAYER" and block in vias:
            vias[block].add(words[1])
        elif words[0] == "LAYER" and block is None:
            layer = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and block is None and layer not in routing:
            routing.append(layer)
    return routing, vias


def library_paths(settings):
    paths = [settings["TECH_LEF"]] + settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split()
    return paths


def core_box(design):
    """Core outline from the rows: x1, y1, x2, y2 and the row height."""
    if not design.rows:
        raise CheckError("the layout has no rows")
    ys = sorted({row[3] for row in design.rows})
    height = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0.27
    x1 = min(row[2] for row in design.rows)
    x2 = max(row[2] + row[5] * row[6] for row in design.rows)
    return x1, ys[0], x2, ys[-1] + height, height


def slice_rows(index, row_count, slices):
    first = index * row_count // slices
    last = (index + 1) * row_count // slices - 1
    return first, last


def slice_span(design, index, slices):
    """Lower and upper y of a slice, rows counted from the north edge of the core."""
    x1, y1, x2, y2, height = core_box(design)
    rows = int(round((y2 - y1) / height))
    first, last = slice_rows(min(index, slices - 1), rows, slices)
    return y2 - (last + 1) * height, y2 - first * height


def component_box(component, macros):
    macro = macros[component.master]
    if component.orient in ("N", "S", "FN", "FS"):
        return component.x, component.y, component.x + macro.width, component.y + macro.height
    return component.x, component.y, component.x + macro.height, component.y + macro.width


class Report:
    def __init__(self, title):
        self.title = title
        self.failures = []
        self.passes = []

    def check(self, condition, text):
        if condition:
            self.passes.append(text)
        else:
            self.failures.append(text)
        return condition

    def finish(self):
        for text in self.passes:
            print("pass: %s" % text)
        for text in self.failures:
            print("FAIL: %s" % text)
        if self.failures:
            print("%s: FAIL, %d of %d items" % (self.title, len(self.failures), len(self.failures) + len(self.passes)))
            return 1
        print("%s: PASS, %d items" % (self.title, len(self.passes)))
        return 0


def run(main):
    """Runs a check: 0 when it passes, 1 when it fails, 2 when it cannot run."""
    try:
        return main()
    except CheckError as error:
        print("CANNOT RUN: %s" % error)
        return 2
    except Exception as error:
        print("CANNOT RUN: %s: %s" % (type(error).__name__, error))
        return 2
