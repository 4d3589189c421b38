# usage: scan_shift.py NETLIST OUT_DIR [--flow-report FILE]
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<mark>[()\[\]{},;.:=])
""", re.S | re.X)
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

SUPPLY_PINS = {"VDD", "VSS", "VDD!", "VSS!", "VDDARRAY!", "VPWR", "VGND", "VDDARRAY"}
DROPPED_CELLS = re.compile(r"^sg13g2_(fill|decap|antenna|tap)\w*$|^\w*(tapcell|TAPCELL)\w*$")
PATH_CELLS = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_\d+$")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp_\d+$")
FLOPS = re.compile(r"^sg13g2_s?df\w+$")

KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
KIT_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
KIT_SRAM_VERILOG = os.path.join(KIT, "sg13g2_sram", "verilog")
KIT_CELL_VERILOG = os.path.join(KIT, "sg13g2_stdcell", "verilog")

CORE_CHAINS = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(8)]
RING_CHAINS = [("scan_ring_in", "scan_ring_out")]


class NetlistError(Exception):
    pass


def spell(net):
    return net + " " if net.startswith("\\") else net


def spell_pin(pin):
    return pin if PLAIN.match(pin) else "\\" + pin + " "


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins  # pin -> (raw text, [bits])

    def bits(self, pin):
        return self.pins[pin][1] if pin in self.pins else []

    def net(self, pin):
        bits = self.bits(pin)
        return bits[0] if len(bits) == 1 else None

    def connect(self, pin, net):
        self.pins[pin] = (spell(net), [net])


# one flat structural module, as OpenROAD and Yosys write it
class Netlist:

    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.text = stream.read()
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                raise NetlistError(f"{path}: cannot read '{self.text[position:position + 40]}'")
            position = match.end()
            kind = match.lastgroup
            if kind == "space":
                continue
            self.tokens.append((kind, match.group(), match.start(), match.end()))
        if position != len(self.text):
            raise NetlistError(f"{path}: cannot read '{self.text[position:position + 40]}'")
        self.ports = {}       # name -> (direction, [bits])
        self.vectors = {}     # name -> [bits], msb first
        self.declarations = []
        self.assigns = []     # (lhs raw, rhs raw, lhs bits, rhs bits)
        self.instances = []
        try:
            self._parse()
        except IndexError:
            raise NetlistError(f"{path}: the module ends early")

    def _line(self, index):
        return self.text.count("\n", 0, self.tokens[min(index, len(self.tokens) - 1)][2]) + 1

    def _fail(self, index, text):
        raise NetlistError(f"{self.path}:{self._line(index)}: {text}")

    @staticmethod
    def _bit_name(kind, text):
        if kind == "escaped":
            body = text[1:]
            return body if PLAIN.match(body) else "\\" + body
        return text

    def _range(self, index):
        tokens = self.tokens
        if tokens[index][1] != "[":
            return None, index
        if not (tokens[index + 1][0] == "number" and tokens[index + 2][1] == ":"
                and tokens[index + 3][0] == "number" and tokens[index + 4][1] == "]"):
            self._fail(index, "unreadable range")
        return (int(tokens[index + 1][1]), int(tokens[index + 3][1])), index + 5

    @staticmethod
    def _expand(name, bounds):
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def _constant(self, index, text):
        match = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$", text)
        if not match:
            self._fail(index, f"unreadable constant {text}")
        width = int(match.group(1) or 32)
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ]", digits):
            return ["1'bx"] * width
        value = int(digits, base)
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]

    def _expression(self, index):
        kind, text = self.tokens[index][:2]
        if text == "{":
            bits = []
            index += 1
            while True:
                part, index = self._expression(index)
                bits += part
                mark = self.tokens[index][1]
                index += 1
                if mark == "}":
                    return bits, index
                if mark != ",":
                    self._fail(index, "unreadable concatenation")
        if kind == "number":
            return self._constant(index, text), index + 1
        if kind not in ("name", "escaped"):
            self._fail(index, f"unexpected '{text}' in a connection")
        name = self._bit_name(kind, text)
        index += 1
        if self.tokens[index][1] == "[":
            if self.tokens[index + 2][1] == "]":
                bit = self.tokens[index + 1][1]
                return [f"{name}[{bit}]"], index + 3
            bounds, index = self._range(index)
            return self._expand(name, bounds), index
        if name in self.vectors:
            return list(self.vectors[name]), index
        return [name], index

    def _statement_end(self, index):
        while self.tokens[index][1] != ";":
            index += 1
        return index

    def _parse(self):
        tokens = self.tokens
        index = 0
        if tokens[0][1] != "module":
            self._fail(0, "no module")
        index = 2
        while tokens[index][1] != ";":
            index += 1
        self.header = self.text[tokens[0][2]:tokens[index][3]]
        index += 1
        while True:
            kind, text, start, _ = tokens[index]
            if text == "endmodule":
                if index != len(tokens) - 1:
                    self._fail(index, "more than one module")
                return
            if text in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                end = self._statement_end(index)
                cursor = index + 1
                bounds, cursor = self._range(cursor)
                names = [self._bit_name(*token[:2]) for token in tokens[cursor:end] if token[0] in ("name", "escaped")]
                for name in names:
                    bits = self._expand(name, bounds)
                    if bounds is not None:
                        self.vectors[name] = bits
                    if text in ("input", "output", "inout"):
                        self.ports[name] = (text, bits)
                self.declarations.append(self.text[start:tokens[end][3]])
                index = end + 1
            elif text == "assign":
                equals = index + 1
                while tokens[equals][1] != "=":
                    equals += 1
                lhs, cursor = self._expression(index + 1)
                if cursor != equals:
                    self._fail(index, "unreadable assign")
                rhs, cursor = self._expression(equals + 1)
                if tokens[cursor][1] != ";" or len(lhs) != len(rhs):
                    self._fail(index, "unreadable assign")
                self.assigns.append((self.text[tokens[index + 1][2]:tokens[equals][2]].strip(),
                                     self.text[tokens[equals + 1][2]:tokens[cursor][2]].strip(), lhs, rhs))
                index = cursor + 1
            elif kind in ("name", "escaped") and tokens[index + 1][0] in ("name", "escaped"):
                master = text
                name = self._bit_name(*tokens[index + 1][:2])
                cursor = index + 2
                if tokens[cursor][1] != "(":
                    self._fail(cursor, f"unreadable instance {name}")
                cursor += 1
                pins = {}
                while tokens[cursor][1] != ")":
                    if tokens[cursor][1] == ",":
                        cursor += 1
                        continue
                    if tokens[cursor][1] != "." or tokens[cursor + 2][1] != "(":
                        self._fail(cursor, f"instance {name} has a connection by order")
                    pin = tokens[cursor + 1][1].lstrip("\\")
                    if tokens[cursor + 3][1] == ")":
                        pins[pin] = ("", [])
                        cursor += 4
                        continue
                    bits, after = self._expression(cursor + 3)
                    if tokens[after][1] != ")":
                        self._fail(after, f"unreadable connection {name}/{pin}")
                    pins[pin] = (self.text[tokens[cursor + 3][2]:tokens[after][2]], bits)
                    cursor = after + 1
                if tokens[cursor + 1][1] != ";":
                    self._fail(cursor, f"unreadable instance {name}")
                self.instances.append(Instance(master, name, pins))
                index = cursor + 2
            else:
                self._fail(index, f"unknown statement '{text}'")

    def write(self, path, keep=lambda inst: True, pins=lambda inst, pin: True):
        parts = [self.header, ""]
        parts += [" " + declaration for declaration in self.declarations]
        parts.append("")
        for inst in self.instances:
            if not keep(inst):
                continue
            connections = [f".{spell_pin(pin)}({raw})" for pin, (raw, _) in inst.pins.items() if pins(inst, pin)]
            parts.append(f" {inst.master} {spell(inst.name)} ({', '.join(connections)});")
        for lhs, rhs, _, _ in self.assigns:
            parts.append(f" assign {lhs} = {rhs} ;")
        parts.append("endmodule")
        temporary = path + ".tmp"
        with open(temporary, "w") as stream:
            stream.write("\n".join(parts) + "\n")
        os.replace(temporary, path)


# pin directions of the modules in some model files
def model_ports(paths):
    ports = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = ports.setdefault(match.group(1), {})
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[[^\]]*\])?\s*([^;]*);", match.group(2)):
                for pin in re.split(r"[\s,]+", declaration.group(3).strip()):
                    if re.match(r"\w+$", pin):
                        pins[pin] = declaration.group(1)
    return ports


# drivers and loads of every bit, with assigns folded in
class Connectivity:

    def __init__(self, netlist, ports):
        self.netlist = netlist
        self.parent = {}
        for _, _, lhs, rhs in netlist.assigns:
            for left, right in zip(lhs, rhs):
                self._join(left, right)
        self.drivers = {}
        self.loads = {}
        self.port_loads = {}
        self.port_drivers = {}
        for name, (direction, bits) in netlist.ports.items():
            for bit in bits:
                net = self.find(bit)
                if direction == "input":
                    self.port_drivers[net] = bit
                else:
                    self.port_loads.setdefault(net, []).append(bit)
        for inst in netlist.instances:
            directions = ports.get(inst.master)
            if directions is None:
                continue
            for pin, (_, bits) in inst.pins.items():
                for bit in bits:
                    net = self.find(bit)
                    if directions.get(pin) == "output":
                        self.drivers.setdefault(net, []).append((inst, pin))
                    elif directions.get(pin) == "input":
                        self.loads.setdefault(net, []).append((inst, pin))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def _join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def driver(self, net):
        found = self.drivers.get(self.find(net), [])
        return found[0] if len(found) == 1 else None


# the clock port of a flop, and whether an odd number of inverters lies between
def clock_root(connectivity, flop, cache):
    net = connectivity.find(flop.net("CLK") or "")
    inverted = False
    walked = []
    for _ in range(256):
        if net in cache:
            root, flips = cache[net]
            result = (root, inverted != flips)
            break
        walked.append((net, inverted))
        if net in connectivity.port_drivers:
            result = (connectivity.port_drivers[net], inverted)
            break
        driver = connectivity.driver(net)
        if driver is None:
            result = (None, inverted)
            break
        inst, _ = driver
        if CLOCK_GATES.match(inst.master):
            net = connectivity.find(inst.net("CLK") or "")
        elif PATH_CELLS.match(inst.master):
            if inst.master.startswith("sg13g2_inv"):
                inverted = not inverted
            net = connectivity.find(inst.net("A") or "")
        else:
            result = (None, inverted)
            break
    else:
        result = (None, inverted)
    root, final = result
    for net, flips in walked:
        cache[net] = (root, final != flips)
    return result


# scan inputs and scan output ports that a net reaches through buffers and inverters
def scan_successors(connectivity, net, scan_outputs):
    found = []
    frontier = [(connectivity.find(net), False)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in connectivity.port_loads.get(net, []):
            if port in scan_outputs:
                found.append(("port", port, inverted))
        for inst, pin in connectivity.loads.get(net, []):
            if pin == "SCD" and FLOPS.match(inst.master):
                found.append(("flop", inst, inverted))
            elif PATH_CELLS.match(inst.master) and pin == "A":
                output = inst.net("X") or inst.net("Y")
                if output is not None:
                    frontier.append((connectivity.find(output), inverted != inst.master.startswith("sg13g2_inv")))
    return found


def trace_chains(netlist, ports, chains):
    connectivity = Connectivity(netlist, ports)
    scan_outputs = {output for _, output, _ in chains}
    clocks = {}
    on_chain = {}
    rows = []
    failures = []
    for scan_in, scan_out, clock in chains:
        problems = []
        flops = []
        inverted = False
        net = scan_in
        ended = None
        previous = scan_in
        while ended is None:
            found = scan_successors(connectivity, net, scan_outputs)
            if not found:
                problems.append(f"breaks after {previous}: its output reaches no scan input or scan output")
                break
            if len(found) > 1:
                names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found[:3])
                problems.append(f"branches after {previous} to {len(found)} scan inputs or outputs ({names})")
                break
            kind, target, flip = found[0]
            inverted = inverted != flip
            if kind == "port":
                ended = target
                break
            if target.name in on_chain:
                problems.append(f"meets {target.name} again, already on {on_chain[target.name]}")
                break
            on_chain[target.name] = scan_in
            flops.append(target)
            root, clock_inverted = clock_root(connectivity, target, clocks)
            if root != clock or clock_inverted:
                edge = "the falling edge of " if clock_inverted else ""
                problems.append(f"mixes clocks: {target.name} is on {edge}{root or 'no clock port'}")
            previous = target.name
            net = target.net("Q")
            if net is None:
                problems.append(f"breaks at {target.name}: Q drives nothing")
                break
        if ended is not None and ended != scan_out:
            problems.append(f"ends at {ended}, not {scan_out}")
        if inverted and not problems:
            problems.append("inverts the data between its ends")
        rows.append({"scan_in": scan_in, "scan_out": scan_out, "clock": clock, "length": len(flops),
                     "flops": flops, "first": flops[0].name if flops else "-", "last": flops[-1].name if flops else "-",
                     "problems": problems})
        failures += [f"{scan_in}: {problem}" for problem in problems]
    missing = [inst.name for inst in netlist.instances if FLOPS.match(inst.master) and inst.name not in on_chain]
    if missing:
        failures.append(f"{len(missing)} flops are on no chain, first {missing[0]}")
    return rows, failures


# read_liberty leaves out the clock gates, which tb/scan_shift_tb.sv models
def yosys_models(out_dir):
    path = os.path.join(out_dir, "cells.v")
    if os.path.exists(path) and os.path.getmtime(path) > os.path.getmtime(KIT_LIBERTY):
        return path
    result = subprocess.run(["yosys", "-q", "-p",
                             f"read_liberty -ignore_miss_func {KIT_LIBERTY}; write_verilog -noattr {path}.tmp"],
                            capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        raise NetlistError(f"yosys could not model the cells: {result.stderr.strip()[-400:]}")
    os.replace(path + ".tmp", path)
    return path


def sram_models(netlist):
    masters = sorted({inst.master for inst in netlist.instances if inst.master.startswith("RM_IHPSG13_")})
    files = []
    for master in masters:
        files.append(os.path.join(KIT_SRAM_VERILOG, master + ".v"))
    if any("_1P_" in master for master in masters):
        files.append(os.path.join(KIT_SRAM_VERILOG, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    if any("_2P_" in master for master in masters):
        files.append(os.path.join(KIT_SRAM_VERILOG, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    for path in files:
        if not os.path.exists(path):
            raise NetlistError(f"no SRAM model {path}")
    return files


# fillers, taps and diodes have no function, and supply pins no model
def simulation_copy(netlist, ports, path):
    unknown = sorted({inst.master for inst in netlist.instances
                      if inst.master not in ports and not DROPPED_CELLS.match(inst.master)})
    if unknown:
        raise NetlistError(f"cells without a model: {', '.join(unknown[:5])}")
    for inst in netlist.instances:
        if DROPPED_CELLS.match(inst.master):
            continue
        for pin in inst.pins:
            if pin not in ports[inst.master] and pin not in SUPPLY_PINS:
                raise NetlistError(f"{inst.name}: {inst.master} has no pin {pin}")
    dropped = sum(1 for inst in netlist.instances if DROPPED_CELLS.match(inst.master))
    netlist.write(path, keep=lambda inst: not DROPPED_CELLS.match(inst.master),
                  pins=lambda inst, pin: pin not in SUPPLY_PINS)
    return dropped


def flow_lengths(path):
    lengths = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 4 and fields[3].isdigit():
                lengths[fields[1]] = int(fields[3])
    if not lengths:
        raise NetlistError(f"no chains in {path}")
    return lengths


def write_parameters(path, rows, window):
    core = [row for row in rows if row["clock"] == "core_clk"]
    ring = [row for row in rows if row["clock"] == "ring_clk"]
    lines = [
        f"localparam int WINDOW = {window};",
        f"localparam int CORE_CYCLES = {max(row['length'] for row in core) + window + 64};",
        f"localparam int RING_CYCLES = {ring[0]['length'] + window + 64};",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def run(command, log, timeout, cwd=None):
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise NetlistError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read()[-1500:]
        raise NetlistError(f"{os.path.basename(command[0])} failed (exit {result.returncode}), see {log}:\n{tail}")
    return time.time() - started


def simulate(out_dir, netlist_copy, models, rows, window, seed):
    parameters = os.path.join(out_dir, "scan_chains.svh")
    write_parameters(parameters, rows, window)
    build = os.path.join(out_dir, "obj")
    shutil.rmtree(build, ignore_errors=True)
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "scan_shift_tb.sv")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
               "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN", "--x-initial", "unique", "-CFLAGS", "-O1",
               f"+incdir+{out_dir}", "--Mdir", build, "-o", "scan_shift_sim",
               os.path.abspath(bench), *models, netlist_copy]
    build_seconds = run(command, os.path.join(out_dir, "verilator.log"), 1800)
    log = os.path.join(out_dir, "simulation.log")
    run_seconds = run([os.path.join(build, "scan_shift_sim"), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"],
                      log, 900)
    measured = {}
    finished = False
    with open(log) as stream:
        for line in stream:
            match = re.match(r"chain (\S+) measured (-?\d+)", line)
            if match:
                measured[match.group(1)] = int(match.group(2))
            if line.startswith("shift done"):
                finished = True
    if not finished:
        raise NetlistError(f"the shift bench did not finish, see {log}")
    return measured, build_seconds, run_seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--flow-report", default="")
    parser.add_argument("--window", type=int, default=256)
    parser.add_argument("--seed", type=int, default=7)
    options = parser.parse_args()

    os.makedirs(options.out_dir, exist_ok=True)
    out_dir = os.path.abspath(options.out_dir)
    report_path = os.path.join(out_dir, "scan_shift.txt")
    if os.path.exists(report_path):
        os.remove(report_path)
    started = time.time()
    try:
        netlist = Netlist(options.netlist)
        models = [yosys_models(out_dir)] + sram_models(netlist)
        ports = model_ports(models)
        ports["sg13g2_slgcp_1"] = {"GATE": "input", "CLK": "input", "SCE": "input", "GCLK": "output"}
        chains = [(scan_in, scan_out, "core_clk") for scan_in, scan_out in CORE_CHAINS]
        chains += [(scan_in, scan_out, "ring_clk") for scan_in, scan_out in RING_CHAINS]
        rows, failures = trace_chains(netlist, ports, chains)
        planned = flow_lengths(options.flow_report) if options.flow_report else {}
        netlist_copy = os.path.join(out_dir, "netlist.v")
        dropped = simulation_copy(netlist, ports, netlist_copy)
        traced_seconds = time.time() - started
        measured, build_seconds, run_seconds = simulate(out_dir, netlist_copy, models, rows, options.window, options.seed)
    except (NetlistError, OSError) as error:
        print(f"scan_shift: FAIL: {error}")
        return 1

    lines = [f"netlist {os.path.abspath(options.netlist)}",
             f"{len(netlist.instances)} instances, {dropped} fillers, taps and diodes left out of the simulation",
             "",
             f"{'chain':<14} {'clock':<9} {'traced':>7} {'measured':>9} {'stitched':>9}  {'result':<7} last flop"]
    for row in rows:
        got = measured.get(row["scan_in"])
        problems = []
        if got is None:
            problems.append("simulation: the bench gave no result")
        elif got < 0:
            text = "no delay" if got == -1 else "more than one delay"
            problems.append(f"simulation: {text} reproduces the pattern, traced {row['length']}")
        elif got != row["length"]:
            problems.append(f"simulation: the pattern comes out after {got} cycles, traced {row['length']}")
        stitched = planned.get(row["scan_in"])
        if planned and stitched != row["length"]:
            problems.append(f"traced {row['length']} flops, the flow stitched {stitched}")
        failures += [f"{row['scan_in']}: {problem}" for problem in problems]
        result = "FAIL" if row["problems"] or problems else "pass"
        lines.append(f"{row['scan_in']:<14} {row['clock']:<9} {row['length']:>7} "
                     f"{got if got is not None and got >= 0 else '-':>9} {stitched or '-':>9}  {result:<7} {row['last']}")
    lines.append("")
    lines.append(f"trace {traced_seconds:.0f} s, verilator build {build_seconds:.0f} s, shift {run_seconds:.0f} s")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("scan_shift: " + ("FAIL" if failures else "PASS"))
    with open(report_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
