#!/usr/bin/env python3
# Hand-off views against each other

import argparse
import os
import re
import sys
import tempfile

from view_files import (ReadError, def_connectivity, def_pins, layer_map, lef_macro, lef_masters, liberty_ports,
                        netlist_ports, pin_order, rtl_ports, verilog_netlist)

TOP = "tmu"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "bist", "shift", "func_1ghz", "bist_1ghz")
SUPPLIES = {"VDD": "inout", "VSS": "inout"}
TOLERANCE = 0.0005
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
CELL_LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x256.lef", "fakeregfile_32x46.lef", "fakeregfile_64x64.lef")]

# Sequential masters of the kit, to tell registers from other cells in a report
REGISTER_MASTER = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")

# The DEF is never damaged by the self-test, so one reading serves every run
DEF_CACHE = {}


class Views:
    """Paths of one set of views and of the files that they are checked against."""

    def __init__(self, args):
        folder = args.views
        self.lef = os.path.join(folder, "tmu.lef")
        self.gds = os.path.join(folder, "tmu.gds")
        self.netlist = os.path.join(folder, "tmu.v")
        self.lvs_netlist = os.path.join(folder, "tmu_lvs.v")
        self.libraries = [os.path.join(folder, "tmu_%s.lib" % corner) for corner in CORNERS]
        self.constraints = [os.path.join(folder, "tmu_%s.sdc" % mode) for mode in args.modes]
        self.scan_chains = os.path.join(folder, "tmu_scan_chains.txt")
        self.cell_lefs = args.cell_lef
        self.def_file = args.def_file
        self.rtl = args.rtl
        self.pin_order = args.pin_order
        self.layer_map = args.layer_map
        self.cache = {}

    def read(self, key, reader, *arguments):
        if key not in self.cache:
            self.cache[key] = reader(*arguments)
        return self.cache[key]

    def lef_pins(self):
        return self.read(("lef", self.lef), lef_macro, self.lef, TOP)

    def gds_layout(self):
        return self.read(("gds", self.gds), read_gds, self.gds)

    def netlist_of(self, path):
        return self.read(("verilog", path), verilog_netlist, path, TOP)

    def connectivity(self):
        status = os.stat(self.def_file)
        key = (os.path.abspath(self.def_file), status.st_mtime, status.st_size)
        if key not in DEF_CACHE:
            DEF_CACHE.clear()
            DEF_CACHE[key] = def_connectivity(self.def_file)
        return DEF_CACHE[key]


def read_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    return layout


def same(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def rect_text(shape):
    return "%s (%.3f %.3f) (%.3f %.3f)" % shape


# Checks: each returns a list of faults, empty when it passes

def check_gds_top(views):
    layout = views.gds_layout()
    names = [cell.name for cell in layout.top_cells()]
    if names != [TOP]:
        return ["the GDS has the top cells %s, not %s alone" % (" ".join(names) or "none", TOP)]
    return []


def check_lef_def(views):
    size, lef, _ = views.lef_pins()
    _, die, placed = views.read(("def", views.def_file), def_pins, views.def_file)
    faults = []
    if not same(size, (die[2] - die[0], die[3] - die[1])):
        faults.append("LEF size %.3f x %.3f, DEF die %.3f x %.3f" % (size + (die[2] - die[0], die[3] - die[1])))
    for name in sorted(set(lef) ^ set(placed)):
        faults.append("pin %s is only in the %s" % (name, "LEF" if name in lef else "DEF"))
    for name in sorted(set(lef) & set(placed)):
        ours = lef[name]["shapes"]
        theirs = placed[name]["shapes"]
        if not theirs:
            faults.append("pin %s has no placed shape in the DEF" % name)
        supply = lef[name]["use"] in ("POWER", "GROUND")
        for shape in theirs:
            if not any(shape[0] == other[0] and same(shape[1:], other[1:]) for other in ours):
                faults.append("DEF shape %s of %s is not in the LEF" % (rect_text(shape), name))
        if not supply:
            for shape in ours:
                if not any(shape[0] == other[0] and same(shape[1:], other[1:]) for other in theirs):
                    faults.append("LEF shape %s of %s is not in the DEF" % (rect_text(shape), name))
    return faults


def check_lef_gds(views):
    import klayout.db as db
    _, lef, _ = views.lef_pins()
    layout = views.gds_layout()
    top = layout.cell(TOP)
    if top is None:
        return ["the GDS has no cell %s" % TOP]
    mapping = views.read(("map", views.layer_map), layer_map, views.layer_map)
    unit = layout.dbu
    labels, pin_shapes = {}, {}
    for (name, purpose), (number, datatype) in mapping.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        if purpose == "LABEL":
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.setdefault(shape.text_string, []).append((name, shape.text_pos.x * unit, shape.text_pos.y * unit))
        elif purpose == "PIN":
            for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons):
                box = shape.bbox()
                pin_shapes.setdefault(name, []).append((box.left * unit, box.bottom * unit, box.right * unit,
                                                        box.top * unit))
    faults = []
    for name in sorted(set(lef) ^ set(labels)):
        faults.append("pin %s is only %s" % (name, "in the LEF" if name in lef else "labelled in the GDS"))
    for name in sorted(set(lef) & set(labels)):
        shapes = lef[name]["shapes"]
        for layer, x, y in labels[name]:
            inside = [shape for shape in shapes if shape[0] == layer and
                      shape[1] - TOLERANCE <= x <= shape[3] + TOLERANCE and shape[2] - TOLERANCE <= y <= shape[4] + TOLERANCE]
            if not inside:
                faults.append("GDS label %s on %s at (%.3f %.3f) lies on no LEF shape of the pin" % (name, layer, x, y))
                continue
            if not any(same(inside[0][1:], drawn) for drawn in pin_shapes.get(layer, [])):
                faults.append("LEF shape %s of %s has no equal pin shape in the GDS" % (rect_text(inside[0]), name))
    return faults


def check_grid_covered(views):
    import klayout.db as db
    size, lef, obstructions = views.lef_pins()
    layout = views.gds_layout()
    mapping = views.read(("map", views.layer_map), layer_map, views.layer_map)
    top = layout.cell(TOP)
    if top is None:
        return ["the GDS has no cell %s" % TOP]
    unit = layout.dbu
    blocked = {shape[0] for shape in obstructions}
    metals = sorted((name for name, purpose in mapping if purpose == "DRAWING" and re.match(r"^M\d+$", name)),
                    key=lambda name: int(name[1:]))
    grid_layers = [name for name in metals if name not in blocked and int(name[1:]) > max(
        (int(layer[1:]) for layer in blocked if re.match(r"^M\d+$", layer)), default=0)]
    faults = []
    if not grid_layers:
        faults.append("no metal layer lies above the LEF's obstructions")
    for layer in grid_layers:
        index = layout.find_layer(*mapping[(layer, "DRAWING")])
        if index is None:
            continue
        drawn = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        drawn.merge()
        covered = db.Region()
        for pin in lef.values():
            for shape in pin["shapes"]:
                if shape[0] == layer:
                    covered.insert(db.Box(*(round(value / unit) for value in shape[1:])))
        covered.merge()
        bare = drawn - covered
        empty = covered - drawn
        print("check_views:   %s: %.1f um2 drawn, %.1f um2 in supply pins, %.3f um2 not covered, %.3f um2 of pin "
              "without metal" % (layer, drawn.area() * unit * unit, covered.area() * unit * unit,
                                 bare.area() * unit * unit, empty.area() * unit * unit))
        if not bare.is_empty():
            faults.append("%.3f um2 of %s metal lies outside the LEF's pins and obstructions, near %s"
                          % (bare.area() * unit * unit, layer, bare.bbox().to_dtype(unit)))
        if not empty.is_empty():
            faults.append("%.3f um2 of the LEF's %s pins has no metal in the GDS" % (empty.area() * unit * unit, layer))
    return faults


def check_pin_order(views):
    size, lef, _ = views.lef_pins()
    order = views.read(("order", views.pin_order), pin_order, views.pin_order)
    faults = []
    for edge in ("south", "west"):
        expected = [bit for side, bits in order if side == edge for bit in bits]
        found = []
        for name, pin in lef.items():
            for layer, x0, y0, x1, y1 in pin["shapes"]:
                if (edge == "south" and abs(y0) <= TOLERANCE) or (edge == "west" and abs(x0) <= TOLERANCE):
                    found.append(((x0 + x1) / 2 if edge == "south" else (y0 + y1) / 2, name))
        found = [name for _, name in sorted(found)]
        if found != expected:
            position = next((index for index, (a, b) in enumerate(zip(found, expected)) if a != b),
                            min(len(found), len(expected)))
            faults.append("%s edge: %d pins in the LEF, %d in the pin order, first difference at position %d "
                          "(LEF %s, order %s)" % (edge, len(found), len(expected), position,
                                                   found[position] if position < len(found) else "none",
                                                   expected[position] if position < len(expected) else "none"))
        else:
            print("check_views:   %s edge: %d pins in the frozen order" % (edge, len(found)))
    return faults


def compare_ports(label, found, expected):
    faults = []
    for name in sorted(set(found) - set(expected)):
        faults.append("%s has the port %s, which the RTL has not" % (label, name))
    for name in sorted(set(expected) - set(found)):
        faults.append("%s lacks the RTL's port %s" % (label, name))
    for name in sorted(set(found) & set(expected)):
        if found[name].lower() != expected[name].lower():
            faults.append("%s has %s as %s, the RTL as %s" % (label, name, found[name], expected[name]))
    return faults


def check_liberty_ports(views):
    expected = views.read(("rtl", views.rtl), rtl_ports, views.rtl, TOP)
    faults = []
    for path in views.libraries:
        faults += compare_ports(os.path.basename(path), liberty_ports(path, TOP), expected)
    return faults


def check_netlist_ports(views):
    expected = views.read(("rtl", views.rtl), rtl_ports, views.rtl, TOP)
    faults = compare_ports(os.path.basename(views.netlist), netlist_ports(views.netlist, TOP), expected)
    faults += compare_ports(os.path.basename(views.lvs_netlist), netlist_ports(views.lvs_netlist, TOP),
                            dict(expected, **SUPPLIES))
    return faults


def check_sdc_alone(views):
    faults = []
    for path in views.constraints:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                code = re.sub(r"\{[^{}]*\}", "{}", line.split("#", 1)[0])
                if re.search(r"(^|[;\[])\s*(source|package\s+require|at_mean_arrival|mean_clock_arrival)\b", code) \
                        or re.search(r"\$\{?\w", code):
                    faults.append("%s:%d: %s" % (os.path.basename(path), number, line.strip()[:80]))
    return faults


def layout_pins(components, nets, masters):
    """{(instance, pin) or ('PIN', port): net} of the DEF, with its wildcard supply connections expanded."""
    pins = {}
    faults = []

    def join(key, name):
        if pins.setdefault(key, name) != name:
            faults.append("%s/%s is on the DEF nets %s and %s" % (key + (pins[key], name)))

    for name, net in nets.items():
        for key in net["pins"]:
            join(key, name)
        for port in net["ports"]:
            join(("PIN", port), name)
        for pin in net["wildcards"]:
            for instance, master in components.items():
                if pin in masters.get(master, ()):
                    join((instance, pin), name)
    return pins, faults


def netlist_pins(path, ports, vectors, instances, assignments, masters):
    """{(instance, pin) or ('PIN', port): net} of a structural netlist, nets joined by assignments."""
    parent = {}

    def find(name):
        root = name
        while parent.get(root, root) != root:
            root = parent[root]
        parent[name] = root
        return root

    for left, right in assignments:
        if len(left) != len(right):
            raise ReadError("%s: an assignment of %d bits to %d" % (path, len(right), len(left)))
        for one, two in zip(left, right):
            parent[find(one)] = find(two)
    pins = {}
    faults = []
    for port in ports:
        bits = ["%s[%d]" % (port, bit) for bit in range(min(vectors[port]), max(vectors[port]) + 1)] \
            if port in vectors else [port]
        for bit in bits:
            pins[("PIN", bit)] = find(bit)
    for instance, (master, connections) in instances.items():
        if master not in masters:
            raise ReadError("%s: no LEF describes the master %s of %s" % (path, master, instance))
        known = masters[master]
        for pin, nets in connections.items():
            if pin in known:
                targets = [pin]
            else:
                bus = sorted((name for name in known if re.match(r"^%s\[\d+\]$" % re.escape(pin), name)),
                             key=lambda name: -int(name[len(pin) + 1:-1]))
                if not bus:
                    faults.append("%s/%s: %s has no pin %s" % (instance, pin, master, pin))
                    continue
                targets = bus
            if not nets:
                continue
            if len(nets) != len(targets):
                faults.append("%s/%s: %d nets on %d pins" % (instance, pin, len(nets), len(targets)))
                continue
            for target, net in zip(targets, nets):
                pins[(instance, target)] = find(net)
    return pins, faults


def pin_text(key):
    return key[1] if key[0] == "PIN" else "%s/%s" % key


def check_lvs_netlist(views):
    masters = views.read(("lef", tuple(views.cell_lefs)), lef_masters, views.cell_lefs)
    components, def_ports, nets = views.connectivity()
    ports, vectors, instances, assignments = views.netlist_of(views.lvs_netlist)
    faults = []

    # Compare the cells and their masters
    for name in sorted(set(components) - set(instances)):
        faults.append("cell %s (%s) of the DEF is not in the LVS netlist" % (name, components[name]))
    for name in sorted(set(instances) - set(components)):
        faults.append("cell %s (%s) of the LVS netlist is not in the DEF" % (name, instances[name][0]))
    for name in sorted(set(components) & set(instances)):
        if components[name] != instances[name][0]:
            faults.append("cell %s is %s in the DEF and %s in the LVS netlist" % (name, components[name],
                                                                               instances[name][0]))
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        raise ReadError("no LEF describes the masters %s" % " ".join(unknown[:5]))

    # Gather every pin's net on both sides
    theirs, found = layout_pins(components, nets, masters)
    faults += found
    for port, net in def_ports.items():
        if theirs.setdefault(("PIN", port), net) != net:
            faults.append("port %s is on the net %s in the DEF's pins and %s in its nets" % (port, net,
                                                                                       theirs[("PIN", port)]))
    ours, found = netlist_pins(views.lvs_netlist, ports, vectors, instances, assignments, masters)
    faults += found
    for key in sorted(set(theirs) - set(ours)):
        faults.append("%s is on the net %s in the DEF and unconnected in the LVS netlist"
                      % (pin_text(key), theirs[key]))
    for key in sorted(set(ours) - set(theirs)):
        faults.append("%s is on the net %s in the LVS netlist and unconnected in the DEF" % (pin_text(key), ours[key]))

    # Match the nets by the pins that they join
    common = set(theirs) & set(ours)
    matches = {}
    for key in common:
        matches.setdefault(theirs[key], {}).setdefault(ours[key], []).append(key)
    partners = {}
    for layout_net, split in matches.items():
        for netlist_net in split:
            partners.setdefault(netlist_net, set()).add(layout_net)
    for layout_net, split in sorted(matches.items()):
        if len(split) == 1:
            continue
        main = max(split, key=lambda name: (len(split[name]), name == layout_net))
        for netlist_net, keys in sorted(split.items()):
            if netlist_net == main:
                continue
            for key in sorted(keys):
                faults.append("%s is on the DEF net %s, whose other pins the LVS netlist puts on %s, but on %s"
                              % (pin_text(key), layout_net, main, netlist_net))
    for netlist_net, layout_nets in sorted(partners.items()):
        if len(layout_nets) > 1:
            faults.append("the LVS netlist's net %s joins the DEF nets %s"
                          % (netlist_net, " ".join(sorted(layout_nets))))
    renamed = sorted(name for name, split in matches.items() if len(split) == 1 and name not in split)

    # Hold every supply pin to its own supply net on both sides
    supplies = 0
    for instance, master in components.items():
        for pin, use in masters[master].items():
            if use not in ("POWER", "GROUND"):
                continue
            supplies += 1
            key = (instance, pin)
            net = theirs.get(key)
            if net is None or nets[net]["use"] != use or not nets[net]["special"]:
                faults.append("%s/%s (%s) is on %s in the DEF" % (instance, pin, use, net or "no net"))
            elif ours.get(key) != net:
                faults.append("%s/%s (%s) is on %s in the LVS netlist, not on %s" % (instance, pin, use,
                                                                                 ours.get(key, "no net"), net))
    print("check_views:   %d cells, %d instance pins and %d ports compared, %d of them supply pins; %d nets "
          "named differently, matched by their pins%s" % (
              len(components), sum(1 for key in common if key[0] != "PIN"),
              sum(1 for key in common if key[0] == "PIN"), supplies, len(renamed),
              " (%s)" % ", ".join("%s as %s" % (name, next(iter(matches[name]))) for name in renamed[:3])
              if renamed else ""))
    return faults


def sdc_names(path):
    """Every object name that an SDC's get_cells, get_pins or get_nets asks for."""
    names = []
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    text = "\n".join(line.split("#", 1)[0] for line in text.splitlines())
    queries = list(re.finditer(r"\[\s*get_(?:cells|pins|nets)((?:\s+(?:\{[^{}]*\}|[^\s\[\]{}]+))*)\s*\]", text))
    for match in queries:
        words = re.sub(r"(^|\s)-\w+", " ", match.group(1))
        names += re.findall(r"[^\s{}]+", words)
    unread = len(re.findall(r"\bget_(?:cells|pins|nets)\b", text)) - len(queries)
    if unread:
        raise ReadError("%s: %d object queries cannot be read" % (path, unread))
    return names


def scan_chain_flops(path):
    """Flop names of the scan chain list, every row read."""
    flops = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise ReadError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
            flops.append(words[2])
    if not flops:
        raise ReadError("%s: no flops" % path)
    return flops


def check_register_names(views):
    faults = []
    for path in (views.netlist, views.lvs_netlist):
        _, _, instances, _ = views.netlist_of(path)
        if not instances:
            raise ReadError("%s: no cells" % path)
        tagged = sorted(name for name in instances if "$" in name)
        registers = [name for name in tagged if REGISTER_MASTER.match(instances[name][0])]
        others = [name for name in tagged if not REGISTER_MASTER.match(instances[name][0])]
        if registers:
            faults.append("%s: %d of %d sequential cells carry a synthesis tag, such as %s" % (
                os.path.basename(path), len(registers),
                sum(1 for master, _ in instances.values() if REGISTER_MASTER.match(master)), registers[0]))
        if others:
            faults.append("%s: %d other cells are named with a register's tag, such as %s (%s)" % (
                os.path.basename(path), len(others), others[0], instances[others[0]][0]))
    for path in views.constraints:
        tagged = [name for name in sdc_names(path) if "$" in name]
        if tagged:
            faults.append("%s: %d object names carry a synthesis tag, such as %s" % (os.path.basename(path),
                                                                                   len(tagged), tagged[0]))
    flops = scan_chain_flops(views.scan_chains)
    tagged = [name for name in flops if "$" in name]
    if tagged:
        faults.append("%s: %d of %d flops carry a synthesis tag, such as %s" % (os.path.basename(views.scan_chains),
                                                                             len(tagged), len(flops), tagged[0]))
    return faults


CHECKS = [
    ("gds top cell", check_gds_top),
    ("LEF pins against DEF pins", check_lef_def),
    ("LEF pins against GDS labels", check_lef_gds),
    ("grid layers in the LEF", check_grid_covered),
    ("LEF pin order", check_pin_order),
    ("Liberty ports against RTL", check_liberty_ports),
    ("netlist ports against RTL", check_netlist_ports),
    ("SDC stands alone", check_sdc_alone),
    ("LVS netlist against DEF", check_lvs_netlist),
    ("register names without synthesis tags", check_register_names),
]


def run(views, only=None):
    """Run the checks and return {name: passed}."""
    verdicts = {}
    for name, check in CHECKS:
        if only and name not in only:
            continue
        print("check_views: %s" % name)
        try:
            faults = check(views)
        except Exception as error:  # a check that cannot run fails
            faults = ["could not run: %s" % error]
        for fault in faults[:8]:
            print("check_views:   %s" % fault)
        if len(faults) > 8:
            print("check_views:   and %d more" % (len(faults) - 8))
        verdicts[name] = not faults
        print("%s %s" % ("PASS" if not faults else "FAIL", name))
    return verdicts


# Bad inputs, one for each check

def edit_lines(source, target, change):
    with open(source) as handle:
        lines = handle.readlines()
    with open(target, "w") as handle:
        handle.writelines(change(lines))


def move_pin(lines, name="post_data[0]", dx=0.216):
    out, inside = [], False
    for line in lines:
        if line.strip() == "PIN %s" % name:
            inside = True
        elif inside and line.strip().startswith("RECT"):
            x0, y0, x1, y1 = (float(value) for value in line.split()[1:5])
            line = "        RECT  %.3f %.3f %.3f %.3f ;\n" % (x0 + dx, y0, x1 + dx, y1)
            inside = False
        out.append(line)
    return out


def swap_pins(lines, first="post_data[0]", second="post_data[1]"):
    text = "".join(lines)
    pattern = r"(  PIN %s\n.*?RECT\s+)([^;]*)(;)"
    one = re.search(pattern % re.escape(first), text, re.S)
    two = re.search(pattern % re.escape(second), text, re.S)
    text = text[:one.start(2)] + two.group(2) + text[one.end(2):two.start(2)] + one.group(2) + text[two.end(2):] \
        if one.start() < two.start() else text
    return text.splitlines(True)


def drop_grid_layer(lines, layer="M8"):
    out, inside, dropping = [], None, False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and words[1] in SUPPLIES:
            inside = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == inside:
            inside = None
        if inside and words[:1] == ["LAYER"]:
            dropping = words[1] == layer
        if inside and dropping:
            continue
        out.append(line)
    return out


def rename_liberty_pin(lines):
    return [line.replace('pin("post_ready")', 'pin("post_rdy")') for line in lines]


def rename_netlist_port(lines):
    return [re.sub(r"\breg_ack\b", "reg_acknowledge", line) for line in lines]


def source_helper(lines):
    return ["source /opt/signoff/sdc.tcl\n"] + lines


def rename_top(source, target):
    layout = read_gds(source)
    layout.top_cell().name = "tmu_renamed"
    layout.write(target)


def instance_text(text, master_pattern):
    """Span of the first instance of a matching master in a netlist."""
    found = re.search(r"^ (%s) (\\\S+ |\w+) \((.*?)\);\n" % master_pattern, text, re.M | re.S)
    if not found:
        raise ReadError("no instance of %s to damage" % master_pattern)
    return found


def swap_flop_pins(lines):
    text = "".join(lines)
    found = instance_text(text, r"SDFHx\d_ASAP7_75t_\w+")
    body = found.group(3)
    data = re.search(r"\.D\(([^()]*)\)", body)
    scan = re.search(r"\.SI\(([^()]*)\)", body)
    swapped = re.sub(r"\.D\([^()]*\)", ".D(%s)" % scan.group(1), body)
    swapped = re.sub(r"\.SI\([^()]*\)", ".SI(%s)" % data.group(1), swapped)
    return (text[:found.start(3)] + swapped + text[found.end(3):]).splitlines(True)


def drop_buffer(lines):
    text = "".join(lines)
    found = instance_text(text, r"BUFx2_ASAP7_75t_R")
    return (text[:found.start()] + text[found.end():]).splitlines(True)


def supply_on_ground(lines):
    text = "".join(lines)
    found = instance_text(text, r"NAND2x1_ASAP7_75t_R")
    body = found.group(3).replace(".VDD(VDD)", ".VDD(VSS)")
    return (text[:found.start(3)] + body + text[found.end(3):]).splitlines(True)


def unclosed_connection(lines):
    text = "".join(lines)
    found = instance_text(text, r"NOR2x1_ASAP7_75t_R")
    body = re.sub(r"(\.A\([^()]*)\)", r"\1", found.group(3), count=1)
    return (text[:found.start(3)] + body + text[found.end(3):]).splitlines(True)


# Synthesis tags of registers, such as $_DFF_P_ or $_DFFE_PP_
SYNTHESIS_TAG = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_")


def strip_tags(source, target):
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(SYNTHESIS_TAG.sub("", text))


def tag_one_flop(source, target):
    """A copy of the scan chain list with the first flop named with a tag."""
    with open(source) as handle:
        lines = handle.readlines()
    for index, line in enumerate(lines):
        words = line.split()
        if words and not words[0].startswith("#"):
            lines[index] = "%s %s %s$_DFF_P_\n" % tuple(words)
            break
    with open(target, "w") as handle:
        handle.writelines(lines)


def run_on_copy(args, folder, check):
    bad = argparse.Namespace(**dict(vars(args), views=folder))
    return run(Views(bad), only=[check])[check]


def self_test(args):
    """Run each check on a copy of the views with one fault, and pass only if each check fails."""
    caught = []
    with tempfile.TemporaryDirectory(dir=args.work) as folder:
        for name in os.listdir(args.views):
            os.symlink(os.path.abspath(os.path.join(args.views, name)), os.path.join(folder, name))
        cases = [
            ("gds top cell", "tmu.gds", lambda source, target: rename_top(source, target),
             "the GDS top cell renamed"),
            ("LEF pins against DEF pins", "tmu.lef", lambda s, t: edit_lines(s, t, move_pin),
             "post_data[0] moved east by 0.216 um in the LEF"),
            ("LEF pins against GDS labels", "tmu.lef", lambda s, t: edit_lines(s, t, move_pin),
             "post_data[0] moved east by 0.216 um in the LEF"),
            ("grid layers in the LEF", "tmu.lef", lambda s, t: edit_lines(s, t, drop_grid_layer),
             "the M8 straps left out of the supply pins"),
            ("LEF pin order", "tmu.lef", lambda s, t: edit_lines(s, t, swap_pins),
             "post_data[0] and post_data[1] exchanged in the LEF"),
            ("Liberty ports against RTL", "tmu_typical.lib", lambda s, t: edit_lines(s, t, rename_liberty_pin),
             "post_ready renamed in the typical Liberty"),
            ("netlist ports against RTL", "tmu.v", lambda s, t: edit_lines(s, t, rename_netlist_port),
             "reg_ack renamed in the simulation netlist"),
            ("SDC stands alone", "tmu_bist.sdc", lambda s, t: edit_lines(s, t, source_helper),
             "the BIST SDC sourcing the sign-off helper"),
            ("LVS netlist against DEF", "tmu_lvs.v", lambda s, t: edit_lines(s, t, swap_flop_pins),
             "the nets of D and SI of one scan flop exchanged in the LVS netlist"),
            ("LVS netlist against DEF", "tmu_lvs.v", lambda s, t: edit_lines(s, t, drop_buffer),
             "one buffer left out of the LVS netlist"),
            ("LVS netlist against DEF", "tmu_lvs.v", lambda s, t: edit_lines(s, t, supply_on_ground),
             "the VDD pin of one NAND2 on VSS in the LVS netlist"),
            ("LVS netlist against DEF", "tmu_lvs.v", lambda s, t: edit_lines(s, t, unclosed_connection),
             "a connection of one NOR2 left unclosed in the LVS netlist"),
            ("LVS netlist against DEF", "tmu_lvs.v", None,
             "the LVS netlist missing"),
        ]
        for check, name, damage, what in cases:
            print("check_views: self-test, %s" % what)
            target = os.path.join(folder, name)
            os.unlink(target)
            if damage:
                damage(os.path.join(args.views, name), target)
            verdict = run_on_copy(args, folder, check)
            caught.append((check, what, not verdict))
            print("check_views: self-test, %s %s" % (check, "caught" if not verdict else "NOT CAUGHT"))
            if os.path.exists(target):
                os.unlink(target)
            os.symlink(os.path.abspath(os.path.join(args.views, name)), target)

        # The register names must pass once the tags are stripped from every view that names registers,
        # and fail again when one flop of the scan chain list has its tag back. The first step makes
        # the case independent of whether the layout still has tags.
        check = "register names without synthesis tags"
        what = "the tags stripped from every view, then one flop of the scan chain list tagged again"
        print("check_views: self-test, %s" % what)
        named = ["tmu.v", "tmu_lvs.v", "tmu_scan_chains.txt"] + ["tmu_%s.sdc" % mode for mode in args.modes]
        for name in named:
            os.unlink(os.path.join(folder, name))
            strip_tags(os.path.join(args.views, name), os.path.join(folder, name))
        clean = run_on_copy(args, folder, check)
        print("check_views: self-test, %s %s on the stripped copy" % (check, "passed" if clean else "FAILED"))
        os.rename(os.path.join(folder, "tmu_scan_chains.txt"), os.path.join(folder, "stripped_chains.txt"))
        tag_one_flop(os.path.join(folder, "stripped_chains.txt"), os.path.join(folder, "tmu_scan_chains.txt"))
        verdict = run_on_copy(args, folder, check)
        caught.append((check, what, clean and not verdict))
        print("check_views: self-test, %s %s" % (check, "caught" if clean and not verdict else "NOT CAUGHT"))
    return caught


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other and the RTL.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final layout")
    parser.add_argument("--rtl", default="rtl/tmu.sv")
    parser.add_argument("--modes", nargs="+", default=list(MODES), help="modes that have a constraints view")
    parser.add_argument("--pin-order", default="constraints/pin_order.txt")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--cell-lef", nargs="+", default=CELL_LEFS, help="LEF files of every master in the layout")
    parser.add_argument("--only", action="append", choices=[name for name, _ in CHECKS], help="run this check alone")
    parser.add_argument("--self-test", action="store_true", help="show that each check fails on a bad copy")
    parser.add_argument("--work", default=None, help="folder for the bad copies")
    args = parser.parse_args()

    if args.self_test:
        caught = self_test(args)
        for check, what, done in caught:
            print("%s self-test %s: %s" % ("PASS" if done else "FAIL", check, what))
        untested = [check for check, _ in CHECKS if check not in {case[0] for case in caught}]
        for check in untested:
            print("FAIL self-test %s: no damaged copy" % check)
        ok = all(done for _, _, done in caught) and not untested
        print("check_views: %d of %d damaged copies caught" % (sum(done for _, _, done in caught), len(caught)))
    else:
        verdicts = run(Views(args), only=args.only)
        ok = all(verdicts.values())
        print("check_views: %d of %d checks passed" % (sum(verdicts.values()), len(verdicts)))
    print("check_views: %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
