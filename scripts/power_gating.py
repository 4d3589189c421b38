#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_SRAM_VERILOG = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref", "sg13g2_sram",
                                "verilog")

# the runs that reach bank writes and reads, both gates and the solver's loads, 5 to 10 s in all
RUNS = ["+test=workload", "+test=search", "+test=reset_core", "+test=backpressure +seed=5", "+test=random +seed=7"]

VERILATOR_OPTIONS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                     "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc",
                     "--main", "--exe", "--prefix", "Vbench", "--top-module", "power_gating_tb", "-o", "bench",
                     "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4",
                     "--output-split-cfuncs", "1000"]


class CheckError(Exception):
    pass


def sram_models(macros):
    files = [os.path.join(KIT_SRAM_VERILOG, macro + ".v") for macro in macros]
    if any("_1P_" in macro for macro in macros):
        files.append(os.path.join(KIT_SRAM_VERILOG, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    if any("_2P_" in macro for macro in macros):
        files.append(os.path.join(KIT_SRAM_VERILOG, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    for path in files:
        if not os.path.exists(path):
            raise CheckError(f"no SRAM model {path}")
    return files


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            stream.write(f"\ntimed out after {timeout} s\n")
            return None
        except OSError as error:
            stream.write(f"\n{error}\n")
            return None
    return result.returncode


def build(design, rtl_dir, out_dir):
    sources = [os.path.join(rtl_dir, os.path.basename(path)) for path in design["files"]]
    benches = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    for path in sources + benches:
        if not os.path.exists(path):
            raise CheckError(f"no source {path}")
    obj = os.path.join(out_dir, "obj")
    command = ["verilator", *VERILATOR_OPTIONS, "--Mdir", obj, f"-I{os.path.join(ROOT, 'tb')}", f"-I{rtl_dir}",
               f"-I{ROOT}", *sram_models(design["macros"]), *sources, *benches,
               os.path.join(ROOT, "tb", "power_gating_tb.sv")]
    log = os.path.join(out_dir, "verilate.log")
    if run(command, log, 600) != 0:
        raise CheckError(f"verilator failed, see {log}")
    log = os.path.join(out_dir, "make.log")
    if run(["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", "4", "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="],
           log, 900) != 0:
        raise CheckError(f"the bench did not compile, see {log}")
    return os.path.join(obj, "bench")


def simulate(binary, plusargs, out_dir):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = os.path.join(out_dir, f"run.{name}.log")
    command = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000", binary, "+verilator+seed+1",
               *plusargs.split(), "+period_ns=8.695"]
    started = time.time()
    code = run(command, log, 120)
    seconds = time.time() - started
    with open(log, errors="replace") as stream:
        text = stream.read()
    result = {"name": name, "log": log, "seconds": seconds, "problems": [], "failures": []}
    result["failures"] = re.findall(r"^BENCH FAIL power: .*$", text, re.M)
    counts = re.search(r"^POWER bank cycles (\d+) (\d+) (\d+) (\d+)$", text, re.M)
    lanes = re.findall(r"^POWER lane (\d+) edges (\d+)$", text, re.M)
    solver = re.search(r"^POWER solver edges (\d+) loads (\d+)$", text, re.M)
    violations = re.search(r"^POWER violations (\d+)$", text, re.M)
    if code is None:
        result["problems"].append("did not finish")
    elif code != 0:
        result["problems"].append(f"exit {code}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        result["problems"].append("no BENCH PASS")
    if re.search(r"^BENCH FAIL", text, re.M):
        result["problems"].append("BENCH FAIL")
    if not (counts and lanes and solver and violations):
        result["problems"].append("no POWER summary")
    else:
        result["banks"] = [int(value) for value in counts.groups()]
        result["lanes"] = {int(lane): int(edges) for lane, edges in lanes}
        result["solver"] = int(solver.group(1))
        result["loads"] = int(solver.group(2))
        if int(violations.group(1)):
            result["problems"].append(f"{violations.group(1)} violations")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--design", default="design.json", help="design description, from the project's root")
    options = parser.parse_args()

    out_dir = os.path.abspath(options.out_dir)
    os.makedirs(out_dir, exist_ok=True)
    report = os.path.join(out_dir, "power_gating.txt")
    if os.path.exists(report):
        os.remove(report)
    with open(os.path.join(ROOT, options.design)) as stream:
        design = json.load(stream)
    unknown = [plusargs for plusargs in RUNS if plusargs not in design["bench"]["plusargs"]]
    if unknown:
        print(f"power_gating: FAIL: runs not in {options.design}: {', '.join(unknown)}")
        return 1

    started = time.time()
    try:
        binary = build(design, os.path.abspath(options.rtl), out_dir)
    except (CheckError, OSError) as error:
        print(f"power_gating: FAIL: {error}")
        return 1
    built = time.time() - started
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda plusargs: simulate(binary, plusargs, out_dir), RUNS))
    simulated = time.time() - started - built

    lines = [f"rtl {os.path.abspath(options.rtl)}, {options.design}", f"build {built:.0f} s, runs {simulated:.1f} s", "",
             f"{'run':<24} {'seconds':>7} {'bank cycles':>27} {'lane edges':>27} {'solver':>7} {'loads':>6}  result"]
    status = 0
    for result in results:
        if result["problems"] or result["failures"]:
            status = 1
        if "banks" in result:
            banks = " ".join(f"{value:6d}" for value in result["banks"])
            lanes = " ".join(f"{result['lanes'].get(lane, 0):6d}" for lane in sorted(result["lanes"]))
            figures = f"{banks:>27} {lanes:>27} {result['solver']:7d} {result['loads']:6d}"
        else:
            figures = f"{'-':>27} {'-':>27} {'-':>7} {'-':>6}"
        verdict = "; ".join(result["problems"]) or "pass"
        lines.append(f"{result['name']:<24} {result['seconds']:7.1f} {figures}  {verdict}")
        for failure in result["failures"][:5]:
            lines.append(f"    {failure}")

    # a check that never saw the behaviour proves nothing
    reached = [result for result in results if "banks" in result]
    unreached = []
    if not reached or any(sum(result["banks"][bank] for result in reached) == 0 for bank in range(4)):
        unreached.append("a tip bank never enabled")
    lanes = {lane for result in reached for lane in result["lanes"]}
    if not lanes or any(sum(result["lanes"].get(lane, 0) for result in reached) == 0 for lane in lanes):
        unreached.append("a lane clock never ran")
    if not reached or sum(result["solver"] for result in reached) == 0:
        unreached.append("the solver clock never ran")
    if not reached or sum(result["loads"] for result in reached) == 0:
        unreached.append("the solver differences never loaded")
    lines.append("")
    for text in unreached:
        lines.append(f"not reached: {text}")
        status = 1
    lines.append(f"{'PASS' if status == 0 else 'FAIL'} power gating: {len(results)} runs, "
                 f"{sum(1 for result in results if not result['problems'] and not result['failures'])} passed")

    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
