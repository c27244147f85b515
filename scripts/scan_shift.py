#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_netlist import NetlistError, cell_models, read_verilog  # noqa: E402

PERIOD_NS = 10
EXTRA_CYCLES = 64


def write_bench(path, design, chains, top, seed):
    inputs = sorted(port for port, direction in design.ports.items() if direction == "input")
    outputs = sorted(port for port, direction in design.ports.items() if direction == "output")
    buses = {}
    for port in inputs + outputs:
        match = re.match(r"(\w+)\[(\d+)\]$", port)
        name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        entry = buses.setdefault(name, {"bits": set(), "direction": design.ports[port]})
        if bit is not None:
            entry["bits"].add(bit)
    rng = random.Random(seed)
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + EXTRA_CYCLES
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, entry in sorted(buses.items()):
        width = "[%d:0] " % max(entry["bits"]) if entry["bits"] else ""
        kind = "logic" if entry["direction"] == "input" else "wire"
        lines.append("  %s %s%s;" % (kind, width, name))
    lines.append("  %s dut (%s);" % (top, ", ".join(".%s(%s)" % (name, name) for name in sorted(buses))))
    lines.append("  logic [%d:0] pattern [0:%d];" % (cycles - 1, len(chains) - 1))
    lines.append("  integer cycle;")
    lines.append("  integer errors;")
    lines.append("  integer checked;")
    lines.append("  initial begin")
    for index, chain in enumerate(chains):
        bits = "".join(rng.choice("01") for _ in range(cycles))
        lines.append("    pattern[%d] = %d'b%s;" % (index, cycles, bits[::-1]))
    for name, entry in sorted(buses.items()):
        if entry["direction"] == "input" and name not in ("clk", "scan_en"):
            lines.append("    %s = '0;" % name)
    lines += ["    clk = 1'b0;", "    scan_en = 1'b1;", "    rst_n = 1'b1;", "    errors = 0;", "    checked = 0;",
              "    $display(\"scan_shift: %d chains, %d shift cycles\");" % (len(chains), cycles),
              "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles]
    for index, chain in enumerate(chains):
        lines.append("      scan_in[%d] = pattern[%d][cycle];" % (chain["index"], index))
    lines += ["      #%d clk = 1'b1;" % (PERIOD_NS // 2), "      #%d clk = 1'b0;" % (PERIOD_NS // 2)]
    for index, chain in enumerate(chains):
        length, flip = chain["length"], 1 if chain["inverting"] else 0
        lines += ["      if (cycle >= %d) begin" % (length - 1),
                  "        checked = checked + 1;",
                  "        if (scan_out[%d] !== (pattern[%d][cycle - %d] ^ 1'b%d)) begin" % (chain["index"], index, length - 1, flip),
                  "          errors = errors + 1;",
                  "          if (errors <= 20) $display(\"scan_shift: chain %d cycle %%0d: scan_out %%b, expected %%b\", cycle, scan_out[%d], pattern[%d][cycle - %d] ^ 1'b%d);"
                  % (chain["index"], chain["index"], index, length - 1, flip),
                  "        end",
                  "      end"]
    lines += ["      if (cycle % 256 == 255) $display(\"scan_shift: %0d cycles shifted, %0d errors\", cycle + 1, errors);",
              "    end",
              "    if (errors == 0 && checked > 0) $display(\"SCAN SHIFT PASS: %0d bits compared\", checked);",
              "    else $error(\"SCAN SHIFT FAIL: %0d of %0d bits wrong\", errors, checked);",
              "    $finish;",
              "  end",
              "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def break_chain(netlist, target, chain):
    """Copy the netlist with the scan input of one flop in mid-chain tied low."""
    name = chain["flops"][len(chain["flops"]) // 2].replace("\\", "")
    text = open(netlist).read()
    escaped = re.escape(name)
    pattern = re.compile(r"(\\?" + escaped + r"\s*\((?:(?!\);).)*?\.SI\()([^)]*)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        raise NetlistError("cannot find the scan input of %s to break the chain" % name)
    with open(target, "w") as handle:
        handle.write(text)
    print("scan_shift: chain %d broken at %s" % (chain["index"], name))


def run(netlist, description, models, work, simulator, seed):
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    print("scan_shift: reading %s" % netlist)
    design = read_verilog(netlist)
    with open(description) as handle:
        chains = sorted(json.load(handle)["chains"], key=lambda chain: chain["index"])
    if not chains:
        raise NetlistError("%s describes no chains" % description)
    bench = os.path.join(work, "scan_shift_tb.sv")
    write_bench(bench, design, chains, design.top, seed)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        for path in cell_models(work) + models + [os.path.abspath(netlist), bench]:
            handle.write(path + "\n")
    command = [part.format(files=file_list, top="scan_shift_tb") for part in shlex.split(simulator)]
    print("scan_shift: %s" % " ".join(command))
    log_path = os.path.join(work, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    text = open(log_path).read()
    for line in text.splitlines():
        if line.startswith("scan_shift") or "SCAN SHIFT" in line:
            print(line)
    passed = result.returncode == 0 and "SCAN SHIFT PASS" in text and "SCAN SHIFT FAIL" not in text
    if result.returncode != 0 and "SCAN SHIFT" not in text:
        print("\n".join(text.splitlines()[-20:]))
    print("scan_shift: %s (log %s)" % ("PASS" if passed else "FAIL", log_path))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("description", help="chain description written by the stitching step")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", required=True, help="scratch folder for the bench and the log")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} for the file list and {top} for the bench's top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--broken", action="store_true", help="tie one chain's scan input low, expecting a failure")
    args = parser.parse_args()
    try:
        models = [os.path.abspath(path) for path in args.models]
        if not args.broken:
            return 0 if run(args.netlist, args.description, models, args.work, args.simulator, args.seed) else 1
        os.makedirs(args.work, exist_ok=True)
        with open(args.description) as handle:
            chains = json.load(handle)["chains"]
        broken = os.path.join(os.path.abspath(args.work), "broken.v")
        break_chain(args.netlist, broken, chains[len(chains) // 2])
        failed = not run(broken, args.description, models, args.work, args.simulator, args.seed)
        print("scan_shift: broken chain %s" % ("caught" if failed else "NOT caught"))
        return 0 if failed else 1
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print("scan_shift: FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
