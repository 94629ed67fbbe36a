#!/usr/bin/env python3
# Scan shift simulation of every chain

import argparse
import glob
import os
import re
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY_GROUPS = ["SIMPLE", "AO", "OA", "INVBUF", "SEQ"]
SRAM_MODELS = ["sim/fakeram_256x64.v", "sim/fakeram7_64x28.v"]
ICG_MODEL = "tb/scan/icg_model.v"
CHAINS = 16
CHAIN_CLOCKS = ["clk"] * 15 + ["ring_clk"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|\S")


def say(text):
    print("scan_shift: %s" % text, flush=True)


def run(command, log, env=None):
    """Run a tool with its output in a log, and fail with the log's tail"""
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=REPO, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-30:]
        sys.stdout.write("".join(tail))
        raise SystemExit("%s failed (exit %d), see %s" % (command[0], result.returncode, log))


# Netlist from the database

def write_netlist(database, netlist, threads):
    if not os.path.isfile(database):
        raise SystemExit("no database at %s" % database)
    env = dict(os.environ, NETLIST_DB=os.path.abspath(database), NETLIST_FILE=os.path.abspath(netlist))
    script = os.path.join(REPO, "scripts", "scan_shift.tcl")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script], netlist + ".log", env)


# Netlist reader

class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.instances = {}
        self.assigns = []


def port_bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return ["%s[%d]" % (name, bit) for bit in range(low, high + step, step)]


def read_netlist(path):
    """Read a flat structural netlist: ports, cell instances and assigns"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = [token.rstrip() for token in TOKEN.findall(text)]
    netlist = Netlist()
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def join_names(items):
        """Join identifiers with their bit selects"""
        names = []
        index = 0
        while index < len(items):
            item = items[index]
            if item == "[" and names:
                close = items.index("]", index)
                names[-1] += "[" + "".join(items[index + 1:close]) + "]"
                index = close + 1
                continue
            names.append(item)
            index += 1
        return names

    tops = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            tops += 1
            netlist.top = tokens[position + 1]
            statement()
        elif token in ("input", "output", "inout", "wire"):
            items = statement()
            width = None
            rest = items[1:]
            if len(rest) > 1 and rest[0] == "[":
                close = rest.index("]")
                high, low = "".join(rest[1:close]).split(":")
                width = (int(high), int(low))
                rest = rest[close + 1:]
            if token != "wire":
                for name in rest:
                    if name != ",":
                        for bit in port_bits(name, width):
                            netlist.ports[bit] = token
        elif token == "assign":
            items = join_names(statement()[1:])
            if len(items) == 3 and items[1] == "=":
                netlist.assigns.append((items[0], items[2]))
        elif token == "endmodule":
            position += 1
        else:
            items = statement()
            master, name = items[0], items[1]
            if name == "#":
                raise SystemExit("%s: parameterized instance of %s is not a flat netlist" % (path, master))
            pins = {}
            body = join_names(items[3:-1])
            index = 0
            while index < len(body):
                if body[index] == ".":
                    pin = body[index + 1]
                    depth = 0
                    index += 2
                    value = []
                    while True:
                        item = body[index]
                        if item == "(":
                            depth += 1
                            if depth == 1:
                                index += 1
                                continue
                        elif item == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        value.append(item)
                        index += 1
                    pins[pin] = value[0] if len(value) == 1 else (value or None)
                index += 1
            netlist.instances[name] = Instance(name, master, pins)
    if tops != 1:
        raise SystemExit("%s holds %d modules, expected one flat module" % (path, tops))
    return netlist


# Cell models

def liberty_files(corner="TT"):
    files = []
    for group in LIBERTY_GROUPS:
        for vt in ("LVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM",
                                                  "asap7sc7p5t_%s_%s_%s_nldm_2*.lib*" % (group, vt, corner))))
            if not found:
                raise SystemExit("no %s %s Liberty in %s" % (group, vt, PLATFORM))
            files.append(found[0])
    return files


def build_models(masters, directory, report=say):
    """Write cell models from Liberty, with clock gates by hand, and return their file names and pin directions"""
    cells = os.path.join(directory, "cells.v")
    if not os.path.isfile(cells):
        report("building cell models from the ASAP7 Liberty")
        command = "read_liberty -ignore_miss_func -ignore_miss_dir %s; write_verilog -noattr %s" % (
            " ".join(liberty_files()), cells + ".new")
        run(["yosys", "-q", "-p", command], cells + ".log")
        os.replace(cells + ".new", cells)
    directions = module_directions([cells] + [os.path.join(REPO, path) for path in SRAM_MODELS])

    # Wrap the hand-written clock gate for each gate master in use
    # Yosys leaves a statetable cell out, so the ICG's latch and AND come from
    # one model of its own under every name the netlist uses.
    gates = sorted(master for master in masters if master.startswith("ICG"))
    wrappers = os.path.join(directory, "icg_cells.v")
    with open(wrappers, "w") as handle:
        for gate in gates:
            handle.write("module %s (input ENA, input SE, input CLK, output GCLK);\n" % gate)
            handle.write("    asap7_icg u_gate (.ENA(ENA), .SE(SE), .CLK(CLK), .GCLK(GCLK));\n")
            handle.write("endmodule\n\n")
            directions[gate] = {"ENA": "input", "SE": "input", "CLK": "input", "GCLK": "output"}

    missing = sorted(master for master in masters if master not in directions)
    if missing:
        raise SystemExit("no model for %s" % ", ".join(missing))
    files = [cells, wrappers, os.path.join(REPO, ICG_MODEL)] + [os.path.join(REPO, path) for path in SRAM_MODELS]
    return files, directions


def module_directions(files):
    directions = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)endmodule", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output)\b([^;]*);", match.group(2)):
                names = re.sub(r"\b(wire|reg)\b|\[[^\]]*\]", " ", declaration.group(2))
                for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", names):
                    pins[name] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


# Chain tracing

def is_scan_flop(instance):
    return "SI" in instance.pins and "SE" in instance.pins


def passes_through(master):
    """Buffers, hold buffers and inverters, with True for an inverter"""
    if master.startswith(("BUF", "HB")):
        return False
    if master.startswith("INV"):
        return True
    return None


class Tracer:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.shorted = []

        def drive(net, source):
            if net in self.driver:
                self.shorted.append((net, self.driver[net], source))
            self.driver[net] = source

        for name, direction in netlist.ports.items():
            if direction == "input":
                drive(name, ("port", name))
        for left, right in netlist.assigns:
            drive(left, ("assign", right))
        for instance in netlist.instances.values():
            pins = directions[instance.master]
            for pin, net in instance.pins.items():
                if isinstance(net, str) and pins.get(pin) == "output":
                    drive(net, ("cell", instance, pin))
        self.shorted_nets = {entry[0] for entry in self.shorted}

    def back(self, net, through_gates=False):
        """Follow a net back through buffers and inverters to a port or a cell's output"""
        inversions = 0
        for _ in range(256):
            if net in self.shorted_nets:
                return ("net with two drivers", net), inversions
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net), inversions
            if source[0] == "port":
                return source, inversions
            if source[0] == "assign":
                net = source[1]
                continue
            instance, pin = source[1], source[2]
            inverting = passes_through(instance.master)
            if inverting is not None:
                inversions += inverting
                net = instance.pins["A"]
                continue
            if through_gates and instance.master.startswith("ICG"):
                net = instance.pins["CLK"]
                continue
            return source, inversions
        return ("loop", net), inversions

    def chains(self):
        """Trace every chain from scan_in to scan_out and list what is wrong"""
        problems = []
        for net, first, second in self.shorted[:10]:
            problems.append("%s has two drivers, %s and %s" % (net, describe(first), describe(second)))
        if len(self.shorted) > 10:
            problems.append("%d more nets have two drivers" % (len(self.shorted) - 10))
        flops = [instance for instance in self.netlist.instances.values() if is_scan_flop(instance)]
        starts = {}
        successors = {}
        for flop in flops:
            source, inversions = self.back(flop.pins["SI"])
            if source[0] == "port" and source[1].startswith("scan_in["):
                starts.setdefault(source[1], []).append((flop, inversions))
            elif source[0] == "cell" and is_scan_flop(source[1]):
                successors.setdefault(source[1].name, []).append((flop, inversions))
            else:
                problems.append("%s/SI comes from %s" % (flop.name, describe(source)))

        chains = []
        placed = set()
        for chain in range(CHAINS):
            port = "scan_in[%d]" % chain
            first = starts.get(port, [])
            record = {"chain": chain, "flops": [], "length": 0, "inversions": 0, "clocks": set(), "complete": False}
            chains.append(record)
            if len(first) != 1:
                problems.append("%s drives %d scan inputs" % (port, len(first)))
                if not first:
                    continue
            flop, inversions = first[0]
            while True:
                if flop.name in placed:
                    problems.append("chain %d meets %s a second time" % (chain, flop.name))
                    break
                placed.add(flop.name)
                record["flops"].append(flop)
                record["length"] += 1
                record["inversions"] += inversions + (1 if "QN" in flop.pins else 0)
                clock, clock_inversions = self.back(flop.pins["CLK"], through_gates=True)
                record["clocks"].add(clock[1] if clock[0] == "port" else describe(clock))
                if clock_inversions % 2:
                    problems.append("%s is clocked through an odd number of inverters" % flop.name)
                following = successors.get(flop.name, [])
                if len(following) > 1:
                    problems.append("%s feeds %d scan inputs" % (flop.name, len(following)))
                if not following:
                    break
                flop, inversions = following[0]
            output = "QN" if "QN" in flop.pins else "Q"
            source, inversions = self.back("scan_out[%d]" % chain)
            if source[0] == "cell" and source[1] is flop and source[2] == output:
                record["inversions"] += inversions
                record["complete"] = True
            else:
                problems.append("chain %d ends at %s, but scan_out[%d] comes from %s"
                                % (chain, flop.name, chain, describe(source)))
            if record["clocks"] != {CHAIN_CLOCKS[chain]}:
                problems.append("chain %d is clocked by %s, not %s only"
                                % (chain, ", ".join(sorted(record["clocks"])), CHAIN_CLOCKS[chain]))

        orphans = [flop.name for flop in flops if flop.name not in placed]
        for name in orphans[:10]:
            problems.append("%s is on no chain" % name)
        if len(orphans) > 10:
            problems.append("%d more scan flops are on no chain" % (len(orphans) - 10))
        return chains, problems, len(flops)


def describe(source):
    if source[0] == "cell":
        return "%s/%s (%s)" % (source[1].name, source[2], source[1].master)
    return "%s %s" % (source[0], source[1])


# Broken chain for the negative test

def break_chain(netlist_path, record, broken_path):
    """Connect one flop's SI past its predecessor, so the chain loses a stage"""
    flops = record["flops"]
    if len(flops) < 4:
        raise SystemExit("chain %d is too short to break" % record["chain"])
    middle = len(flops) // 2
    target, skipped, source = flops[middle], flops[middle - 1], flops[middle - 2]
    old_net = target.pins["SI"]
    new_net = source.pins.get("QN", source.pins.get("Q"))

    with open(netlist_path) as handle:
        text = handle.read()
    name = re.escape(target.name + (" " if target.name.startswith("\\") else ""))
    pattern = re.compile(r"(\s%s\s*\([^;]*?\.SI\()\s*%s\s*(\))" % (name, re.escape(old_net)), re.S)
    text, count = pattern.subn(lambda match: match.group(1) + new_net + " " + match.group(2), text, count=1)
    if count != 1:
        raise SystemExit("could not move the SI connection of %s" % target.name)
    with open(broken_path, "w") as handle:
        handle.write(text)
    say("broke chain %d: %s/SI moved from %s to %s, which skips %s"
        % (record["chain"], target.name, old_net, new_net, skipped.name))


# Simulation

def simulate(simulator, files, netlist_path, chains, directory, threads):
    cycles = max(record["length"] for record in chains) + 80 + 256
    lengths = 0
    inverts = 0
    for record in chains:
        lengths |= record["length"] << (16 * record["chain"])
        inverts |= (record["inversions"] % 2) << record["chain"]
    parameters = {"CYCLES": "%d" % cycles, "LENGTHS": "256'h%064x" % lengths, "INVERTS": "16'h%04x" % inverts}
    bench = os.path.join(REPO, "tb", "scan", "scan_shift_tb.v")
    sources = files + [netlist_path, bench]
    say("simulating %d shift cycles with %s" % (cycles, simulator))
    started = time.time()
    log = os.path.join(directory, "simulation.log")
    if simulator == "verilator":
        objects = os.path.join(directory, "obj")
        # Build without DFG passes and C++ optimization
        # The run takes under a second, and both cut the build of a flat
        # netlist of 100,000 cells from about 8 to about 4 minutes.
        command = ["verilator", "--binary", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
                   "--x-initial", "unique", "--x-assign", "unique", "-fno-dfg", "-j", str(threads),
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--Mdir", objects, "-o", "scan_shift_tb"]
        command += ["-G%s=%s" % item for item in parameters.items()]
        run(command + sources, os.path.join(directory, "build.log"))
        say("built in %.0f s" % (time.time() - started))
        run([os.path.join(objects, "scan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"], log)
    else:
        binary = os.path.join(directory, "scan_shift_tb.vvp")
        command = ["iverilog", "-g2005", "-s", "scan_shift_tb", "-o", binary]
        command += ["-Pscan_shift_tb.%s=%s" % item for item in parameters.items()]
        run(command + sources, os.path.join(directory, "build.log"))
        say("built in %.0f s" % (time.time() - started))
        run(["vvp", "-n", binary], log)
    say("simulated in %.0f s" % (time.time() - started))

    results = {}
    verdict = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r"CHAIN (\d+) LENGTH (\d+) COMPARED (\d+) MISMATCHES (\d+) FIRST (-?\d+)", line)
            if match:
                results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
            if line.startswith("SCAN SHIFT "):
                verdict = line.split()[2]
    if verdict is None or len(results) != CHAINS:
        raise SystemExit("the simulation gave no verdict, see %s" % log)
    return results


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist")
    parser.add_argument("--db", default="build/flow/final.odb", help="database to write the netlist from")
    parser.add_argument("--netlist", help="use this netlist instead of writing one from the database")
    parser.add_argument("--out", default="build/checks/scan", help="build folder")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="move one SI connection of this chain in the simulated netlist, which must then fail")
    parser.add_argument("--threads", type=int, default=3)
    options = parser.parse_args()

    started = time.time()
    directory = os.path.join(REPO, options.out)
    os.makedirs(directory, exist_ok=True)

    # Write and read the netlist
    if options.netlist:
        netlist_path = os.path.abspath(options.netlist)
    else:
        netlist_path = os.path.join(directory, "netlist.v")
        say("writing the netlist of %s" % options.db)
        write_netlist(os.path.join(REPO, options.db), netlist_path, options.threads)
    say("reading %s" % os.path.relpath(netlist_path, REPO))
    netlist = read_netlist(netlist_path)
    masters = {instance.master for instance in netlist.instances.values()}
    say("%d instances of %d cell types" % (len(netlist.instances), len(masters)))
    files, directions = build_models(masters, directory)

    # Trace the chains
    tracer = Tracer(netlist, directions)
    chains, problems, flops = tracer.chains()
    say("%d scan flops, %d on the %d chains" % (flops, sum(record["length"] for record in chains), CHAINS))
    for problem in problems:
        say("TRACE FAIL %s" % problem)

    # Break a chain on request
    simulated = netlist_path
    if options.break_chain is not None:
        simulated = os.path.join(directory, "netlist_broken.v")
        break_chain(netlist_path, chains[options.break_chain], simulated)
        _, broken_problems, _ = Tracer(read_netlist(simulated), directions).chains()
        for problem in broken_problems:
            say("trace of the broken netlist: %s" % problem)

    # Shift every chain
    results = simulate(options.simulator, files, simulated, chains, directory, options.threads)

    # Report each chain
    failed = bool(problems)
    print()
    print("%5s  %-9s %7s  %6s  %-6s  %8s  %10s  %s" % (
        "chain", "clock", "length", "invert", "trace", "compared", "mismatches", "result"))
    for record in chains:
        _, compared, mismatches, first = results[record["chain"]]
        good = record["complete"] and mismatches == 0 and compared > 0
        failed |= not good
        note = "" if mismatches == 0 else "  first at cycle %d" % first
        print("%5d  %-9s %7d  %6s  %-6s  %8d  %10d  %s%s" % (
            record["chain"], ",".join(sorted(record["clocks"])) or "-", record["length"],
            "yes" if record["inversions"] % 2 else "no", "whole" if record["complete"] else "broken",
            compared, mismatches, "PASS" if good else "FAIL", note))
    print()
    say("finished in %.0f s" % (time.time() - started))
    if failed:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
