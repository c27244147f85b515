#!/usr/bin/env python3
# Control outputs after reset, in four states

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_netlist import NetlistError, cell_models, read_verilog  # noqa: E402

CONTROL = re.compile(r"(_valid|_ready|_last)$|^(reg_ack|scan_out)$")
RESET_CYCLES = 6
CHECKED_FROM = 3
AFTER_CYCLES = 16
PERIOD_NS = 10


def rtl_ports(files, top):
    """Ports of an ANSI module header: {name: (direction, width)}."""
    for path in files:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\)\s*;", text, re.S)
        if not match:
            continue
        first = re.search(r"\b(input|output)\b", match.group(1))
        if not first:
            continue
        ports = {}
        direction, width = None, 0
        for piece in match.group(1)[first.start():].split(","):
            declaration = re.match(r"\s*(input|output)\s+(?:logic|wire|reg)?\s*(?:\[(\d+)\s*:\s*(\d+)\])?", piece)
            if declaration:
                direction = declaration.group(1)
                width = int(declaration.group(2)) + 1 if declaration.group(2) else 0
                piece = piece[declaration.end():]
            names = piece.split()
            if len(names) != 1:
                raise NetlistError("%s: cannot read the port declaration '%s'" % (path, piece.strip()))
            ports[names[0]] = (direction, width)
        return ports
    raise NetlistError("no ANSI header of module %s found" % top)


def netlist_ports(path):
    design = read_verilog(path)
    ports = {}
    for port, direction in design.ports.items():
        match = re.match(r"(\w+)\[(\d+)\]$", port)
        name, bit = (match.group(1), int(match.group(2))) if match else (port, -1)
        width = max(ports.get(name, (direction, 0))[1], bit + 1)
        ports[name] = (direction, width)
    return design.top, ports


def write_bench(path, top, ports):
    controls = sorted(name for name, (direction, _) in ports.items() if direction == "output" and CONTROL.search(name))
    if not controls:
        raise NetlistError("no control outputs among the ports of %s" % top)
    lines = ["`timescale 1ns/1ps", "module x_after_reset_tb;"]
    for name, (direction, width) in sorted(ports.items()):
        lines.append("  %s %s%s;" % ("logic" if direction == "input" else "wire",
                                      "[%d:0] " % (width - 1) if width else "", name))
    lines.append("  %s dut (%s);" % (top, ", ".join(".%s(%s)" % (name, name) for name in sorted(ports))))
    lines += ["  integer cycle;", "  integer unknown;",
              "  task automatic check(input integer at);"]
    for name in controls:
        lines.append("    if ($isunknown(%s)) begin unknown = unknown + 1; "
                     "$display(\"x_after_reset: %s is %%b at cycle %%0d\", %s, at); end" % (name, name, name))
    lines += ["  endtask", "  initial begin", "    unknown = 0;"]
    for name, (direction, _) in sorted(ports.items()):
        if direction == "input":
            lines.append("    %s = '0;" % name)
    lines += ["    $display(\"x_after_reset: %d control outputs, reset for %d cycles\");" % (len(controls), RESET_CYCLES),
              "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % (RESET_CYCLES + AFTER_CYCLES),
              "      if (cycle == %d) rst_n = 1'b1;" % RESET_CYCLES,
              "      #%d clk = 1'b1;" % (PERIOD_NS // 2),
              "      #%d clk = 1'b0;" % (PERIOD_NS // 2),
              "      if (cycle >= %d) check(cycle);" % CHECKED_FROM,
              "    end",
              "    if (unknown == 0) $display(\"X AFTER RESET PASS\");",
              "    else $error(\"X AFTER RESET FAIL: %0d unknown control outputs\", unknown);",
              "    $finish;", "  end", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return controls


def run(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    if args.netlist:
        top, ports = netlist_ports(args.netlist)
        design_files = [os.path.abspath(args.netlist)]
    else:
        top = args.top
        ports = rtl_ports(args.rtl, top)
        design_files = [os.path.abspath(path) for path in args.rtl]
    for needed in ("clk", "rst_n"):
        if needed not in ports:
            raise NetlistError("%s has no port %s" % (top, needed))
    bench = os.path.join(work, "x_after_reset_tb.sv")
    controls = write_bench(bench, top, ports)
    print("x_after_reset: %s, control outputs %s" % (top, " ".join(controls)))
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        for path in cell_models(work) + [os.path.abspath(path) for path in args.models] + design_files + [bench]:
            handle.write(path + "\n")
    command = [part.format(files=file_list, top="x_after_reset_tb") for part in shlex.split(args.simulator)]
    print("x_after_reset: %s" % " ".join(command))
    log_path = os.path.join(work, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    text = open(log_path).read()
    shown = []
    seen = {}
    for line in text.splitlines():
        found = re.match(r"x_after_reset: (\w+) is \S+ at cycle", line)
        if found:
            seen[found.group(1)] = seen.get(found.group(1), 0) + 1
            if seen[found.group(1)] > 1:
                continue
        if line.startswith("x_after_reset") or "X AFTER RESET" in line:
            shown.append(line)
    print("\n".join(shown))
    for name, count in sorted(seen.items()):
        print("x_after_reset: %s unknown in %d of %d checked cycles" % (name, count, RESET_CYCLES + AFTER_CYCLES - CHECKED_FROM))
    passed = result.returncode == 0 and "X AFTER RESET PASS" in text and "X AFTER RESET FAIL" not in text
    if not shown:
        print("\n".join(text.splitlines()[-20:]))
    print("x_after_reset: %s (log %s)" % ("PASS" if passed else "FAIL", log_path))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", nargs="+", help="RTL files, the package first")
    source.add_argument("--netlist", help="gate netlist")
    parser.add_argument("--top", default="tmu")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command with {files} for the file list and {top} for the bench")
    parser.add_argument("--expect-fail", action="store_true", help="pass only when the check fails (bad input)")
    args = parser.parse_args()
    try:
        passed = run(args)
    except (NetlistError, OSError) as error:
        print("x_after_reset: FAIL: %s" % error)
        return 1
    if args.expect_fail:
        print("x_after_reset: bad input %s" % ("caught" if not passed else "NOT caught"))
        return 0 if not passed else 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
