# Gate netlist reader

import glob
import os
import re


class NetlistError(Exception):
    pass


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def platform_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set, so the cell LEFs cannot be found")
    files = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
    if not files:
        raise NetlistError("no LEF files under %s/platforms/asap7/lef" % flow_home)
    return files


def read_pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not directions:
        raise NetlistError("no cell pins read from the LEF files")
    return directions


class Design:
    """Cells, nets and ports of one flat netlist."""

    def __init__(self):
        self.top = None
        self.cells = {}
        self.connections = {}
        self.nets = {}
        self.ports = {}
        self.port_nets = {}

    def connect(self, inst, pin, net):
        self.connections.setdefault(inst, {})[pin] = net
        self.nets.setdefault(net, []).append((inst, pin))

    def connect_port(self, port, net):
        self.port_nets[port] = net
        self.nets.setdefault(net, []).append((None, port))


def _expand_ports(direction, width, names, design):
    for name in names:
        if width:
            for bit in range(min(width), max(width) + 1):
                design.ports["%s[%d]" % (name, bit)] = direction
        else:
            design.ports[name] = direction


def read_verilog(path):
    design = Design()
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not header:
        raise NetlistError("%s: no module found" % path)
    design.top = header.group(1)
    body = text[header.end():]
    end = body.find("endmodule")
    if end < 0:
        raise NetlistError("%s: no endmodule" % path)
    body = body[:end]
    statements = body.split(";")
    aliases = []
    token = r"(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+)"
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            rest = words[1]
            width = None
            match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, re.S)
            if match:
                width = (int(match.group(1)), int(match.group(2)))
                rest = match.group(3)
            names = [unescape(n) for n in rest.replace(",", " ").split()]
            _expand_ports(keyword, width, names, design)
            continue
        if keyword in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+" + token + r"\s*=\s*" + token + r"\s*$", statement, re.S)
            if not match:
                raise NetlistError("%s: cannot read '%s'" % (path, statement[:80]))
            aliases.append((unescape(match.group(1)).replace(" ", ""), unescape(match.group(2)).replace(" ", "")))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise NetlistError("%s: cannot read '%s'" % (path, statement[:80]))
        master, inst, pins = match.group(1), unescape(match.group(2)), match.group(3)
        design.cells[inst] = master
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            net = pin_match.group(2)
            if not net:
                continue
            design.connect(inst, pin_match.group(1), unescape(net).replace(" ", ""))
    for port in design.ports:
        design.connect_port(port, port)
    for left, right in aliases:
        _merge(design, left, right)
    return design


def _merge(design, left, right):
    if left == right:
        return
    keep, drop = (left, right) if left in design.ports else (right, left)
    for inst, pin in design.nets.pop(drop, []):
        if inst is None:
            design.port_nets[pin] = keep
        else:
            design.connections[inst][pin] = keep
        design.nets.setdefault(keep, []).append((inst, pin))


def read_def(path):
    design = Design()
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "DESIGN":
                    design.top = words[1]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = ""
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                design.cells[unescape(words[1])] = words[2]
            elif section == "PINS":
                name = unescape(words[1])
                direction = "input"
                if "DIRECTION" in words:
                    direction = words[words.index("DIRECTION") + 1].lower()
                design.ports[name] = direction
            elif section == "NETS":
                net = unescape(words[1])
                for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:])):
                    owner, pin = match.group(1), match.group(2)
                    if owner == "PIN":
                        design.connect_port(unescape(pin), net)
                    elif owner != "*":
                        design.connect(unescape(owner), pin, net)
    if design.top is None or not design.cells:
        raise NetlistError("%s: no design or components read" % path)
    return design


def read_design(path):
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".v") or path.endswith(".sv"):
        return read_verilog(path)
    raise NetlistError("%s: expected a .v or .def file" % path)


def cell_models(work):
    """The kit's RVT cell models, and copies renamed for the LVT and SLVT cells, in the work folder."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set, so the cell models cannot be found")
    sources = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell",
                                            "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise NetlistError("no cell models under %s" % flow_home)
    files = list(sources)
    for flavour in ("L", "SL"):
        for source in sources:
            text = open(source).read()
            text = re.sub(r"\b(module\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + flavour, text)
            target = os.path.join(work, os.path.basename(source).replace("_RVT_", "_%sVT_" % flavour))
            with open(target, "w") as handle:
                handle.write(text)
            files.append(target)
    return files
