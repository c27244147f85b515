#!/usr/bin/env python3
# Timing model against the block's own timing

import argparse
import os
import re
import statistics
import subprocess
import sys

from view_files import ReadError, netlist_ports

# Constraints that the model can take: those on the clock and the ports alone
PORT_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
                 "set_output_delay", "set_load", "set_input_transition", "set_false_path", "set_case_analysis",
                 "set_max_delay", "set_min_delay", "set_timing_derate")
SAMPLE_PORTS = ["post_data[0]", "header_data[0]", "payload_in_data[0]", "payload_in_last", "result_ready",
                "payload_out_ready", "reg_wdata[0]", "rst_n", "post_ready", "header_ready", "result_data[0]",
                "payload_out_data[0]", "reg_rdata[0]", "reg_ack", "scan_en", "scan_out[0]"]


def run_side(side, corner, args, work):
    environment = dict(os.environ, SLACK_SIDE=side, SLACK_CORNER=corner, SLACK_VIEWS=args.views, SLACK_WORK=work,
                       SLACK_SDC=args.sdc if side == "block" else os.path.join(work, "ports.sdc"))
    log = os.path.join(work, side + ".log")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                 "scripts/timing_model_slack.tcl"],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith("timing_model_slack:"):
            print("  " + line)
    if result.returncode != 0 or not os.path.exists(os.path.join(work, side + ".txt")):
        raise ReadError("the %s run failed, see %s" % (side, log))
    slacks = {}
    for line in open(os.path.join(work, side + ".txt")):
        name, setup, hold, plain = line.split()
        slacks[name] = (number(setup), number(hold), number(plain))
    return slacks


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return None if abs(value) > 1e20 else value


def port_constraints(block_sdc, target):
    """Copy the lines of the block's written SDC that name only the clock and ports."""
    kept = dropped = 0
    commands = open(block_sdc).read().replace("\\\n", " ").splitlines()
    with open(target, "w") as handle:
        for line in commands:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in PORT_COMMANDS and not re.search(r"get_(pins|cells|nets|lib_cells)", line) \
                    and "-reference_pin" not in line:
                handle.write(line + "\n")
                kept += 1
            elif words[0] != "current_design":
                dropped += 1
    return kept, dropped


def wrapper(netlist, target):
    ports = netlist_ports(netlist, "tmu")
    buses = {}
    for bit, direction in ports.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        entry = buses.setdefault(name, [direction, []])
        if index is not None:
            entry[1].append(index)
    with open(target, "w") as handle:
        handle.write("module tmu_model_wrapper (%s);\n" % ", ".join(sorted(buses)))
        for name in sorted(buses):
            direction, bits = buses[name]
            width = " [%d:%d]" % (max(bits), min(bits)) if bits else ""
            handle.write("  %s%s %s;\n" % (direction, width, name))
        handle.write("  tmu u_model (%s);\nendmodule\n" % ", ".join(".%s(%s)" % (name, name) for name in sorted(buses)))
    return len(ports)


def compare(block, model):
    """Rows (port, check, block slack, model slack, difference) and the ports timed on one side only."""
    rows, one_sided = [], []
    for port in sorted(set(block) | set(model)):
        for check, index in (("setup", 0), ("hold", 1)):
            ours = block.get(port, (None, None, None))[index]
            theirs = model.get(port, (None, None, None))[index]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                one_sided.append((port, check, ours, theirs))
                continue
            rows.append((port, check, ours, theirs, theirs - ours))
    return rows, one_sided


def main():
    parser = argparse.ArgumentParser(description="Compare each corner's timing model with the routed block.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--sdc", required=True, help="functional constraints without set_driving_cell")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=float, default=2.0,
                        help="largest amount in ps by which the model's slack may exceed the block's")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--arcs", help="report of the models written from the constraints of another clock period")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    report = []
    failed = []
    blocks = {}
    try:
        for corner in args.corners:
            print("compare_timing_model: %s corner" % corner)
            work = os.path.join(args.work, corner)
            os.makedirs(work, exist_ok=True)
            block = run_side("block", corner, args, work)
            blocks[corner] = block
            kept, dropped = port_constraints(os.path.join(work, "block.sdc"), os.path.join(work, "ports.sdc"))
            print("  port constraints: %d lines kept, %d on internal objects or derates left out" % (kept, dropped))
            count = wrapper(os.path.join(args.views, "tmu.v"), os.path.join(work, "wrapper.v"))
            print("  wrapper: %d port bits" % count)
            model = run_side("model", corner, args, work)
            rows, one_sided = compare(block, model)
            if not rows:
                raise ReadError("no port is timed on both sides at the %s corner" % corner)
            report.append((corner, rows, one_sided))
            worst = max(rows, key=lambda row: abs(row[4]))
            optimistic = max(rows, key=lambda row: row[4])
            print("  %d checks compared, largest difference %.2f ps (%s %s), most optimistic %.2f ps (%s %s), "
                  "%d timed on one side only" % (len(rows), worst[4], worst[0], worst[1], optimistic[4], optimistic[0],
                                                 optimistic[1], len(one_sided)))
            # A model slack above the block's would let the chip pass a path that the block misses. A lower
            # one is only pessimistic, and is listed.
            for port, check, ours, theirs, difference in rows:
                if difference > args.limit:
                    failed.append("%s: the model's %s slack at %s is %.2f ps above the block's"
                                  % (corner, check, port, difference))
            for port, check, ours, theirs in one_sided:
                failed.append("%s: %s %s is timed only in the %s" % (corner, port, check,
                                                                       "block" if theirs is None else "model"))
        arcs = read_arcs(args.arcs) if args.arcs else []
    except (OSError, ReadError) as error:
        print("compare_timing_model: FAIL: %s" % error)
        return 1
    if arcs and arcs[-1] != "arcs: PASS":
        failed.append("the models of another clock period have other arcs")

    write_report(args, report, failed, blocks, arcs)
    print("compare_timing_model: figures written to %s" % args.output)
    for line in failed[:20]:
        print("compare_timing_model: %s" % line)
    print("compare_timing_model: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def read_arcs(path):
    """Lines of the arc comparison, which must end in its verdict."""
    lines = [line.rstrip("\n") for line in open(path) if line.strip()]
    if not lines or not lines[-1].startswith("arcs: "):
        raise ReadError("%s has no verdict" % path)
    return lines


def write_report(args, report, failed, blocks, arcs):
    with open(args.output, "w") as handle:
        handle.write("# Timing model against the routed block, generated by make views\n")
        handle.write("# (scripts/compare_timing_model.py). Both sides are timed by the open timer with the\n")
        handle.write("# functional constraints (%s) without set_driving_cell and with scan_en free, derates\n"
                     % os.path.basename(args.sdc))
        handle.write("# included, the clock propagated and every port delay counted from the clock edge at\n")
        handle.write("# clk. The block is the simulation netlist with its extracted parasitics, the model\n")
        handle.write("# is the corner's Liberty cell. Slacks and differences (model less block) are in ps.\n")
        handle.write("# The column 'derate' is the block's setup slack without derates less that with\n")
        handle.write("# them. These slacks are no sign-off figures, which count port delays from the mean\n")
        handle.write("# clock arrival at the registers. A model slack more than %.1f ps above the block's\n"
                     % args.limit)
        handle.write("# fails.\n")
        handle.write("# Do not edit.\n\n")
        handle.write("%-8s %-6s %6s %10s %10s %10s %10s %10s\n" % ("corner", "check", "ports", "block WNS",
                                                                "model WNS", "lowest", "highest", "median"))
        for corner, rows, one_sided in report:
            for check in ("setup", "hold"):
                chosen = [row for row in rows if row[1] == check]
                if not chosen:
                    continue
                differences = [row[4] for row in chosen]
                handle.write("%-8s %-6s %6d %10.2f %10.2f %10.2f %10.2f %10.2f\n" % (
                    corner, check, len(chosen), min(row[2] for row in chosen), min(row[3] for row in chosen),
                    min(differences), max(differences), statistics.median(differences)))
        handle.write("\n%-8s %-20s %-6s %9s %9s %10s %8s\n" % ("corner", "port", "check", "block", "model",
                                                              "difference", "derate"))
        for corner, rows, one_sided in report:
            by_port = {(row[0], row[1]): row for row in rows}
            largest = [pick((row for row in rows if row[1] == check), key=lambda row: row[4])
                       for check in ("setup", "hold") for pick in (min, max) if any(row[1] == check for row in rows)]
            chosen = [by_port[(port, check)] for port in SAMPLE_PORTS for check in ("setup", "hold")
                      if (port, check) in by_port]
            chosen += [row for row in largest if row not in chosen]
            for port, check, ours, theirs, difference in chosen:
                plain = blocks[corner][port][2]
                derate = "%8.2f" % (plain - ours) if check == "setup" and plain is not None else "%8s" % ""
                handle.write("%-8s %-20s %-6s %9.2f %9.2f %10.2f %s\n" % (corner, port, check, ours, theirs,
                                                                           difference, derate))
        handle.write("\n")
        for corner, rows, one_sided in report:
            untimed = sorted(port for port, entry in blocks[corner].items() if entry[0] is None and entry[1] is None)
            handle.write("%s: %d ports timed on neither side (%s), %d checks timed on one side only\n"
                         % (corner, len(untimed), compress(untimed), len(one_sided)))
        if arcs:
            handle.write("\n")
            for line in arcs:
                handle.write(line + "\n")
        handle.write("verdict: %s\n" % ("FAIL" if failed else "PASS"))


def compress(names):
    """Bit names as buses with their bits counted."""
    counts = {}
    for name in names:
        base = re.sub(r"\[\d+\]$", "", name)
        counts[base] = counts.get(base, 0) + 1
    return ", ".join("%s x%d" % (base, count) if count > 1 else base for base, count in sorted(counts.items()))


if __name__ == "__main__":
    sys.exit(main())
