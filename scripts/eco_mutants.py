#!/usr/bin/env python3
"""Mutants of the release 1.1 queue select in a source copy, each run against the copy's bench."""

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOOKUP = "rtl/port/rsi_lookup.sv"
CONDITION = "best_hit & ~info_error"
SELECT = re.compile(r"^(\s*)best_hit & ~info_error \? best_queue : miss_queue,\s*$")
RAM_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
RUN_SECONDS = 300


def mutants():
    """Each is one bit of one operator, condition or signal of the select, inverted or stuck."""
    select = []
    select.append(("error_not_dropped", "best_hit & info_error ? best_queue : miss_queue"))
    select.append(("and_as_or", "best_hit | ~info_error ? best_queue : miss_queue"))
    select.append(("error_stuck_0", "best_hit & ~1'b0 ? best_queue : miss_queue"))
    select.append(("error_stuck_1", "best_hit & ~1'b1 ? best_queue : miss_queue"))
    select.append(("hit_stuck_0", "1'b0 & ~info_error ? best_queue : miss_queue"))
    select.append(("hit_stuck_1", "1'b1 & ~info_error ? best_queue : miss_queue"))
    select.append(("hit_inverted", "~best_hit & ~info_error ? best_queue : miss_queue"))
    select.append(("condition_inverted", "~(best_hit & ~info_error) ? best_queue : miss_queue"))
    select.append(("condition_stuck_0", "1'b0 ? best_queue : miss_queue"))
    select.append(("condition_stuck_1", "1'b1 ? best_queue : miss_queue"))

    # one bit of each queue input and of the select's output
    for bit in range(3):
        mask = "3'd%d" % (1 << bit)
        keep = "3'd%d" % (7 ^ (1 << bit))
        for signal in ("best_queue", "miss_queue"):
            for change, text in (("inverted", "(%s ^ %s)" % (signal, mask)),
                                 ("stuck_0", "(%s & %s)" % (signal, keep)),
                                 ("stuck_1", "(%s | %s)" % (signal, mask))):
                arms = {"best_queue": "best_queue", "miss_queue": "miss_queue"}
                arms[signal] = text
                select.append(("%s_%d_%s" % (signal, bit, change),
                               "%s ? %s : %s" % (CONDITION, arms["best_queue"], arms["miss_queue"])))
        plain = "(%s ? best_queue : miss_queue)" % CONDITION
        select.append(("select_%d_inverted" % bit, "%s ^ %s" % (plain, mask)))
        select.append(("select_%d_stuck_0" % bit, "%s & %s" % (plain, keep)))
        select.append(("select_%d_stuck_1" % bit, "%s | %s" % (plain, mask)))
    return select


def fail(text):
    print("ECO MUTANTS FAIL: %s" % text)
    sys.exit(1)


def planted(lookup_text, expression):
    lines = lookup_text.split("\n")
    places = [number for number, line in enumerate(lines) if SELECT.match(line)]
    if len(places) != 1:
        fail("%s holds the release 1.1 select %d times, once expected" % (LOOKUP, len(places)))
    indent = SELECT.match(lines[places[0]]).group(1)
    lines[places[0]] = "%s%s," % (indent, expression)
    return "\n".join(lines)


def kit_models(out):
    """The kit's RAM models with a plain write, since the kit's own ORs new data into the old."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    models = []
    for name in ("fakeram_256x128", "fakeram_256x64"):
        source = Path(flow_home) / "platforms" / "asap7" / "verilog" / (name + ".v")
        if not source.is_file():
            fail("no kit model %s" % source)
        text = source.read_text()
        if text.count(RAM_WRITE) != 1:
            fail("the write of %s is not the one expected" % source)
        target = out / (name + ".v")
        target.write_text(text.replace(RAM_WRITE, "mem[addr_in] <= wd_in;"))
        models.append(str(target))
    return models


def build(folder, sources, description, models, cell_models):
    bench = description["bench"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "1",
               "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1",
               "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench"]
    for name, value in (bench.get("defines") or {}).items():
        command.append("-D%s=%s" % (name, value))
    command += models + [cell_models] + sources + bench["files"]
    with open(folder / "build.log", "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    return status == 0


def run(folder, run_name, period_ns):
    """Returns (passed, first failing line)."""
    plusargs = ["+" + part for part in run_name.split(",")]
    command = [str(folder / "obj" / "bench"), "+verilator+seed+1"] + plusargs + ["+period_ns=%s" % period_ns]
    log_path = folder / ("run.%s.log" % run_name)
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return False, "no end within %d s" % RUN_SECONDS
    lines = log_path.read_text(errors="replace").splitlines()
    for line in lines:
        if "BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line:
            return False, line.strip()
    if status != 0:
        return False, "exit %d" % status
    if "BENCH PASS" not in lines:
        return False, "no BENCH PASS"
    return True, ""


def judge(name, expression, source, out, description, models, cell_models, runs, period_ns):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    lookup = folder / "rsi_lookup.sv"
    lookup.write_text(planted((source / LOOKUP).read_text(), expression))
    sources = [str(lookup) if path.endswith(LOOKUP) else path for path in description["files"]]
    started = time.time()
    if not build(folder, sources, description, models, cell_models):
        return {"name": name, "change": expression, "verdict": "build failed", "run": "",
                "line": "see %s" % (folder / "build.log"), "seconds": round(time.time() - started)}
    for run_name in runs:
        passed, line = run(folder, run_name, period_ns)
        if not passed:
            return {"name": name, "change": expression, "verdict": "caught", "run": run_name, "line": line,
                    "seconds": round(time.time() - started)}
    return {"name": name, "change": expression, "verdict": "passed", "run": " ".join(runs), "line": "",
            "seconds": round(time.time() - started)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="build/eco/source")
    parser.add_argument("--out", default="build/eco/mutants")
    parser.add_argument("--runs", nargs="+", default=["test=drops_aborts"])
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    source = Path(arguments.source)
    out = Path(arguments.out)
    description_path = source / "designs" / "marten_rsi.json"
    if not description_path.is_file():
        fail("no %s" % description_path)
    description = json.loads(description_path.read_text())
    named = {plusargs.replace("+", "").replace(" ", ",") for plusargs in description["bench"]["plusargs"]}
    for run_name in arguments.runs:
        if run_name not in named:
            fail("%s is not a run of the bench" % run_name)
    if not any(path.endswith(LOOKUP) for path in description["files"]):
        fail("the design does not read %s" % LOOKUP)
    cell_models = source / "tb" / "scan" / "scan_cells.v"
    if not cell_models.is_file():
        fail("no %s" % cell_models)
    if shutil.which("verilator") is None:
        fail("no verilator")
    period_ns = description["clocks"][0]["period_ns"]

    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    models = kit_models(out)
    started = time.time()

    # the copy as it stands must pass, or no mutant can be judged
    baseline = judge("none", CONDITION + " ? best_queue : miss_queue", source, out, description, models,
                     str(cell_models), arguments.runs, period_ns)
    if baseline["verdict"] == "build failed":
        fail("the copy without a mutant does not build, %s" % baseline["line"])
    if baseline["verdict"] != "passed":
        fail("the copy without a mutant fails %s: %s" % (baseline["run"], baseline["line"]))
    print("no mutant: %s pass" % " ".join(arguments.runs), flush=True)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda item: judge(item[0], item[1], source, out, description, models,
                                                   str(cell_models), arguments.runs, period_ns), mutants()))
    for result in results:
        if result["verdict"] == "passed":
            result["verdict"] = "survived"

    with open(out / "mutants.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["name", "change", "verdict", "run", "line", "seconds"])
        writer.writeheader()
        writer.writerows(results)
    for result in results:
        print("%-24s %-10s %-18s %s" % (result["name"], result["verdict"], result["run"], result["line"][:110]))

    caught = sum(result["verdict"] == "caught" for result in results)
    minutes = (time.time() - started) / 60
    if caught != len(results):
        missed = [result["name"] for result in results if result["verdict"] != "caught"]
        fail("%d of %d mutants caught by %s in %.1f min; not caught: %s" % (
            caught, len(results), " ".join(arguments.runs), minutes, ", ".join(missed)))
    print("ECO MUTANTS PASS: %d of %d mutants caught by %s in %.1f min" % (
        caught, len(results), " ".join(arguments.runs), minutes))


if __name__ == "__main__":
    main()
