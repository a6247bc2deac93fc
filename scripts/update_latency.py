#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import CheckError, kit_paths, require_tools, run, sram_models, used_macros

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PROBE = os.path.join(ROOT, "tb", "update_latency_probe.sv")

# Unthrottled, the stream loads the next window from chip 0 as R1 starts, so it meets R1 in engines 0
# and 1 only. The testbench holds lists and front-end chips in edges, edges2 and small so that the stream
# meets every pass in every engine, and mixsf and backpressure shift the slots against the passes.
TESTS = ["workload", "edges", "edges2", "small", "mixsf", "backpressure"]
PASSES = ["R1", "D1", "R2", "D2"]

# the specification's limit, bank read to write-back
LIMIT = 4

BANK = re.compile(r"^update_latency bank (\S+) updates (\d+) worst (\d+) slot_reads (\d+) (\d+) (\d+) (\d+) (\d+) "
                  r"slot_updates (\d+) (\d+) worst_slot (\d+) (\d+) ")
FIGURE = re.compile(r"^FIGURE (update_latency_\w+) (\d+)$", re.M)
VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe",
    "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
]


def write_models(path, rtl_files):
    kit = kit_paths()
    pieces = [(model, 1, read(model), False) for model in sram_models(kit, used_macros(rtl_files))]

    # the clock gate's cell and the primitives that it is built from
    cells = set()
    for name in rtl_files:
        cells.update(re.findall(r"^\s*(sg13g2_\w+)\s", read(name), re.M))
    if cells:
        library = read(kit["cells"])
        pieces.append((kit["primitives"], 1, read(kit["primitives"]), False))
        for cell in sorted(cells):
            start = re.search(rf"^module\s+{cell}\b", library, re.M)
            if not start:
                raise CheckError(f"no kit model for {cell}")
            end = library.index("endmodule", start.start()) + len("endmodule")
            line = library.count("\n", 0, start.start()) + 1
            pieces.append((kit["cells"], line, library[start.start():end], True))

    with open(path, "w") as models:
        for source, line, text, cell in pieces:
            models.write("`default_nettype wire\n`timescale 1ns/1ps\n" + ("`celldefine\n" if cell else ""))
            models.write(f'`line {line} "{source}" 0\n{text.rstrip()}\n' + ("`endcelldefine\n" if cell else ""))


def read(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def source_files(design, rtl_dir):
    files = []
    for name in design["files"]:
        if name.startswith("rtl/"):
            name = os.path.join(rtl_dir, name[len("rtl/"):])
        files.append(os.path.join(ROOT, name))
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise CheckError(f"RTL file missing: {missing[0]}")
    return files


def build(design, rtl_dir, out, jobs):
    rtl_files = source_files(design, rtl_dir)
    bench = design["bench"]
    models = os.path.join(out, "models.sv")
    write_models(models, rtl_files)

    obj = os.path.join(out, "obj")
    includes = [os.path.join(ROOT, "tb"), os.path.join(ROOT, rtl_dir), ROOT]
    command = ["verilator", *VERILATOR_FLAGS, "--Mdir", obj, "--top-module", bench["top"]]
    command += [f"-I{directory}" for directory in includes]
    command += [models, *rtl_files, *[os.path.join(ROOT, name) for name in bench["files"]], PROBE]
    code, seconds = run(command, os.path.join(out, "build.log"), 600, ROOT)
    if code != 0:
        raise CheckError(f"verilator failed, see {out}/build.log")

    # The testbench's main initial block becomes one coroutine of about 68,000 lines, which takes over
    # two minutes to compile with optimisation. Unoptimised, the build and all runs take about as long.
    command = ["make", "-s", "-C", obj, "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O0", "OPT_GLOBAL=-O0", "OBJCACHE="]
    code, more = run(command, os.path.join(out, "compile.log"), 900)
    if code != 0:
        raise CheckError(f"C++ compile failed, see {out}/compile.log")
    return os.path.join(obj, "bench"), seconds + more


def simulate(binary, test, period, seconds, out):
    log = os.path.join(out, f"run.test={test}.log")
    command = [binary, "+verilator+seed+1", f"+test={test}", f"+period_ns={period}"]
    code, elapsed = run(command, log, seconds, ROOT)
    with open(log, errors="replace") as handle:
        text = handle.read()
    return test, code, elapsed, text


def judge(test, code, text):
    problems = []
    if code is None:
        problems.append(f"{test}: run stopped after its time limit")
    elif code != 0:
        problems.append(f"{test}: exit status {code}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        problems.append(f"{test}: the testbench did not pass")
    figures = dict(FIGURE.findall(text))
    if "update_latency_cycles" not in figures:
        problems.append(f"{test}: no FIGURE update_latency_cycles")
    for line in text.splitlines():
        if line.startswith("UPDATE_LATENCY ERROR"):
            problems.append(f"{test}: {line}")
    return problems, figures


def main():
    parser = argparse.ArgumentParser(description="update latency of the bank read-modify-write pipeline")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl-dir", default="rtl", help="folder that stands in for rtl/ in the design's file list")
    parser.add_argument("--tests", nargs="+", default=TESTS)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300, help="seconds a run may take, unoptimised")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    log_path = os.path.join(out, "update_latency.log")
    if os.path.exists(log_path):
        os.remove(log_path)
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")

    failures = []
    results = []
    try:
        require_tools("verilator", "make")
        binary, build_seconds = build(design, args.rtl_dir, out, args.jobs)
        print(f"build {build_seconds:.1f} s")
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = [pool.submit(simulate, binary, test, period, args.timeout, out) for test in args.tests]
            results = [future.result() for future in runs]
    except CheckError as error:
        failures.append(str(error))

    # reads just before a stream access, per engine and pass, with the worst latency of those updates
    slots = {}
    slot_tests = {}
    worst = {}
    with open(log_path, "w") as log:
        log.write(f"update latency of {design['bench']['top']} with {args.rtl_dir}/, clk period {period} ns\n")
        for test, code, elapsed, text in results:
            problems, figures = judge(test, code, text)
            failures += problems
            for name, value in figures.items():
                worst[name] = max(worst.get(name, 0), int(value))
            for line in text.splitlines():
                match = BANK.match(line)
                if match:
                    engine = re.search(r"u_engine(\d+)", match.group(1))
                    key = f"engine {engine.group(1)}" if engine else match.group(1)
                    entry = slots.setdefault(key, {"reads": [0] * 4, "updates": [0] * 4, "worst": [0] * 4})
                    reads = [int(match.group(index)) for index in range(4, 8)]
                    entry["reads"] = [total + count for total, count in zip(entry["reads"], reads)]
                    for index, group in ((0, 9), (2, 10)):
                        entry["updates"][index] += int(match.group(group))
                        entry["worst"][index] = max(entry["worst"][index], int(match.group(group + 2)))
                    for index, count in enumerate(reads):
                        if count:
                            slot_tests.setdefault((key, index), set()).add(test)
            log.write(f"run test={test}\n{text.rstrip()}\n")
            log.write(f"exit status {code if code is not None else 'none, time limit'}, {elapsed:.1f} s\n")
            shown = ", ".join(f"{name} {value}" for name, value in sorted(figures.items()))
            print(f"{test}: {elapsed:.1f} s, {shown}")

        if results and len(slots) != 4:
            failures.append(f"{len(slots)} engines reported, expected 4")
        table = ["pass reads just before a stream access (worst update latency, cycles)",
                 "engine    " + "".join(f"{name:>14}" for name in PASSES)]
        for key, entry in sorted(slots.items()):
            cells = []
            for index, name in enumerate(PASSES):
                cell = str(entry["reads"][index])
                if name.startswith("R"):
                    cell += f" ({entry['worst'][index]})"
                cells.append(f"{cell:>14}")
                if not entry["reads"][index]:
                    failures.append(f"{key}: no {name} read just before a stream access")
                elif name.startswith("R") and not entry["updates"][index]:
                    failures.append(f"{key}: no {name} update just before a stream access was written back")
                elif entry["worst"][index] > LIMIT:
                    failures.append(f"{key}: {name} update just before a stream access written back after "
                                    f"{entry['worst'][index]} cycles, limit {LIMIT}")
            table.append(f"{key:10}" + "".join(cells))
        for (key, index), tests in sorted(slot_tests.items()):
            table.append(f"{key} {PASSES[index]}: {', '.join(sorted(tests))}")
        for line in table:
            log.write(line + "\n")
            print(line)
        for name, value in sorted(worst.items()):
            log.write(f"worst {name} {value}\n")
            print(f"worst {name} {value}")
            if value > LIMIT:
                failures.append(f"{name} {value}, limit {LIMIT}")
        for failure in failures:
            log.write(f"FAIL: {failure}\n")
            print(f"FAIL: {failure}")
        log.write("update latency runs " + ("failed" if failures else "passed") + "\n")
    print(f"update latency runs {'failed' if failures else 'passed'}, log in {log_path}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
