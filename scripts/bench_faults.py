#!/usr/bin/env python3
"""Bench runs against damaged register reads"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REGS = "rtl/tmu_regs.sv"
LIST_CTRL = "rtl/tmu_list_ctrl.sv"
STATUS_READ = "read_data[5:0] = {unit_idle, command_idle, parity_q, clear_refused_q, mismatch_q, overflow};"


def status_read(idle, drained):
    return STATUS_READ.replace("{unit_idle, command_idle,", "{%s, %s," % (idle, drained))


# Each fault is a list of edits (file, text, replacement), and every text must occur exactly once
FAULTS = [
    ("drained_stuck_0", [(REGS, STATUS_READ, status_read("unit_idle", "1'b0"))]),
    ("drained_stuck_1", [(REGS, STATUS_READ, status_read("unit_idle", "1'b1"))]),
    ("idle_stuck_0", [(REGS, STATUS_READ, status_read("1'b0", "command_idle"))]),
    ("idle_stuck_1", [(REGS, STATUS_READ, status_read("1'b1", "command_idle"))]),
    ("bits_swapped", [(REGS, STATUS_READ, status_read("command_idle", "unit_idle"))]),
    ("idle_from_command_idle", [(REGS, STATUS_READ, status_read("command_idle", "command_idle"))]),
    # Drained as it stands in the reg_ack cycle, one edge after the edge that first samples the request
    ("drained_one_cycle_late", [
        (REGS, "  assign reg_rdata      = rdata_q;",
         "  logic status_read_q;\n"
         "  always_ff @(posedge clk) status_read_q <= new_request && !write_q && (addr_q == ADDRESS_STATUS);\n"
         "  assign reg_rdata = status_read_q ? {rdata_q[31:5], command_idle, rdata_q[3:0]} : rdata_q;"),
    ]),
    # Drained as it stood after the edge before the one that first samples the request
    ("drained_one_cycle_early", [
        (REGS, "  // Select the read data\n",
         "  logic command_idle_q;\n"
         "  always_ff @(posedge clk) command_idle_q <= command_idle;\n\n"
         "  // Select the read data\n"),
        (REGS, STATUS_READ, status_read("unit_idle", "command_idle_q")),
    ]),
    ("version_01", [(REGS, "read_data = {16'h544D, 8'(ENTRIES), 8'h02};",
                     "read_data = {16'h544D, 8'(ENTRIES), 8'h01};")]),
    # The shared conditions, which the clear and the start take too
    ("drained_without_result_queue", [(LIST_CTRL, "                        result_queue_empty;",
                                       "                        1'b1;")]),
    ("idle_without_payload_out", [(LIST_CTRL, "(slots_owned == '0) && eager_idle && payload_out_idle;",
                                   "(slots_owned == '0) && eager_idle;")]),
]

# The kit's clock gate cell as behaviour: the enable is latched while the clock is low
CLOCK_GATE_MODEL = """module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


def load_design(design_file, config_file):
    with open(os.path.join(ROOT, design_file)) as handle:
        design = json.load(handle)
    with open(os.path.join(ROOT, config_file), "rb") as handle:
        config = tomllib.load(handle)
    models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
    return design, models


def apply_fault(work, edits):
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(work, "rtl"))
    for path, text, replacement in edits:
        target = os.path.join(work, path)
        source = open(target).read()
        if source.count(text) != 1:
            raise SystemExit("bench_faults: '%s' occurs %d times in %s, so the fault no longer applies"
                             % (text.strip(), source.count(text), path))
        with open(target, "w") as handle:
            handle.write(source.replace(text, replacement))


def build(work, design, models, jobs, compiler):
    with open(os.path.join(work, "clock_gate_model.sv"), "w") as handle:
        handle.write(CLOCK_GATE_MODEL)
    rtl = [os.path.join(work, path) for path in design["files"]]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    files = rtl[:1] + bench[:-1] + [os.path.join(ROOT, path) for path in models] + \
        [os.path.join(work, "clock_gate_model.sv")] + rtl[1:] + bench[-1:]
    command = compiler.split() + ["--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-j", str(jobs), "--top-module", design["bench"]["top"], "--Mdir",
               os.path.join(work, "obj"), "-o", "bench", "-I" + os.path.join(ROOT, "tb"),
               "-I" + os.path.join(work, "rtl")] + files
    with open(os.path.join(work, "build.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work).returncode
    if status != 0:
        raise SystemExit("bench_faults: the bench did not build in %s; see build.log" % work)
    return os.path.join(work, "obj", "bench")


def run(work, binary, index, plusargs, period_ns):
    log_path = os.path.join(work, "run%02d.log" % index)
    with open(log_path, "w") as log:
        status = subprocess.run([binary] + plusargs.split() + ["+period_ns=%g" % period_ns], stdout=log,
                                stderr=subprocess.STDOUT, cwd=ROOT, timeout=300).returncode
    lines = open(log_path).read().splitlines()
    passed = status == 0 and "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    first_error = next((line for line in lines if line.startswith("BENCH ERROR")), "")
    return passed, first_error


def run_all(work, binary, design, jobs):
    plusargs = design["bench"]["plusargs"]
    period_ns = design["clocks"][0]["period_ns"]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        outcomes = list(pool.map(lambda item: run(work, binary, item[0], item[1], period_ns), enumerate(plusargs)))
    return [(plusargs[i], passed, error) for i, (passed, error) in enumerate(outcomes)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/tmu.toml")
    parser.add_argument("--work", default="build/bench_faults")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", action="append", help="fault name; the clean copy always runs")
    parser.add_argument("--verilator", required=True, help="command that builds the bench as Verilator does")
    args = parser.parse_args()

    design, models = load_design(args.design, args.config)
    work_root = os.path.join(ROOT, args.work)
    shutil.rmtree(work_root, ignore_errors=True)
    os.makedirs(work_root)
    cases = [("clean", [])] + [fault for fault in FAULTS if not args.only or fault[0] in args.only]
    if args.only and len(cases) != len(args.only) + 1:
        raise SystemExit("bench_faults: unknown fault among %s" % ", ".join(args.only))

    summary = []
    for name, edits in cases:
        started = time.time()
        work = os.path.join(work_root, name)
        os.makedirs(work)
        apply_fault(work, edits)
        print("bench_faults: %s: building" % name, flush=True)
        binary = build(work, design, models, args.jobs, args.verilator)
        outcomes = run_all(work, binary, design, args.jobs)
        failed = [(plusargs, error) for plusargs, passed, error in outcomes if not passed]
        print("bench_faults: %s: %d of %d runs failed in %.0f s" % (name, len(failed), len(outcomes),
                                                                  time.time() - started), flush=True)
        for plusargs, error in failed:
            print("    %-40s %s" % (plusargs, error[:160]), flush=True)
        summary.append((name, len(failed), failed[0] if failed else None))

    status = 0
    print("\nbench_faults: %-30s %s" % ("case", "outcome"))
    for name, count, first in summary:
        if name == "clean":
            verdict = "every run passed" if count == 0 else "FAIL: %d runs failed without a fault" % count
            status |= count != 0
        else:
            verdict = "caught by %d runs, first %s" % (count, first[0]) if count else "FAIL: no run failed"
            status |= count == 0
        print("bench_faults: %-30s %s" % (name, verdict))
    print("bench_faults: %s" % ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
