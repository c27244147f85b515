#!/usr/bin/env python3
# Timing models of two clock periods

import argparse
import os
import re
import shutil
import sys
import tempfile

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"\\]+|\\')
NUMBER = re.compile(r"^[-+]?(?:\d+\.\d*|\.\d+|\d+)(?:[eE][-+]?\d+)?$")

# Groups without a name of their own, told apart by these attributes
KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when", "related_pg_pin")


class ReadError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = []
        self.groups = []


def parse(path):
    """The library group of a Liberty file, comments and line continuations left out."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    items = [token for token in TOKEN.findall(text) if token != "\\"]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(items):
            raise ReadError("%s: the file ends inside a group" % path)
        token = items[position]
        if expected is not None and token != expected:
            raise ReadError("%s: '%s' where '%s' was expected, near '%s'" % (
                path, token, expected, " ".join(items[max(0, position - 8):position + 3])))
        position += 1
        return token

    def peek():
        if position >= len(items):
            raise ReadError("%s: the file ends inside a group" % path)
        return items[position]

    def statement(parent):
        name = take()
        if peek() == ":":
            take(":")
            value = []
            while peek() != ";":
                value.append(take())
            take(";")
            parent.attributes.append((name, " ".join(value).strip('"')))
            return
        take("(")
        arguments = []
        while peek() != ")":
            token = take()
            if token != ",":
                arguments.append(token.strip('"'))
        take(")")
        if peek() == "{":
            take("{")
            group = Group(name, tuple(arguments))
            while peek() != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            if position < len(items) and peek() == ";":
                take(";")
            parent.attributes.append((name, tuple(arguments)))

    top = Group("file", ())
    while position < len(items):
        statement(top)
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ReadError("%s: %d library groups" % (path, len(libraries)))
    return libraries[0]


def numbers(value):
    """The numbers of an attribute value, or None for a value that is not numeric."""
    parts = [part.strip() for argument in (value if isinstance(value, tuple) else (value,))
             for part in argument.split(",") if part.strip()]
    if parts and all(NUMBER.match(part) for part in parts):
        return [float(part) for part in parts]
    return None


class Table:
    """A lookup table of one or two indices, read between its points by linear interpolation."""

    def __init__(self, axes, values):
        self.axes = axes
        self.values = values

    def at(self, point):
        first = self.axes[0]
        second = self.axes[1] if len(self.axes) > 1 else [0.0]

        def span(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            index = max(0, min(len(axis) - 2, sum(1 for item in axis[1:-1] if item <= value)))
            return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])

        i0, i1, u = span(first, point[0])
        j0, j1, v = span(second, point[1] if len(point) > 1 else 0.0)
        width = len(second)
        value = lambda i, j: self.values[i * width + j]
        return ((1 - u) * (1 - v) * value(i0, j0) + u * (1 - v) * value(i1, j0) + (1 - u) * v * value(i0, j1)
                + u * v * value(i1, j1))

    def points(self):
        second = self.axes[1] if len(self.axes) > 1 else [None]
        return [(x,) if y is None else (x, y) for x in self.axes[0] for y in second]


def canonical(library):
    """Every number of the library by a name that does not depend on the order of its templates."""
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            templates[group.arguments[0]] = group
    table = {}

    def visit(group, path):
        strings = dict((name, value) for name, value in group.attributes if isinstance(value, str))
        if group.kind == "lu_table_template":
            return
        arguments = group.arguments
        attributes = list(group.attributes)
        if arguments and arguments[0] in templates:
            template = templates[arguments[0]]
            arguments = ()
            given = {name for name, _ in group.attributes}
            attributes = [item for item in template.attributes if item[0] not in given] + attributes
        name = "%s(%s)" % (group.kind, ",".join(arguments))
        if not arguments:
            name += "[%s]" % ",".join("%s=%s" % (key, strings[key]) for key in KEYS if key in strings)
        here = path + (name,)
        count = 1
        while here in seen:
            count += 1
            here = path + ("%s#%d" % (name, count),)
        seen.add(here)
        axes = [numbers(value) for name, value in attributes if name in ("index_1", "index_2")]
        for attribute, value in attributes:
            if attribute in ("index_1", "index_2") or (attribute == "values" and axes):
                continue
            values = numbers(value)
            table[here + (attribute,)] = values if values is not None else value
        if axes:
            values = numbers(dict(attributes).get("values", ()))
            if values is None or len(values) != len(axes[0]) * (len(axes[1]) if len(axes) > 1 else 1):
                raise ReadError("%s: the table does not fit its indices" % "/".join(here))
            table[here + ("table",)] = Table(axes, values)
        for child in group.groups:
            visit(child, here)

    seen = set()
    visit(library, ())
    return table


def compare(first, second, limit, share):
    """Count the numbers compared, and find the largest difference and every change of structure."""
    ours = canonical(parse(first))
    theirs = canonical(parse(second))
    faults = []
    for key in sorted(set(ours) ^ set(theirs))[:5]:
        faults.append("%s only in %s" % ("/".join(key), first if key in ours else second))
    extra = len(set(ours) ^ set(theirs))
    if extra > 5:
        faults.append("and %d more attributes on one side only" % (extra - 5))
    count = 0
    largest = {"shared": (0.0, "-"), "resampled": (0.0, "-"), "regridded": 0}
    beyond = []

    def note(kind, one, two, key):
        difference = abs(one - two)
        if difference > largest[kind][0]:
            largest[kind] = (difference, "/".join(key[2:]))
        if difference > max(limit, share * max(abs(one), abs(two))):
            beyond.append((difference, kind, "/".join(key[2:])))

    for key in sorted(set(ours) & set(theirs)):
        one, two = ours[key], theirs[key]
        if isinstance(one, Table) and isinstance(two, Table):
            # A table may sample the same arc at other points. Each side is read at the other's points,
            # and a point of both sides counts as shared.
            if len(one.axes) != len(two.axes):
                faults.append("%s: tables of %d and %d indices" % ("/".join(key), len(one.axes), len(two.axes)))
                continue
            if one.axes != two.axes:
                largest["regridded"] += 1
            mine = set(one.points())
            for point in mine | set(two.points()):
                count += 1
                kind = "shared" if point in mine and point in set(two.points()) else "resampled"
                note(kind, one.at(point), two.at(point), key)
        elif isinstance(one, list) and isinstance(two, list) and len(one) == len(two):
            count += len(one)
            for a, b in zip(one, two):
                note("shared", a, b, key)
        elif one != two:
            faults.append("%s: %s against %s" % ("/".join(key), str(one)[:40], str(two)[:40]))
    if count == 0:
        faults.append("%s holds no numbers" % first)
    for difference, kind, where in sorted(beyond, reverse=True)[:5]:
        faults.append("%s: a value differs by %.4f at a %s point of %s" % (os.path.basename(first), difference,
                                                                      kind, where))
    if len(beyond) > 5:
        faults.append("and %d more values beyond the tolerance" % (len(beyond) - 5))
    return count, largest, faults


def run(args, views, other):
    rows, faults = [], []
    for corner in args.corners:
        name = "tmu_%s.lib" % corner
        try:
            count, largest, found = compare(os.path.join(views, name), os.path.join(other, name), args.limit,
                                            args.share)
        except (OSError, ReadError) as error:
            count, largest, found = 0, {"shared": (0.0, "-"), "resampled": (0.0, "-"), "regridded": 0}, \
                ["could not compare %s: %s" % (name, error)]
        print("compare_liberty: %s corner, %d values, largest difference %.4f at shared points (%s), "
              "%.4f at points of one side (%s), %d tables sampled at other points" % (
                  corner, count, largest["shared"][0], largest["shared"][1], largest["resampled"][0],
                  largest["resampled"][1], largest["regridded"]))
        for fault in found[:8]:
            print("compare_liberty:   %s" % fault)
        rows.append((corner, count, largest))
        faults += found
    return rows, faults


def nudge(source, target, share=0.05):
    """Copy a model with the first number of its first delay table moved by a share and 1 ps."""
    text = open(source).read()
    table = re.search(r"\bcell_rise\s*\([^)]*\)\s*\{.*?\bvalues\s*\(\s*\\?\s*\"\s*([-+0-9.eE]+)", text, re.S)
    if not table:
        raise ReadError("%s: no cell_rise table to change" % source)
    value = float(table.group(1)) * (1 + share) + 1.0
    with open(target, "w") as handle:
        handle.write(text[:table.start(1)] + repr(value) + text[table.end(1):])


def self_test(args):
    """A model with one delay moved by 5%, one with a pin renamed and one cut short must each fail."""
    caught = []
    corner = args.corners[0]
    name = "tmu_%s.lib" % corner
    with tempfile.TemporaryDirectory(dir=args.work) as folder:
        for what in ("a delay moved by 5%", "a pin renamed", "a group left open"):
            bad = os.path.join(folder, "bad")
            shutil.rmtree(bad, ignore_errors=True)
            os.makedirs(bad)
            target = os.path.join(bad, name)
            text = open(os.path.join(args.other, name)).read()
            if what == "a delay moved by 5%":
                nudge(os.path.join(args.other, name), target)
            elif what == "a pin renamed":
                open(target, "w").write(text.replace('pin("post_ready")', 'pin("post_rdy")', 1))
            else:
                open(target, "w").write(text[:text.rindex("}")])
            print("compare_liberty: self-test, %s in the %s model" % (what, corner))
            _, faults = run(argparse.Namespace(**dict(vars(args), corners=[corner])), args.views, bad)
            caught.append(bool(faults))
            print("compare_liberty: self-test, %s %s" % (what, "caught" if faults else "NOT CAUGHT"))
    return all(caught)


def main():
    parser = argparse.ArgumentParser(description="Show that two sets of timing models have the same arcs.")
    parser.add_argument("--views", required=True, help="folder of the models of the views")
    parser.add_argument("--other", required=True, help="folder of the models written from other constraints")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--views-sdc", default="", help="constraints of the views' models, for the report")
    parser.add_argument("--other-sdc", default="", help="constraints of the other models, for the report")
    parser.add_argument("--limit", type=float, default=0.5,
                        help="difference of a value that always passes, in the models' units (ps, fF)")
    parser.add_argument("--share", type=float, default=0.01,
                        help="difference of a value that passes, as a share of the value")
    parser.add_argument("--self-test", action="store_true", help="show that a changed model fails")
    parser.add_argument("--work", default=None, help="folder for the changed copies")
    parser.add_argument("-o", "--output", help="report")
    args = parser.parse_args()

    if args.self_test:
        ok = self_test(args)
        print("compare_liberty: self-test %s" % ("PASS" if ok else "FAIL"))
        return 0 if ok else 1

    rows, faults = run(args, args.views, args.other)
    verdict = "FAIL" if faults else "PASS"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("Timing models from %s against models from %s, every value compared. A table that\n"
                         "samples an arc at other points is read at the points of both (shared, or of one side\n"
                         "only). Largest differences in ps or fF; a value passes within %g or %g%% of it.\n"
                         % (args.views_sdc or args.views, args.other_sdc or args.other, args.limit, 100 * args.share))
            handle.write("%-8s %8s %8s %8s %8s\n" % ("corner", "values", "shared", "other", "regridded"))
            for corner, count, largest in rows:
                handle.write("%-8s %8d %8.2f %8.2f %8d\n" % (corner, count, largest["shared"][0],
                                                         largest["resampled"][0], largest["regridded"]))
            for corner, count, largest in rows:
                for kind in ("shared", "resampled"):
                    if largest[kind][0] > 0.015:
                        handle.write("%s, largest %s difference: %s\n" % (corner, kind, largest[kind][1]))
            for fault in faults:
                handle.write("fault: %s\n" % fault)
            handle.write("arcs: %s\n" % verdict)
    print("compare_liberty: %s" % verdict)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
