#!/usr/bin/env python3
# Hand-off views against each other

import argparse
import os
import re
import sys
import tempfile

from view_files import ReadError, def_pins, layer_map, lef_macro, liberty_ports, netlist_ports, pin_order, rtl_ports

TOP = "tmu"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "bist", "shift")
SUPPLIES = {"VDD": "inout", "VSS": "inout"}
TOLERANCE = 0.0005


class Views:
    """Paths of one set of views and of the files that they are checked against."""

    def __init__(self, args):
        folder = args.views
        self.lef = os.path.join(folder, "tmu.lef")
        self.gds = os.path.join(folder, "tmu.gds")
        self.netlist = os.path.join(folder, "tmu.v")
        self.lvs_netlist = os.path.join(folder, "tmu_lvs.v")
        self.libraries = [os.path.join(folder, "tmu_%s.lib" % corner) for corner in CORNERS]
        self.constraints = [os.path.join(folder, "tmu_%s.sdc" % mode) for mode in MODES]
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


CHECKS = [
    ("gds top cell", check_gds_top),
    ("LEF pins against DEF pins", check_lef_def),
    ("LEF pins against GDS labels", check_lef_gds),
    ("grid layers in the LEF", check_grid_covered),
    ("LEF pin order", check_pin_order),
    ("Liberty ports against RTL", check_liberty_ports),
    ("netlist ports against RTL", check_netlist_ports),
    ("SDC stands alone", check_sdc_alone),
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


def self_test(args):
    """Run each check on a copy of the views with one fault, and pass only if each check fails."""
    caught = {}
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
        ]
        for check, name, damage, what in cases:
            print("check_views: self-test, %s" % what)
            target = os.path.join(folder, name)
            os.unlink(target)
            damage(os.path.join(args.views, name), target)
            bad = argparse.Namespace(**dict(vars(args), views=folder))
            verdict = run(Views(bad), only=[check])[check]
            caught[check] = not verdict
            print("check_views: self-test, %s %s" % (check, "caught" if caught[check] else "NOT CAUGHT"))
            os.unlink(target)
            os.symlink(os.path.abspath(os.path.join(args.views, name)), target)
    return caught


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other and the RTL.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final layout")
    parser.add_argument("--rtl", default="rtl/tmu.sv")
    parser.add_argument("--pin-order", default="constraints/pin_order.txt")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--self-test", action="store_true", help="show that each check fails on a bad copy")
    parser.add_argument("--work", default=None, help="folder for the bad copies")
    args = parser.parse_args()

    if args.self_test:
        caught = self_test(args)
        for check, _ in CHECKS:
            print("%s self-test %s" % ("PASS" if caught.get(check) else "FAIL", check))
        ok = all(caught.get(check) for check, _ in CHECKS)
    else:
        verdicts = run(Views(args))
        ok = all(verdicts.values())
        print("check_views: %d of %d checks passed" % (sum(verdicts.values()), len(verdicts)))
    print("check_views: %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
