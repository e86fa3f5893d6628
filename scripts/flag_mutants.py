#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ["tb/models/ICGx1_ASAP7_75t_L.v", "tb/models/fakeram_256x64.v"]

SAT_LINE = "    assign sat_set[t] = (|e2_lane_clamped && e2_written[t]) || (|e3_clamped && wb_valid && wb_thread == 3'(t));"
FLAG_LINE = "      sat_flag <= (sat_flag & ~launched_now) | sat_set;"
PICK_LINE = "        message = {thread_arg[t], retire_pc[t], retire_status[t], sat_flag[t], 3'(t)};"
LANE_LINE = "    e2_lane_clamped <= {4{e2_mac && e2_mac4}} & lane_clamp;"
WRITTEN_LINE = "      e2_written[t] <= e2_mac && e2_thread == 3'(t);"
LOW_LINE = "    e3_clamped[0] <= (e3_form == 2'd1 || e3_form == 2'd2) && clamp_low;"
HIGH_LINE = "    e3_clamped[1] <= e3_form == 2'd1 && clamp_high;"
OVERFLOW_LINE = "    return (!value[33] && |value[32:15]) || (value[33] && !(&value[32:15]));"

# name, file, old line, new line
MUTANTS = [
    ("set_dropped", "rtl/hv_dispatch.sv", FLAG_LINE,
     "      sat_flag <= sat_flag & ~launched_now;"),
    ("clear_dropped", "rtl/hv_dispatch.sv", FLAG_LINE,
     "      sat_flag <= sat_flag | sat_set;"),
    ("clear_on_take", "rtl/hv_dispatch.sv", FLAG_LINE,
     "      sat_flag <= (sat_flag & ~({THREADS{take}} & next_onehot)) | sat_set;"),
    ("clear_wins", "rtl/hv_dispatch.sv", FLAG_LINE,
     "      sat_flag <= (sat_flag | sat_set) & ~launched_now;"),
    ("reset_removed", "rtl/hv_dispatch.sv", "      sat_flag <= '0;", FLAG_LINE),
    ("message_other_thread", "rtl/hv_dispatch.sv", PICK_LINE,
     PICK_LINE.replace("sat_flag[t]", "sat_flag[t ^ 1]")),
    ("refusal_sat_one", "rtl/hv_dispatch.sv", "    message = {refusal_word, 1'b0, refusal_thread};",
     "    message = {refusal_word, 1'b1, refusal_thread};"),
    ("lane_without_mac4", "rtl/hv_mac.sv", LANE_LINE,
     LANE_LINE.replace("e2_mac && e2_mac4", "e2_mac")),
    ("lane_without_mac", "rtl/hv_mac.sv", LANE_LINE,
     LANE_LINE.replace("e2_mac && e2_mac4", "e2_mac4")),
    ("lane3_dropped", "rtl/hv_mac.sv", SAT_LINE,
     SAT_LINE.replace("|e2_lane_clamped", "|e2_lane_clamped[2:0]")),
    ("written_two_bits", "rtl/hv_mac.sv", WRITTEN_LINE,
     WRITTEN_LINE.replace("e2_thread == 3'(t)", "e2_thread[1:0] == 2'(t)")),
    ("written_other_thread", "rtl/hv_mac.sv", WRITTEN_LINE,
     WRITTEN_LINE.replace("3'(t)", "3'(t ^ 1)")),
    ("low_without_form2", "rtl/hv_mac.sv", LOW_LINE,
     "    e3_clamped[0] <= e3_form == 2'd1 && clamp_low;"),
    ("high_with_form2", "rtl/hv_mac.sv", HIGH_LINE,
     "    e3_clamped[1] <= (e3_form == 2'd1 || e3_form == 2'd2) && clamp_high;"),
    ("wb_valid_dropped", "rtl/hv_mac.sv", SAT_LINE,
     SAT_LINE.replace(" && wb_valid", "")),
    ("overflows_negative_dropped", "rtl/hv_mac.sv", OVERFLOW_LINE,
     "    return !value[33] && |value[32:15];"),
    ("units_and", "rtl/hauyne_vpu.sv", "    .sat_set            (mac_sat_set[0] | mac_sat_set[1]),",
     "    .sat_set            (mac_sat_set[0] & mac_sat_set[1]),"),
]

# a comment edit must survive, and an edit whose old text is gone must be refused
TEST_MUTANTS = [
    ("comment_only", "rtl/hv_dispatch.sv",
     "  // saturation seen by each thread since the launch that started it",
     "  // saturation flag of each thread"),
]
STALE_MUTANT = ("stale_edit", "rtl/hv_dispatch.sv", "      sat_flag <= sat_flag;", "      sat_flag <= '0;")


class SetupError(Exception):
    pass


def locate(mutant):
    name, path, old, new = mutant
    if "\n" in old or "\n" in new:
        raise SetupError(f"{name}: an edit must stay on one line")
    if old == new:
        raise SetupError(f"{name}: the edit changes nothing")
    text = (ROOT / path).read_text()
    count = text.count(old)
    if count != 1:
        raise SetupError(f"{name}: old text found {count} times in {path}, expected exactly once: {old.strip()}")
    line = text[:text.index(old)].count("\n") + 1
    return line


def bench_runs(design):
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace(" ", ",").replace("+", "")
        runs.append((name, plusargs.split()))
    return runs


def pick_runs(runs, wanted):
    if not wanted:
        return runs
    picked = []
    for item in wanted:
        matches = [run for run in runs if run[0] == item or run[0].split(",")[0] == f"test={item}"]
        if not matches:
            raise SetupError(f"no bench run named {item}: {' '.join(run[0] for run in runs)}")
        picked += [run for run in matches if run not in picked]
    return picked


def read_expected(path, names):
    listed = {}
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        if name not in names:
            raise SetupError(f"{path}:{number}: {name} is no mutant of this script")
        if not reason.strip():
            raise SetupError(f"{path}:{number}: {name} is listed without a reason")
        listed[name] = reason.strip()
    return listed


def build(folder, design, build_jobs, opt):
    rtl = [str(folder / "rtl" / Path(path).name) for path in design["files"]]
    bench = [str(ROOT / path) for path in design["bench"]["files"]]
    command = (["verilator", "--binary", "--timing", "-j", str(build_jobs), "-CFLAGS", opt,
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
                "--top-module", design["bench"]["top"], "--Mdir", str(folder / "obj"), "-o", "bench"]
               + [str(ROOT / path) for path in MODELS] + rtl + bench)
    with open(folder / "build.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            return "build timed out after 3600 s"
    if result.returncode != 0 or not (folder / "obj" / "bench").exists():
        lines = (folder / "build.log").read_text(errors="replace").splitlines()
        errors = [line for line in lines if "%Error" in line or "error:" in line]
        return f"build failed (exit {result.returncode}): {(errors or lines or ['no output'])[0]}"
    return None


def first_failure(text):
    lines = text.splitlines()
    for pattern in (r"BENCH FAIL", r"%Error|%Fatal|Assertion failed|\$fatal"):
        for line in lines:
            if re.search(pattern, line):
                return line.strip()
    return None


def run_bench(folder, run, timeout):
    name, plusargs = run
    log_path = folder / f"{name.replace('=', '_').replace(',', '_')}.log"
    command = [str(folder / "obj" / "bench")] + plusargs + [f"+cases={ROOT / 'tests' / 'cases'}/", "+period_ns=1.111"]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timeout after {timeout} s"
    text = log_path.read_text(errors="replace")
    passed = re.search(r"^BENCH PASS$", text, re.M) is not None
    if passed and "BENCH FAIL" not in text and result.returncode == 0:
        return None
    line = first_failure(text)
    if result.returncode != 0 and line is None:
        line = f"exit {result.returncode}"
    if not passed and line is None:
        line = "no BENCH PASS line"
    return line


def prepare(folder, mutant):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    if mutant is None:
        return
    name, path, old, new = mutant
    target = folder / "rtl" / Path(path).relative_to("rtl")
    text = target.read_text()
    if text.count(old) != 1:
        raise SetupError(f"{name}: old text not found exactly once in the copy of {path}")
    target.write_text(text.replace(old, new))


def evaluate(folder, mutant, design, runs, options):
    start = time.monotonic()
    prepare(folder, mutant)
    error = build(folder, design, options.build_jobs, options.opt)
    result = {"error": error, "run": None, "line": None, "passed": []}
    if error is None:
        for run in runs:
            line = run_bench(folder, run, options.timeout)
            if line is not None:
                result["run"] = run[0]
                result["line"] = line
                break
            result["passed"].append(run[0])

    # a bench build takes about 180 MB
    if not options.keep_builds:
        shutil.rmtree(folder / "obj", ignore_errors=True)
    result["seconds"] = time.monotonic() - start
    return result


def verdict_of(name, result, listed):
    if result["error"]:
        return "error"
    if result["run"]:
        return "caught, listed" if name in listed else "caught"
    return "survived, listed" if name in listed else "survived"


def write_report(path, rows, baseline_seconds, wall, runs):
    lines = [f"bench runs: {' '.join(run[0] for run in runs)}",
             f"unmutated RTL: every run passed ({baseline_seconds:.0f} s with its build)", ""]
    for row in rows:
        lines.append(f"{row['name']}  {row['where']}")
        lines.append(f"  edit:    {row['old'].strip()}")
        lines.append(f"  ->       {row['new'].strip()}")
        lines.append(f"  verdict: {row['verdict']}")
        if row["error"]:
            lines.append(f"  error:   {row['error']}")
        elif row["run"]:
            lines.append(f"  run:     {row['run']}")
            lines.append(f"  failure: {row['line']}")
        else:
            lines.append(f"  passed:  {len(row['passed'])} of {len(runs)} runs")
        lines.append(f"  time:    {row['seconds']:.0f} s")
        lines.append("")
    width = max(len(row["name"]) for row in rows)
    run_width = max([len(row["run"] or "-") for row in rows] + [3])
    lines.append(f"{'mutant':<{width}}  {'run':<{run_width}}  verdict")
    for row in rows:
        lines.append(f"{row['name']:<{width}}  {row['run'] or '-':<{run_width}}  {row['verdict']}")
    counts = {}
    for row in rows:
        verdict = row["verdict"].split(":")[0]
        counts[verdict] = counts.get(verdict, 0) + 1
    lines.append("")
    lines.append(f"{len(rows)} mutants: " + ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items()))
                 + f"; wall time {wall:.0f} s")
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


def self_check_stale():
    try:
        locate(STALE_MUTANT)
    except SetupError as error:
        print(f"self-test: stale edit refused as it must be ({error})")
        return
    raise SetupError("self-test: an edit whose old text is missing was accepted")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/flag_mutants")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--build-jobs", type=int, default=1)
    parser.add_argument("--opt", default="-O0", help="C++ optimization of the bench build")
    parser.add_argument("--timeout", type=int, default=0, help="seconds per run, default three times the bench's own")
    parser.add_argument("--only", nargs="+", default=[])
    parser.add_argument("--runs", nargs="+", default=[])
    parser.add_argument("--expected")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--keep-builds", action="store_true")
    options = parser.parse_args()

    wall_start = time.monotonic()
    try:
        design = json.loads((ROOT / "design.json").read_text())
        if options.timeout <= 0:
            options.timeout = 3 * int(design["bench"].get("seconds", 20))
        mutants = TEST_MUTANTS if options.self_test else MUTANTS
        if options.self_test:
            self_check_stale()
        names = [mutant[0] for mutant in mutants]
        if len(set(names)) != len(names):
            raise SetupError("mutant names are not unique")
        if options.only:
            unknown = [name for name in options.only if name not in names]
            if unknown:
                raise SetupError(f"no mutant named {' '.join(unknown)}")
            mutants = [mutant for mutant in mutants if mutant[0] in options.only]

        # every edit must apply before anything is built
        where = {}
        for mutant in mutants:
            if mutant[1] not in design["files"]:
                raise SetupError(f"{mutant[0]}: {mutant[1]} is not a design file")
            where[mutant[0]] = f"{mutant[1]}:{locate(mutant)}"
        if options.list:
            for mutant in mutants:
                print(f"{mutant[0]:<28} {where[mutant[0]]:<24} {mutant[3].strip()}")
            return 0

        listed = read_expected(options.expected, names) if options.expected else {}
        runs = pick_runs(bench_runs(design), options.runs)
        if shutil.which("verilator") is None:
            raise SetupError("verilator not found")

        out = Path(options.out).resolve()
        out.mkdir(parents=True, exist_ok=True)

        # unmutated RTL
        print(f"unmutated RTL: building and running {len(runs)} runs", flush=True)
        baseline = evaluate(out / "baseline", None, design, runs, options)
        if baseline["error"]:
            raise SetupError(f"unmutated RTL: {baseline['error']}")
        if baseline["run"]:
            raise SetupError(f"unmutated RTL fails {baseline['run']}: {baseline['line']}")
        print(f"unmutated RTL: {len(runs)} runs pass ({baseline['seconds']:.0f} s)", flush=True)

        # mutants
        rows = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            futures = {pool.submit(evaluate, out / mutant[0], mutant, design, runs, options): mutant
                       for mutant in mutants}
            for future in concurrent.futures.as_completed(futures):
                name, path, old, new = futures[future]
                result = future.result()
                row = dict(result, name=name, where=where[name], old=old, new=new)
                row["verdict"] = verdict_of(name, result, listed)
                if name in listed and row["verdict"] == "survived, listed":
                    row["verdict"] = f"survived, listed: {listed[name]}"
                rows[name] = row
                print(f"{name}: {row['verdict']} {row['run'] or ''} {row['line'] or row['error'] or ''}".rstrip(),
                      flush=True)
    except SetupError as error:
        print(f"flag mutants: {error}", file=sys.stderr)
        return 2

    ordered = [rows[mutant[0]] for mutant in mutants]
    wall = time.monotonic() - wall_start
    lines = write_report(out / "report.txt", ordered, baseline["seconds"], wall, runs)
    print("\n".join(lines[-len(ordered) - 3:]))

    status = 0
    for row in ordered:
        if row["error"]:
            print(f"flag mutants: {row['name']} could not be judged: {row['error']}", file=sys.stderr)
            status = 2
        elif row["verdict"] == "survived":
            status = max(status, 1)
        elif row["verdict"] == "caught, listed":
            print(f"flag mutants: {row['name']} is listed as a survivor but is caught now", file=sys.stderr)
            status = max(status, 1)
    not_run = sorted(set(listed) - set(rows))
    if not_run:
        print(f"flag mutants: listed survivors not run: {' '.join(not_run)}")
    print(f"report in {out / 'report.txt'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
