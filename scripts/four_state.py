# usage: four_state.py NETLIST OUT_DIR
import argparse
import os
import re
import subprocess
import sys
import time

from scan_shift import (KIT_CELL_VERILOG, NetlistError, Netlist, model_ports, run, simulation_copy,
                        sram_models)

MODES = {"test": "test_mode 1 scan_en 0", "func": "test_mode 0 scan_en 0"}
CONTROLS = ["east_valid", "east_sof", "east_sol", "rpt_valid", "rpt_last", "ring_so",
            *[f"scan_out[{index}]" for index in range(8)], "scan_ring_out"]
# the chains end on datapath registers without a reset, so the scan outputs
# carry unknown scan data until the first shift; they are reported, not failed
SCAN_DATA = {*[f"scan_out[{index}]" for index in range(8)], "scan_ring_out"}
FLOP_DELAY = "0.1"


def cell_models(out_dir):
    with open(os.path.join(KIT_CELL_VERILOG, "sg13g2_stdcell.v")) as stream:
        text = stream.read()
    # without -gspecify icarus stops at the edge-sensitive ifnone paths, so the specify
    # blocks go, and the timing checks' delayed copies of the pins become the pins
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire\s+delayed_[^;]*;[ \t]*\n", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    # zero-delay flops behind the clock tree take the new data of their
    # neighbours in icarus, so each flop's output is held back by 0.1 ns
    text, flops = re.subn(r"\b(ihp_dff\w*)\s*\(", rf"\1 #{FLOP_DELAY} (", text)
    if flops == 0 or "specify" in text or "delayed_" in text:
        raise NetlistError("the kit's cell models no longer have the expected form")
    path = os.path.join(out_dir, "sg13g2_stdcell.v")
    with open(path, "w") as stream:
        stream.write(text)
    return [path, os.path.join(KIT_CELL_VERILOG, "sg13g2_udp.v")], flops


def read_run(log):
    result = {"controls": [], "unknown": [], "data": [], "done": False, "mode": None, "checks": 0}
    with open(log) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "mode":
                result["mode"] = " ".join(fields[1:])
            elif fields[0] == "control":
                result["controls"].append(fields[1])
            elif fields[0] == "unknown":
                result["unknown"].append((fields[1], fields[2], " ".join(fields[4:])))
            elif fields[0] == "data":
                result["data"].append((fields[1], int(fields[2])))
            elif fields[0] == "four_state" and fields[1] == "done":
                result["done"] = True
                result["checks"] = int(fields[3])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    options = parser.parse_args()

    os.makedirs(options.out_dir, exist_ok=True)
    out_dir = os.path.abspath(options.out_dir)
    report_path = os.path.join(out_dir, "four_state.txt")
    if os.path.exists(report_path):
        os.remove(report_path)
    failures = []
    results = {}
    try:
        started = time.time()
        netlist = Netlist(options.netlist)
        cells, flops = cell_models(out_dir)
        srams = sram_models(netlist)
        ports = model_ports([cells[0]] + srams)
        netlist_copy = os.path.join(out_dir, "netlist.v")
        dropped = simulation_copy(netlist, ports, netlist_copy)
        bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "four_state_tb.sv")
        simulator = os.path.join(out_dir, "four_state.vvp")
        compile_seconds = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", simulator,
                               os.path.abspath(bench), netlist_copy, *cells, *srams],
                              os.path.join(out_dir, "iverilog.log"), 900)

        # both modes at once, one thread each
        started_runs = time.time()
        logs = {mode: os.path.join(out_dir, f"{mode}.log") for mode in MODES}
        processes = {}
        for mode in MODES:
            with open(logs[mode], "w") as stream:
                processes[mode] = subprocess.Popen(["vvp", "-n", simulator, f"+mode={mode}"],
                                                   stdout=stream, stderr=subprocess.STDOUT)
        for mode, process in processes.items():
            try:
                status = process.wait(timeout=1800)
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
                raise NetlistError(f"{mode}: vvp timed out, see {logs[mode]}")
            if status != 0:
                raise NetlistError(f"{mode}: vvp failed (exit {status}), see {logs[mode]}")
        run_seconds = time.time() - started_runs
    except (NetlistError, OSError) as error:
        print(f"four_state: FAIL: {error}")
        return 1

    lines = [f"netlist {os.path.abspath(options.netlist)}",
             f"{len(netlist.instances)} instances, {dropped} fillers, taps and diodes left out",
             f"kit cell models without specify blocks, {flops} flop primitives with a {FLOP_DELAY} ns output delay, "
             "SRAM models with FUNCTIONAL",
             f"control outputs: {' '.join(name for name in CONTROLS if name not in SCAN_DATA)}",
             f"scan data outputs, reported only: {' '.join(name for name in CONTROLS if name in SCAN_DATA)}",
             ""]
    for mode in MODES:
        result = read_run(logs[mode])
        if not result["done"]:
            failures.append(f"{mode}: the bench did not finish, see {logs[mode]}")
            continue
        if result["checks"] == 0:
            failures.append(f"{mode}: the bench checked no cycle")
        if result["controls"] != CONTROLS:
            failures.append(f"{mode}: the bench checked {' '.join(result['controls'])}")
        if result["mode"] != f"{mode} {MODES[mode]}":
            failures.append(f"{mode}: the bench ran in mode '{result['mode']}'")
        scan_unknown = [name for name, _, _ in result["unknown"] if name in SCAN_DATA]
        result["unknown"] = [entry for entry in result["unknown"] if entry[0] not in SCAN_DATA]
        unknown = [name for name, _, _ in result["unknown"]]
        data = ", ".join(f"{name} {count}" for name, count in result["data"] if count)
        lines.append(f"{mode} ({MODES[mode]}): " + (f"unknown {', '.join(unknown)}" if unknown else "every control output known"))
        for name, value, when in result["unknown"]:
            lines.append(f"  {name} is {value} at {when}")
        lines.append(f"  unknown data bits: {data or 'none'}")
        lines.append(f"  unknown scan data outputs: {', '.join(scan_unknown) or 'none'}")
        if unknown:
            failures.append(f"{mode}: unknown after reset: {', '.join(f'{name} is {value}' for name, value, _ in result['unknown'])}")
    lines.append("")
    lines.append(f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s, total {time.time() - started:.0f} s")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("four_state: " + ("FAIL" if failures else "PASS"))
    with open(report_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
