#!/usr/bin/env python3
# Scan chain check

import argparse
import json
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_netlist import NetlistError, platform_lefs, read_design, read_pin_directions  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def is_scan_flop(directions, master):
    pins = directions.get(master, {})
    return "SI" in pins and "SE" in pins


def output_pin(directions, master):
    pins = directions.get(master, {})
    for name in ("QN", "Q"):
        if pins.get(name) == "output":
            return name
    return None


def forward(design, directions, net):
    """Scan inputs and output ports reached from a net through buffers and inverters."""
    inputs, ports = [], []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design.nets.get(net, []):
            if inst is None:
                if design.ports.get(pin) == "output":
                    ports.append((pin, inverted))
                continue
            master = design.cells[inst]
            if directions.get(master, {}).get(pin) != "input":
                continue
            if pin == "SI" and is_scan_flop(directions, master):
                inputs.append((inst, inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                out = design.connections[inst].get("Y")
                if out:
                    stack.append((out, inverted ^ (1 if INVERTER.match(master) else 0)))
    return inputs, ports


def driven_by_port(design, directions, net, port, memo):
    """True when the net is the port's net, or behind it through buffers and inverter pairs."""
    chain = []
    while True:
        if net in memo:
            reached, parity = memo[net]
            break
        if net == design.port_nets.get(port):
            reached, parity = True, 0
            memo[net] = (reached, parity)
            break
        driver = None
        for inst, pin in design.nets.get(net, []):
            if inst is not None and directions.get(design.cells[inst], {}).get(pin) == "output":
                driver = inst
        master = design.cells.get(driver, "")
        source = design.connections[driver].get("A") if driver is not None else None
        if source is None or not (BUFFER.match(master) or INVERTER.match(master)) or len(chain) > 64:
            reached, parity = False, 0
            memo[net] = (reached, parity)
            break
        chain.append((net, 1 if INVERTER.match(master) else 0))
        net = source
    for visited, flip in reversed(chain):
        parity ^= flip
        memo[visited] = (reached, parity)
    return reached and parity == 0


def trace_chains(design, directions, count):
    flops = {inst for inst, master in design.cells.items() if is_scan_flop(directions, master)}
    chains, faults = [], []
    used = set()
    for index in range(count):
        port_in, port_out = "scan_in[%d]" % index, "scan_out[%d]" % index
        if port_in not in design.port_nets or port_out not in design.ports:
            faults.append("chain %d: port %s or %s is missing" % (index, port_in, port_out))
            continue
        net = design.port_nets[port_in]
        order, inverted = [], 0
        while True:
            inputs, ports = forward(design, directions, net)
            if len(inputs) > 1:
                faults.append("chain %d forks after %d flops into %s" % (index, len(order), ", ".join(i for i, _ in inputs[:3])))
                break
            if inputs:
                inst, through = inputs[0]
                if inst in used:
                    faults.append("chain %d reaches %s, which is already in a chain" % (index, inst))
                    break
                used.add(inst)
                order.append(inst)
                pin = output_pin(directions, design.cells[inst])
                inverted ^= through ^ (1 if pin == "QN" else 0)
                net = design.connections[inst].get(pin)
                if net is None:
                    faults.append("chain %d stops at %s, whose %s is not connected" % (index, inst, pin))
                    break
                continue
            ends = [(port, through) for port, through in ports if port.startswith("scan_out")]
            if any(port == port_out for port, _ in ends):
                inverted ^= dict(ends)[port_out]
                chains.append({"index": index, "flops": order, "inverting": bool(inverted)})
            elif ends:
                faults.append("chain %d ends on %s" % (index, ends[0][0]))
            else:
                faults.append("chain %d is broken after %d flops" % (index, len(order)))
            break
    missing = sorted(flops - used)
    if missing:
        faults.append("%d scan flops are in no chain, e.g. %s" % (len(missing), missing[0]))
    memo = {}
    loose = [inst for inst in flops
             if not driven_by_port(design, directions, design.connections[inst].get("SE"), "scan_en", memo)]
    if loose:
        faults.append("%d scan flops have SE off the scan_en tree, e.g. %s" % (len(loose), loose[0]))
    return chains, faults


def check(path, count, tolerance, description, directions):
    print("check_scan: reading %s" % path)
    design = read_design(path)
    chains, faults = trace_chains(design, directions, count)
    lengths = [len(chain["flops"]) for chain in chains]
    for chain in chains:
        print("chain %2d  length %5d  %s" % (chain["index"], len(chain["flops"]),
                                            "inverting" if chain["inverting"] else "non-inverting"))
    print("FIGURE scan_chains %d" % len(chains))
    if lengths:
        spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
        print("FIGURE scan_flops %d" % sum(lengths))
        print("FIGURE scan_chain_length_min %d" % min(lengths))
        print("FIGURE scan_chain_length_max %d" % max(lengths))
        print("FIGURE scan_chain_spread_pct %.2f" % (100 * spread))
        if spread > tolerance:
            faults.append("chain lengths differ by %.2f%%, over %.0f%%" % (100 * spread, 100 * tolerance))
    if len(chains) != count:
        faults.append("%d whole chains, expected %d" % (len(chains), count))
    if description:
        with open(description) as handle:
            described = {entry["index"]: entry for entry in json.load(handle)["chains"]}
        for chain in chains:
            entry = described.get(chain["index"])
            names = [name.replace("\\", "") for name in entry["flops"]] if entry else None
            if names != chain["flops"] or entry["inverting"] != chain["inverting"]:
                faults.append("chain %d differs from %s" % (chain["index"], description))
    for fault in faults:
        print("MISS: %s" % fault)
    print("check_scan: %s" % ("FAIL" if faults else "PASS"))
    return not faults


def write_case(path, lengths, break_at=None, inverter_pair_at=None):
    lines = ["module case_top (clk, scan_en, scan_in, scan_out);",
             " input clk;", " input scan_en;",
             " input [%d:0] scan_in;" % (len(lengths) - 1),
             " output [%d:0] scan_out;" % (len(lengths) - 1)]
    for chain, length in enumerate(lengths):
        previous = "scan_in[%d]" % chain
        for position in range(length):
            name = "f_%d_%d" % (chain, position)
            si = previous if (chain, position) != break_at else "dangling_%d" % chain
            if (chain, position) == inverter_pair_at:
                lines.append(" CKINVDCx20_ASAP7_75t_R %s_inv1 (.A(%s), .Y(%s_link1));" % (name, si, name))
                lines.append(" INVx2_ASAP7_75t_R %s_inv2 (.A(%s_link1), .Y(%s_link2));" % (name, name, name))
                si = "%s_link2" % name
            lines.append(" SDFHx1_ASAP7_75t_R %s (.CLK(clk), .D(%s_d), .SE(scan_en), .SI(%s), .QN(%s_q));"
                         % (name, name, si, name))
            previous = name + "_q"
        lines.append(" BUFx2_ASAP7_75t_R out_%d (.A(%s), .Y(scan_out[%d]));" % (chain, previous, chain))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def self_test(directions):
    cases = [("balanced", [20] * 16, None, None, True),
             ("one chain 10% short", [20] * 15 + [18], None, None, False),
             ("broken chain", [20] * 16, (5, 7), None, False),
             ("fifteen chains", [20] * 15, None, None, False),
             ("clock inverter pair in a link", [20] * 16, None, (5, 7), True)]
    passed = True
    with tempfile.TemporaryDirectory() as folder:
        for name, lengths, break_at, inverter_pair_at, expected in cases:
            path = os.path.join(folder, "case.v")
            write_case(path, lengths, break_at, inverter_pair_at)
            print("check_scan: self-test case '%s'" % name)
            result = check(path, 16, 0.05, None, directions)
            if result != expected:
                print("check_scan: self-test case '%s' gave %s" % (name, "PASS" if result else "FAIL"))
                passed = False
    print("check_scan: self-test %s" % ("PASS" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist or DEF.")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--description", help="chain description written by the stitching step")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        directions = read_pin_directions(platform_lefs())
        if args.self_test:
            return 0 if self_test(directions) else 1
        if not args.netlist:
            parser.error("give a netlist or --self-test")
        return 0 if check(args.netlist, args.chains, args.tolerance, args.description, directions) else 1
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print("check_scan: FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
