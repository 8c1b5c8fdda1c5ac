#!/usr/bin/env python3
# Scan shift through every chain of a stitched netlist

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CHAIN_CLOCKS = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "ring_clk", "core_clk", "core_clk", "core_clk"]
CHAINS = len(CHAIN_CLOCKS)
PERIOD_NS = 10.0
EXTRA_CYCLES = 300
MINIMUM_COMPARED = 64

FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp\d+|CKBUF\w*)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INVx\w+|INVxp\d+|CKINV\w+)_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$")
TIE_LOW = re.compile(r"^TIELOx\d+_ASAP7_75t_(L|R|SL)$")
SPARE_INPUTS = ("CLK", "D", "SE", "SI")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.driven_twice = set()
        self.ports = set()
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output"):
                self.declare_ports(statement)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                self.add_assign(statement)
            else:
                self.add_instance(statement)

    def declare_ports(self, statement):
        match = re.match(r"^(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if not match:
            raise ValueError(f"unparsed port line: {statement[:80]}")
        name = match.group(5)
        if match.group(2):
            high = int(match.group(3))
            low = int(match.group(4))
            for bit in range(min(low, high), max(low, high) + 1):
                self.ports.add(f"{name}[{bit}]")
        else:
            self.ports.add(name)

    def add_assign(self, statement):
        match = ASSIGN.match(statement)
        if not match:
            raise ValueError(f"unparsed assignment: {statement[:80]}")
        name = f"assign {match.group(1)}"
        self.connect(name, "assign", {"A": match.group(2).strip(), "Y": match.group(1).strip()})

    def add_instance(self, statement):
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unparsed instance: {statement[:80]}")
        cell = match.group(1)
        name = match.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if len(pins) != len(re.findall(r"(?:^|[\s,])\.\w+\s*\(", match.group(3))):
            raise ValueError(f"unparsed pins: {statement[:80]}")
        self.connect(name, cell, pins)

    def connect(self, name, cell, pins):
        self.cells[name] = cell
        self.pins[name] = pins
        for pin, net in pins.items():
            if not net:
                continue
            if self.is_output(cell, pin):
                if net in self.drivers:
                    self.driven_twice.add(net)
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def is_output(cell, pin):
        return pin in ("Y", "QN", "GCLK", "H", "L", "CON", "SN") or pin.startswith("rd_out")

    def kind(self, name):
        cell = self.cells[name]
        if cell == "assign" or BUFFER.match(cell):
            return "buffer"
        if INVERTER.match(cell):
            return "inverter"
        if FLOP.match(cell):
            return "flop"
        if CLOCK_GATE.match(cell):
            return "clock_gate"
        return "other"

    def tied_low(self, net):
        driver = self.drivers.get(net)
        if not net or net in self.ports or net in self.driven_twice or driver is None:
            return False
        return bool(TIE_LOW.match(self.cells[driver[0]]))

    def spare_tied(self, net):
        return self.tied_low(net) and self.drivers[net][0].startswith("spare_")

    def scan_targets(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters"""
        targets = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, parity, inverters = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current) and current in self.ports:
                targets.append(("port", current, parity, inverters))
            for name, pin in self.loads.get(current, []):
                kind = self.kind(name)
                if kind == "flop" and pin == "SI":
                    targets.append(("flop", name, parity, inverters))
                elif kind == "buffer" and pin == "A":
                    pending.append((self.pins[name].get("Y", ""), parity, inverters))
                elif kind == "inverter" and pin == "A":
                    pending.append((self.pins[name].get("Y", ""), parity ^ 1, inverters + 1))
        return targets

    def clock_port(self, net):
        for _ in range(200):
            if net in self.ports:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name = driver[0]
            kind = self.kind(name)
            if kind in ("buffer", "inverter"):
                net = self.pins[name].get("A", "")
            elif kind == "clock_gate":
                net = self.pins[name].get("CLK", "")
            else:
                return None
        return None


def trace_chains(netlist):
    """Chains followed from scan_in to scan_out, with their faults"""
    chains = []
    faults = []
    placed = set()
    for index in range(CHAINS):
        flops = []
        parity = 0
        inverters = 0
        net = f"scan_in[{index}]"
        ending = None
        while True:
            targets = netlist.scan_targets(net)
            if len(targets) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                names = ", ".join(target[1] for target in targets) or "nothing"
                ending = f"after {where} the chain reaches {names}"
                break
            kind, name, path_parity, path_inverters = targets[0]
            parity ^= path_parity
            inverters += path_inverters
            if kind == "port":
                if name != f"scan_out[{index}]":
                    ending = f"ends on {name}"
                break
            if name in placed:
                ending = f"{name} is reached twice"
                break
            placed.add(name)
            flops.append(name)
            parity ^= 1
            net = netlist.pins[name].get("QN", "")
        clocks = {}
        for flop in flops:
            clock = netlist.clock_port(netlist.pins[flop].get("CLK", ""))
            clocks[clock] = clocks.get(clock, 0) + 1
        if ending:
            faults.append(f"chain {index} broken: {ending}")
        if set(clocks) != {CHAIN_CLOCKS[index]}:
            faults.append(f"chain {index} clocks {clocks}, not {CHAIN_CLOCKS[index]} alone")
        chains.append({"flops": flops, "parity": parity, "inverters": inverters, "clocks": clocks, "broken": bool(ending)})

    # A spare flop with every input on a spare tie net is unused and stays off the chains. One that an
    # ECO has wired up is a scan flop like any other, so it must be on a chain with no input left on a tie.
    flops = [name for name in netlist.cells if netlist.kind(name) == "flop" and not name.startswith("spare_")]
    spares = [name for name in netlist.cells if netlist.kind(name) == "flop" and name.startswith("spare_")]
    outside = [name for name in flops if name not in placed]
    if outside:
        faults.append(f"{len(outside)} scan flops on no chain, first {outside[0]}")
    if not flops:
        faults.append("no scan flops in the netlist")
    for name in spares:
        tied = [pin for pin in SPARE_INPUTS if netlist.spare_tied(netlist.pins[name].get(pin, ""))]
        if len(tied) == len(SPARE_INPUTS):
            if name in placed:
                faults.append(f"spare flop {name} is on a chain with every input tied low")
            continue
        if name not in placed:
            loose = [pin for pin in SPARE_INPUTS if pin not in tied]
            faults.append(f"spare flop {name} is in use ({', '.join(loose)} not tied low) and on no chain")
        if tied:
            faults.append(f"spare flop {name} is in use with {', '.join(tied)} still tied low")
    return chains, faults


def model_modules(paths):
    modules = set()
    for path in paths:
        with open(path, errors="replace") as handle:
            modules.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return modules


def simulation_copy(source, target, modules):
    """Map every threshold flavour, and the drives of the scan flop and the clock gate, to the models we run"""
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"\b(\w+_ASAP7_75t)_(L|SL)\b", r"\1_R", text)
    text = re.sub(r"\bSDFHx\d_ASAP7_75t_R\b", "SDFHx1_ASAP7_75t_R", text)
    text = re.sub(r"\bICGx\d_ASAP7_75t_R\b", "ICGx1_ASAP7_75t_R", text)

    # Cells without logic (taps, fill, decaps) are dropped, and any other cell without a model is a fault.
    missing = set()
    kept = []
    for line in text.splitlines(keepends=True):
        match = re.match(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\S+)\s*\(\s*\)\s*;\s*$", line)
        if match and match.group(1) not in modules:
            continue
        kept.append(line)
    text = "".join(kept)
    for cell in set(re.findall(r"^\s*([A-Za-z]\w*)\s+[\\\w]", text, re.M)):
        if cell not in modules and cell not in ("module", "input", "output", "wire", "assign", "endmodule"):
            missing.add(cell)
    with open(target, "w") as handle:
        handle.write(text)
    return sorted(missing)


def write_bench(path, cycles):
    clocks = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "ring_clk", "core_clk"]
    inputs = {
        "rx_rst_n0": "1'b1", "rx_rst_n1": "1'b1", "rx_rst_n2": "1'b1", "rx_rst_n3": "1'b1",
        "core_rst_n": "1'b1", "ring_rst_n": "1'b1",
        "rx_data0": "66'd0", "rx_data1": "66'd0", "rx_data2": "66'd0", "rx_data3": "66'd0",
        "record_ready": "1'b1", "ring_in_valid": "1'b0", "ring_in_data": "32'd0",
        "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out",
    }
    connections = [f"    .{clock} (clock)" for clock in clocks]
    connections += [f"    .{port} ({value})" for port, value in inputs.items()]
    half = PERIOD_NS / 2
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_bench;",
        "",
        "  logic clock = 1'b0;",
        "  logic [7:0] scan_in = 8'd0;",
        "  wire [7:0] scan_out;",
        "  logic [31:0] state [8];",
        "",
        f"  always #{half} clock = ~clock;",
        "",
        "  mapusa_htg u_netlist (",
        ",\n".join(connections),
        "  );",
        "",
        "  // one pseudo-random sequence per chain, seen and driven at each falling edge",
        "  initial begin",
        "    for (int chain = 0; chain < 8; chain++)",
        "      state[chain] = 32'h9E37_79B9 * (chain + 1);",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge clock);",
        "      for (int chain = 0; chain < 8; chain++) begin",
        "        state[chain] = state[chain] ^ (state[chain] << 13);",
        "        state[chain] = state[chain] ^ (state[chain] >> 17);",
        "        state[chain] = state[chain] ^ (state[chain] << 5);",
        "        scan_in[chain] = state[chain][0];",
        "      end",
        "      $display(\"SHIFT %0d %b %b\", cycle, scan_in, scan_out);",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def simulate(args, netlist_copy, bench, cycles, log_path):
    simulator = os.environ.get("SIMULATOR", "")
    if not simulator:
        return None, "SIMULATOR is not set"
    files = args.cell_models + args.macro_models + [netlist_copy, bench]
    command = shlex.split(simulator) + files
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None, f"simulation ran past {args.timeout} s"
    seconds = time.monotonic() - start
    if result.returncode != 0:
        return None, f"simulation exit {result.returncode}, see {log_path}"

    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    done = False
    with open(log_path) as log:
        for line in log:
            if not line.startswith("SHIFT"):
                continue
            fields = line.split()
            if fields[1:] == ["DONE"]:
                done = True
                continue
            if len(fields) != 4 or len(fields[2]) != CHAINS or len(fields[3]) != CHAINS:
                return None, f"unparsed line: {line.strip()}"
            if int(fields[1]) != len(inputs[0]):
                return None, f"cycle out of order: {line.strip()}"
            for chain in range(CHAINS):
                inputs[chain].append(fields[2][CHAINS - 1 - chain].lower())
                outputs[chain].append(fields[3][CHAINS - 1 - chain].lower())
    if not done or len(inputs[0]) != cycles:
        return None, f"simulation stopped after {len(inputs[0])} of {cycles} cycles"
    return (inputs, outputs, seconds), None


def measure_delay(inputs, outputs):
    """Delays and polarities at which scan_out repeats scan_in, over all cycles after the delay"""
    sent = "".join(inputs)
    inverted = sent.translate(str.maketrans("01", "10"))
    seen = "".join(outputs)
    cycles = len(sent)
    matches = []
    for delay in range(1, cycles - MINIMUM_COMPARED + 1):
        if seen[delay:] == sent[:cycles - delay]:
            matches.append((delay, 0))
        if seen[delay:] == inverted[:cycles - delay]:
            matches.append((delay, 1))
    return matches


def run_check(args, netlist_path, work):
    os.makedirs(work, exist_ok=True)
    faults = []
    start = time.monotonic()
    if not os.path.isfile(netlist_path):
        return [f"no netlist at {netlist_path}"], None
    for path in args.cell_models + args.macro_models:
        if not os.path.isfile(path):
            return [f"no model file {path}"], None

    netlist = Netlist(netlist_path)
    chains, trace_faults = trace_chains(netlist)
    faults += trace_faults
    trace_seconds = time.monotonic() - start

    modules = model_modules(args.cell_models + args.macro_models)
    netlist_copy = os.path.join(work, "netlist.v")
    missing = simulation_copy(netlist_path, netlist_copy, modules)
    if missing:
        faults.append(f"no simulation model for {', '.join(missing)}")
        return faults, None

    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + EXTRA_CYCLES
    bench = os.path.join(work, "scan_shift_bench.sv")
    write_bench(bench, cycles)
    result, error = simulate(args, netlist_copy, bench, cycles, os.path.join(work, "simulation.log"))
    if error:
        faults.append(error)
        return faults, None
    inputs, outputs, seconds = result

    rows = []
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        matches = measure_delay(inputs[index], outputs[index])
        measured = ", ".join(f"{delay}{' inverted' if parity else ''}" for delay, parity in matches) or "none"
        expected = (length, chain["parity"])
        if chain["broken"]:
            verdict = "FAIL"
        elif matches == [expected]:
            verdict = "pass"
        else:
            verdict = "FAIL"
            faults.append(f"chain {index}: netlist length {length}, simulated delay {measured}")
        if chain["broken"] and not matches:
            faults.append(f"chain {index}: no delay repeats scan_in at scan_out")
        rows.append((index, CHAIN_CLOCKS[index], length, chain["inverters"],
                     "inverted" if chain["parity"] else "same", measured, verdict))

    report = [
        f"netlist {netlist_path}",
        f"{cycles} shift cycles at {PERIOD_NS:g} ns, trace {trace_seconds:.1f} s, simulation {seconds:.1f} s",
        "",
        f"{'chain':<6}{'clock':<10}{'flops':>7}{'inverters':>11}  {'scan_out':<10}{'simulated delay':<22}result",
    ]
    for row in rows:
        report.append(f"{row[0]:<6}{row[1]:<10}{row[2]:>7}{row[3]:>11}  {row[4]:<10}{row[5]:<22}{row[6]}")
    return faults, "\n".join(report)


# Planted faults, each on a copy of the netlist
def plant_faults(netlist_path, work):
    netlist = Netlist(netlist_path)
    chains, faults = trace_chains(netlist)
    if faults:
        raise RuntimeError("self-test needs a netlist that passes the trace: " + faults[0])
    with open(netlist_path) as handle:
        text = handle.read()

    def repin(source, name, pin, net):
        start = re.search(r"^\s*\S+\s+" + re.escape(name) + r"\s*\(", source, re.M).start()
        end = source.index(";", start)
        pattern = r"\.%s\s*\((\\\S+\s|[^()]*)\)" % pin
        statement = re.sub(pattern, lambda match: f".{pin}({net})", source[start:end], count=1)
        return source[:start] + statement + source[end:]

    def escaped(net):
        return net + (" " if net.startswith("\\") else "")

    cases = []

    # SI of one flop cut in the middle of chain 2
    flop = chains[2]["flops"][len(chains[2]["flops"]) // 2]
    cases.append(("cut", "cut in chain 2", "chain 2", repin(text, flop, "SI", "")))

    # SI nets of two flops in chains 0 and 4 swapped
    first = chains[0]["flops"][10]
    second = chains[4]["flops"][20]
    first_net = netlist.pins[first]["SI"]
    second_net = netlist.pins[second]["SI"]
    swapped = repin(text, first, "SI", "__SECOND__ ")
    swapped = repin(swapped, second, "SI", escaped(first_net))
    swapped = swapped.replace("__SECOND__ ", escaped(second_net))
    cases.append(("swap", "swap in chain 0", "chain 0", swapped))

    # scan enable of one flop in chain 6 tied low
    flop = chains[6]["flops"][len(chains[6]["flops"]) // 3]
    cases.append(("enable", "enable in chain 6", "chain 6", repin(text, flop, "SE", "1'b0")))

    # a spare flop whose scan enable is the scan_en port
    end = text.rindex("endmodule")
    added = ("  wire spare_planted_low;\n"
             "  TIELOx1_ASAP7_75t_R spare_planted_tie (.L(spare_planted_low));\n"
             "  SDFHx1_ASAP7_75t_R spare_planted_sdfhx1_0 (.CLK(spare_planted_low), .D(spare_planted_low), "
             ".SE(scan_en), .SI(spare_planted_low));\n")
    cases.append(("untied", "an untied spare flop", "spare flop", text[:end] + added + text[end:]))

    # a spare flop wired up beside a core register, on its clock and data, and left off the chains
    core_flop = next(name for name in chains[5]["flops"] if netlist.pins[name].get("D", "") in netlist.drivers)
    clock = escaped(netlist.pins[core_flop]["CLK"])
    data = escaped(netlist.pins[core_flop]["D"])
    added = (f"  SDFHx1_ASAP7_75t_R spare_planted_sdfhx1_1 (.CLK({clock}), .D({data}), .SE(scan_en), .SI({data}));\n")
    cases.append(("unchained", "a used spare flop off every chain",
                  "spare flop spare_planted_sdfhx1_1 is in use (CLK, D, SE, SI not tied low) and on no chain",
                  text[:end] + added + text[end:]))

    # the first unused spare flop put between scan_in[0] and the chain's first flop
    spares = sorted(name for name in netlist.cells if netlist.kind(name) == "flop" and name.startswith("spare_")
                    and all(netlist.spare_tied(netlist.pins[name].get(pin, "")) for pin in SPARE_INPUTS))
    if spares:
        first = chains[0]["flops"][0]
        threaded = repin(text, spares[0], "SI", escaped(netlist.pins[first]["SI"]))
        threaded = repin(threaded, first, "SI", "spare_planted_link")
        threaded = re.sub(r"^(\s*\S+\s+" + re.escape(spares[0]) + r"\s*\()", r"\1.QN(spare_planted_link), ",
                          threaded, count=1, flags=re.M)
        header = threaded.index(";") + 1
        threaded = threaded[:header] + "\n  wire spare_planted_link;" + threaded[header:]
        cases.append(("threaded", "a spare flop on chain 0", "spare flop", threaded))

    paths = []
    for name, description, prefix, mutated in cases:
        path = os.path.join(work, f"planted_{name}.v")
        with open(path, "w") as handle:
            handle.write(mutated)
        paths.append((name, description, prefix, path))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if not args.self_test:
        faults, report = run_check(args, args.netlist, args.work)
        if report:
            print(report)
        for fault in faults:
            print(f"FAULT {fault}")
        print("SCAN FAIL" if faults else "SCAN PASS")
        return 1 if faults else 0

    # Every planted fault must fail the check and name its chain or spare flop.
    os.makedirs(args.work, exist_ok=True)
    misses = 0
    for name, description, prefix, path in plant_faults(args.netlist, args.work):
        faults, report = run_check(args, path, os.path.join(args.work, name))
        named = [fault for fault in faults if fault.startswith(prefix)]
        caught = bool(faults) and bool(named)
        print(f"planted {description}: {'caught' if caught else 'MISSED'}")
        for fault in faults:
            print(f"  FAULT {fault}")
        if not caught:
            misses += 1
    print("SCAN SELF-TEST FAIL" if misses else "SCAN SELF-TEST PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
