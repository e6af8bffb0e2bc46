# =====================================================================
# layout_views.py : DEF, LEF and netlist readers for the checks
# =====================================================================
import gzip
import re

PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def tokens_of(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"#.*", "", text)
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(paths):
    macros = {}
    for path in paths:
        words = tokens_of(path)
        index = 0
        macro = None
        pin = None
        layer = None
        while index < len(words):
            word = words[index]
            if word == "MACRO":
                macro = Macro(words[index + 1])
                macros[macro.name] = macro
                index += 2
                continue
            if macro is None:
                index += 1
                continue
            if word == "END" and index + 1 < len(words) and words[index + 1] == macro.name:
                macro = None
                pin = None
                index += 2
                continue
            if word == "CLASS" and pin is None:
                macro.kind = words[index + 1] + (" " + words[index + 2] if words[index + 2] != ";" else "")
            elif word == "SIZE":
                macro.width = float(words[index + 1])
                macro.height = float(words[index + 3])
            elif word == "PIN":
                pin = words[index + 1]
                macro.pins[pin] = []
            elif word == "OBS":
                pin = None
            elif word == "LAYER":
                layer = words[index + 1]
            elif word == "RECT" and pin is not None:
                box = [float(value) for value in words[index + 1:index + 5]]
                macro.pins[pin].append((layer, box))
            index += 1
    return macros


class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = []
        self.components = {}
        self.pins = {}
        self.special = []
        self.wires = []
        self.nets = {}
        self.rows = []

    def die_box(self):
        xs = [x for x, _ in self.die]
        ys = [y for _, y in self.die]
        return min(xs), min(ys), max(xs), max(ys)

    def notch(self):
        """The inner vertex of an L-shaped die, or None for a rectangle."""
        x0, y0, x1, y1 = self.die_box()
        for x, y in self.die:
            if x0 < x < x1 and y0 < y < y1:
                return x, y
        return None


def polygon_of(points):
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points


def read_points(words, index, units):
    """Reads '( x y )' groups from index; '*' repeats the previous value."""
    points = []
    last = (0.0, 0.0)
    while index < len(words) and words[index] == "(":
        x = last[0] if words[index + 1] == "*" else float(words[index + 1]) / units
        y = last[1] if words[index + 2] == "*" else float(words[index + 2]) / units
        extension = 0
        if words[index + 3] != ")":
            extension = 1
        last = (x, y)
        points.append(last)
        index += 4 + extension
    return points, index


def statements(words, start):
    """Splits a DEF section into its '- name ... ;' statements."""
    index = start
    current = []
    while index < len(words) and words[index] != "END":
        word = words[index]
        if word == ";":
            if current:
                yield current
            current = []
        else:
            current.append(word)
        index += 1


def read_def(path):
    layout = Layout()
    words = tokens_of(path)
    index = 0
    while index < len(words):
        word = words[index]
        if word == "UNITS" and words[index + 1] == "DISTANCE":
            layout.units = float(words[index + 3])
        elif word == "DIEAREA":
            points, _ = read_points(words, index + 1, layout.units)
            layout.die = polygon_of(points)
        elif word == "ROW":
            layout.rows.append((words[index + 1], float(words[index + 3]) / layout.units,
                                float(words[index + 4]) / layout.units, words[index + 5],
                                int(words[index + 7]), int(words[index + 11])))
        elif word in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and words[index + 2] == ";":
            section = word
            for statement in statements(words, index + 3):
                read_statement(layout, section, statement)
            while words[index] != "END" or words[index + 1] != section:
                index += 1
        index += 1
    return layout


def read_statement(layout, section, words):
    if words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        master = words[2]
        placed = None
        status = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                status = word
                x = float(words[index + 2]) / layout.units
                y = float(words[index + 3]) / layout.units
                placed = (x, y, words[index + 5])
        layout.components[name] = {"master": master, "status": status, "place": placed}
    elif section == "PINS":
        pin = {"net": None, "direction": None, "layer": None, "box": None, "place": None, "use": "SIGNAL"}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
                points, index = read_points(words, index + 2, layout.units)
                pin["box"] = points
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (float(words[index + 2]) / layout.units,
                                float(words[index + 3]) / layout.units, words[index + 5])
            index += 1
        layout.pins[name] = pin
    else:
        connections = []
        index = 2
        layer = None
        width = 0.0
        while index < len(words):
            word = words[index]
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")" and not layer:
                connections.append((words[index + 1], words[index + 2]))
                index += 4
                continue
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                layer = words[index + 1]
                index += 2
                if section == "SPECIALNETS" and index < len(words) and words[index] not in ("(", "+"):
                    width = float(words[index]) / layout.units
                    index += 1
                continue
            if word == "(" and layer:
                points, index = read_points(words, index, layout.units)
                if index < len(words) and words[index] not in ("NEW", "+", "(") and words[index] != ";":
                    via = words[index]
                else:
                    via = None
                record = {"net": name, "layer": layer, "points": points, "width": width, "via": via}
                (layout.special if section == "SPECIALNETS" else layout.wires).append(record)
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "USE", "SOURCE"):
                index += 3
                continue
            if word == "+" or word == "RECT" or word == "POLYGON" or word == "VIRTUAL":
                layer = None if word == "+" else layer
            index += 1
        if section == "NETS":
            layout.nets[name] = connections
    return


def component_box(layout, macros, name):
    component = layout.components[name]
    macro = macros.get(component["master"])
    if macro is None or component["place"] is None:
        return None
    x, y, orient = component["place"]
    width, height = macro.width, macro.height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def is_physical(master):
    return master.startswith(PHYSICAL_PREFIXES)


def read_netlist_cells(path):
    """Cell name of every instance in a flat gate-level Verilog netlist."""
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in skip:
                cells.append((match.group(2), match.group(1)))
    return cells
