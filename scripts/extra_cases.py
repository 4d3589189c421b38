#!/usr/bin/env python3
"""Runs the RTL bench on case files that the command's bench runs leave out.

usage: extra_cases.py OUT_DIR [--rtl DIR] [--design FILE]

The command allows twelve bench runs, and the design descriptions use all of
them, so cases written later run here: the bench (tb/nalanda_cpl_tb.sv,
inside the power-gating wrapper, which scripts/power_gating.py builds) with
+test=cases and each case of CASES, from the project's root so that the case
files are found. Each must end in BENCH PASS. tests/cases/extra_cases_bad/
holds RTL changes that it must fail on.
"""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_gating import ROOT, CheckError, build, run  # noqa: E402

# extreme_sum_parity: the x + y extreme slot decided by y's lowest bit, which
# the command's mutant sample at eight lanes changed without a bench run failing
CASES = ["extreme_sum_parity"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--design", default="design.json", help="design description, from the project's root")
    options = parser.parse_args()

    out_dir = os.path.abspath(options.out_dir)
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(ROOT, options.design)) as stream:
        design = json.load(stream)
    try:
        binary = build(design, os.path.abspath(options.rtl), out_dir)
    except (CheckError, OSError) as error:
        print(f"FAIL extra cases: {error}")
        return 1

    status = 0
    for case in CASES:
        if not os.path.exists(os.path.join(ROOT, "tests", "cases", case + ".case")):
            print(f"FAIL extra cases: no case file tests/cases/{case}.case")
            status = 1
            continue
        log = os.path.join(out_dir, f"run.{case}.log")
        code = run(["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000", binary, "+verilator+seed+1",
                    "+test=cases", f"+cases={case}", "+period_ns=8.695"], log, 300)
        with open(log, errors="replace") as stream:
            text = stream.read()
        failures = re.findall(r"^BENCH FAIL.*$", text, re.M)
        if code == 0 and re.search(r"^BENCH PASS$", text, re.M) and not failures:
            print(f"PASS extra case {case} ({options.design}, {os.path.abspath(options.rtl)})")
        else:
            first = failures[0] if failures else ("did not finish" if code is None else f"exit {code}, no BENCH PASS")
            print(f"FAIL extra case {case}: {first}, see {log}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
