# Readers of the hand-off views

import gzip
import re


class ReadError(Exception):
    pass


def expand(name, msb=None, lsb=None):
    """Bit names of a port, LSB first."""
    if msb is None:
        return [name]
    step = 1 if msb >= lsb else -1
    return ["%s[%d]" % (name, bit) for bit in range(lsb, msb + step, step)]


def rtl_ports(path, top):
    """{bit name: direction} of an ANSI module header with literal ranges."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+%s\b.*?\)\s*\(\s*(.*?)\)\s*;" % re.escape(top), text, re.S)
    if not match:
        raise ReadError("%s: no ANSI header of module %s" % (path, top))
    ports = {}
    for item in match.group(1).split(","):
        words = item.split()
        if not words:
            continue
        found = re.match(r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*$",
                         item)
        if not found:
            raise ReadError("%s: cannot read the port declaration '%s'" % (path, " ".join(words)))
        direction, msb, lsb, name = found.groups()
        bits = expand(name, int(msb), int(lsb)) if msb is not None else [name]
        for bit in bits:
            ports[bit] = direction
    if not ports:
        raise ReadError("%s: module %s has no ports" % (path, top))
    return ports


def netlist_ports(path, top):
    """{bit name: direction} of a flat netlist's module, from its port declarations."""
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\\\S+|\w+)\s*;")
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(r"^\s*module\s+%s\b" % re.escape(top), line) is not None
                continue
            found = declaration.match(line)
            if found:
                direction, msb, lsb, name = found.groups()
                name = name.lstrip("\\")
                for bit in (expand(name, int(msb), int(lsb)) if msb is not None else [name]):
                    ports[bit] = direction
            elif re.match(r"^\s*(wire|endmodule)\b", line) or re.match(r"^\s*[A-Za-z_]\w*\s+\\?\S+\s*\(", line):
                break
    if not inside:
        raise ReadError("%s: no module %s" % (path, top))
    if not ports:
        raise ReadError("%s: module %s declares no ports" % (path, top))
    return ports


def liberty_ports(path, cell):
    """{bit name: direction} of one cell of a Liberty file, buses expanded by their types."""
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    types = {}
    for name, body in re.findall(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        values = dict(re.findall(r"\b(bit_from|bit_to)\s*:\s*(\d+)\s*;", body))
        if "bit_from" in values and "bit_to" in values:
            types[name] = (int(values["bit_from"]), int(values["bit_to"]))
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not start:
        raise ReadError("%s: no cell %s" % (path, cell))
    ports = {}
    stack = []
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|\bdirection\s*:\s*(\w+)\s*;|\bbus_type\s*:\s*"?(\w+)"?\s*;')
    for match in token.finditer(text, start.end()):
        group, argument, direction, bus_type = match.groups()
        if group:
            stack.append({"kind": group, "name": argument.strip()})
        elif direction and stack:
            stack[-1]["direction"] = direction
        elif bus_type and stack:
            stack[-1]["bus_type"] = bus_type
        elif match.group(0) == "}":
            if not stack:
                break
            item = stack.pop()
            if item["kind"] == "pin" and "direction" in item:
                ports[item["name"]] = item["direction"]
            elif item["kind"] == "bus":
                if "direction" not in item or item.get("bus_type") not in types:
                    raise ReadError("%s: bus %s has no direction or no known type" % (path, item["name"]))
                first, last = types[item["bus_type"]]
                for bit in expand(item["name"], first, last):
                    ports[bit] = item["direction"]
    if not ports:
        raise ReadError("%s: cell %s has no pins" % (path, cell))
    return ports


def lef_macro(path, macro):
    """Size, pins {name: {'use', 'direction', 'shapes': [(layer, x0, y0, x1, y1)]}} and obstructions of a macro."""
    pins = {}
    obstructions = []
    size = None
    section = None
    pin = None
    layer = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if not inside:
                inside = words[:2] == ["MACRO", macro]
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section, pin, layer = "pin", words[1], None
                pins[pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
            elif words[0] == "OBS":
                section, layer = "obs", None
            elif words[0] == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif words[0] == "DIRECTION" and section == "pin":
                pins[pin]["direction"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [word for word in words[1:] if word != ";"]
                if layer is None or len(numbers) != 4:
                    raise ReadError("%s:%d: a rectangle without a layer or with %d numbers" % (path, number, len(numbers)))
                shape = (layer,) + tuple(float(value) for value in numbers)
                (pins[pin]["shapes"] if section == "pin" else obstructions).append(shape)
            elif words[0] in ("POLYGON", "PATH"):
                raise ReadError("%s:%d: %s shapes are not read" % (path, number, words[0]))
            elif words[:2] == ["END", macro]:
                break
    if not inside:
        raise ReadError("%s: no macro %s" % (path, macro))
    if size is None:
        raise ReadError("%s: macro %s has no size" % (path, macro))
    return size, pins, obstructions


ORIENTED = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pins(path):
    """Units, die area and pins {name: {'use', 'direction', 'shapes': [(layer, x0, y0, x1, y1)]}} in microns."""
    units = None
    die = None
    pins = {}
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS"):
                text = []
                for line in handle:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                break
    if units is None or die is None or not text:
        raise ReadError("%s: no units, die area or pins" % path)
    for entry in " ".join(text).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        name = name.group(1).replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        pin = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1) if direction else None,
               "shapes": []}
        for port in re.split(r"\+\s+PORT\b", entry):
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                continue
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTED[orientation]
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [turn(int(x0), int(y0)), turn(int(x1), int(y1))]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                pin["shapes"].append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        pins[name] = pin
    die = tuple(value / units for value in die)
    return units, die, pins


def pin_order(path):
    """[(edge, [bit names in order])] of the pin order file, buses LSB first."""
    order = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] not in ("south", "west", "north", "east") or len(words) not in (2, 4):
                raise ReadError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
            bits = expand(words[1], int(words[2]), int(words[3])) if len(words) == 4 else [words[1]]
            order.append((words[0], bits))
    if not order:
        raise ReadError("%s: no pins" % path)
    return order


def layer_map(path):
    """{(layer name, purpose): (GDS layer, datatype)} from a KLayout technology file's layer map."""
    text = open(path).read()
    mapping = {}
    for name, layer, datatype in re.findall(r"'(\w+(?:\.\w+)?)\s*:\s*(\d+)/(\d+)'", text):
        base, _, purpose = name.partition(".")
        mapping[(base, purpose or "DRAWING")] = (int(layer), int(datatype))
    if not mapping:
        raise ReadError("%s: no layer map" % path)
    return mapping
