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


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def lef_masters(paths):
    """{macro: {pin: use}} of every macro in the LEF files."""
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    if macro in masters:
                        raise ReadError("%s: macro %s is defined twice" % (path, macro))
                    masters[macro] = {}
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[macro][pin] = "SIGNAL"
                elif macro and pin and words[0] == "USE" and len(words) > 1:
                    masters[macro][pin] = words[1].rstrip(";")
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not masters:
        raise ReadError("no macros in %s" % " ".join(paths))
    return masters


DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def def_connectivity(path):
    """Components {name: master}, pins {port: net} and nets {name: {'use', 'pins', 'ports', 'wildcards'}}
    of a DEF, names unescaped. Each section's count must equal the number of its entries read."""
    components, ports, nets = {}, {}, {}
    counts = {}
    section = None
    net = None
    heading = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) >= 2:
                    section = words[0]
                    counts[section] = (int(words[1]), 0)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                expected, found = counts[section]
                if expected != found:
                    raise ReadError("%s: %s declares %d entries, %d read" % (path, section, expected, found))
                section = None
                continue
            if words[0] == "-":
                expected, found = counts[section]
                counts[section] = (expected, found + 1)
                if section == "COMPONENTS":
                    if len(words) < 3:
                        raise ReadError("%s:%d: cannot read the component" % (path, number))
                    components[unescape(words[1])] = words[2]
                elif section == "PINS":
                    found = re.search(r"\+\s+NET\s+(\S+)", line)
                    if not found:
                        raise ReadError("%s:%d: the pin has no net on its first line" % (path, number))
                    ports[unescape(words[1])] = unescape(found.group(1))
                else:
                    net = {"use": "SIGNAL", "pins": [], "ports": [], "wildcards": [],
                           "special": section == "SPECIALNETS"}
                    nets[unescape(words[1])] = net
                    heading = True
                    line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
            if section in ("NETS", "SPECIALNETS") and net is not None:
                use = re.search(r"\+\s+USE\s+(\w+)", line)
                if use:
                    net["use"] = use.group(1)
                if heading:
                    text = re.split(r"(?:^|\s)[+;]", line, 1)
                    if len(text) > 1 or line.rstrip().endswith(";"):
                        heading = False
                    rest = DEF_CONNECTION.sub(" ", text[0])
                    if rest.strip():
                        raise ReadError("%s:%d: cannot read '%s' in a connection list" % (path, number, rest.strip()))
                    for instance, pin in DEF_CONNECTION.findall(text[0]):
                        if instance == "PIN":
                            net["ports"].append(unescape(pin))
                        elif instance == "*":
                            net["wildcards"].append(unescape(pin))
                        else:
                            net["pins"].append((unescape(instance), unescape(pin)))
                if line.rstrip().endswith(";"):
                    net = None
                    heading = False
    if section is not None:
        raise ReadError("%s: section %s does not end" % (path, section))
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in counts:
            raise ReadError("%s: no %s section" % (path, needed))
    return components, ports, nets


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
                           r"|[()\[\]{},;:.=#]|\S")


class Tokens:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.items = VERILOG_TOKEN.findall(text)
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ReadError("%s: the file ends early" % self.path)
        if expected is not None and token != expected:
            context = " ".join(self.items[max(0, self.index - 6):self.index + 3])
            raise ReadError("%s: '%s' where '%s' was expected, near '%s'" % (self.path, token, expected, context))
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", token):
            context = " ".join(self.items[max(0, self.index - 6):self.index + 3])
            raise ReadError("%s: '%s' is no name, near '%s'" % (self.path, token, context))
        return token


def constant_bits(token):
    width, value = token.split("'", 1)
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        digits = bin(int(digits, {"o": 8, "d": 10, "h": 16}[base]))[2:]
    digits = digits.rjust(int(width), "0")[-int(width):]
    return ["1'b%s" % digit for digit in digits]


def verilog_netlist(path, top):
    """Ports {name: direction}, vectors {name: (msb, lsb)}, instances {name: (master, {pin: [nets, MSB first]})}
    and assignments [(left nets, right nets)] of a flat structural netlist's module."""
    tokens = Tokens(path)
    tokens.take("module")
    if tokens.name() != top:
        raise ReadError("%s: the first module is not %s" % (path, top))
    tokens.take("(")
    while tokens.peek() != ")":
        tokens.name()
        if tokens.peek() == ",":
            tokens.take(",")
    tokens.take(")")
    tokens.take(";")
    ports, vectors, instances, assignments = {}, {}, {}, []

    def expression():
        token = tokens.peek()
        if token == "{":
            tokens.take("{")
            bits = []
            while True:
                bits += expression()
                if tokens.peek() == ",":
                    tokens.take(",")
                    continue
                tokens.take("}")
                return bits
        if token is not None and re.match(r"^\d+'", token):
            return constant_bits(tokens.take())
        name = tokens.name()
        if tokens.peek() == "[":
            tokens.take("[")
            first = int(tokens.take())
            if tokens.peek() == ":":
                tokens.take(":")
                last = int(tokens.take())
                tokens.take("]")
                return expand(name, first, last)[::-1]
            tokens.take("]")
            return ["%s[%d]" % (name, first)]
        if name in vectors:
            return expand(name, *vectors[name])[::-1]
        return [name]

    while True:
        token = tokens.peek()
        if token is None:
            raise ReadError("%s: module %s has no endmodule" % (path, top))
        if token == "endmodule":
            tokens.take()
            if tokens.peek() is not None:
                raise ReadError("%s: '%s' follows the module %s" % (path, tokens.peek(), top))
            break
        if token in ("input", "output", "inout", "wire"):
            kind = tokens.take()
            if tokens.peek() == "wire":
                tokens.take()
            vector = None
            if tokens.peek() == "[":
                tokens.take("[")
                msb = int(tokens.take())
                tokens.take(":")
                lsb = int(tokens.take())
                tokens.take("]")
                vector = (msb, lsb)
            while True:
                name = tokens.name()
                if vector:
                    vectors[name] = vector
                if kind != "wire":
                    ports[name] = kind
                if tokens.peek() == ",":
                    tokens.take(",")
                    continue
                tokens.take(";")
                break
            continue
        if token == "assign":
            tokens.take()
            left = expression()
            tokens.take("=")
            right = expression()
            tokens.take(";")
            assignments.append((left, right))
            continue
        master = tokens.name()
        instance = tokens.name()
        if instance in instances:
            raise ReadError("%s: instance %s appears twice" % (path, instance))
        tokens.take("(")
        pins = {}
        while tokens.peek() != ")":
            tokens.take(".")
            pin = tokens.name()
            tokens.take("(")
            pins[pin] = expression() if tokens.peek() != ")" else []
            tokens.take(")")
            if tokens.peek() == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        instances[instance] = (master, pins)
    return ports, vectors, instances, assignments
