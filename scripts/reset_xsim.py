#!/usr/bin/env python3
# Four-state reset simulation of the netlist

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_shift import REPO, build_models, read_netlist, run, write_netlist  # noqa: E402

SYNTH_NETLIST = "build/flow/results/asap7/ganymede_pto/base/1_synth.v"


def say(text):
    print("reset_xsim: %s" % text, flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is X after reset, in Icarus")
    parser.add_argument("--db", default="build/flow/final.odb", help="database to write the netlist from")
    parser.add_argument("--netlist", help="use this netlist instead of writing one from the database")
    parser.add_argument("--synth", action="store_true", help="use the synthesized netlist %s" % SYNTH_NETLIST)
    parser.add_argument("--out", default="build/checks/xsim", help="build folder")
    parser.add_argument("--skip-reset", action="store_true", help="never assert the resets, which must fail")
    parser.add_argument("--x-data", action="store_true", help="drive X on the idle data inputs")
    parser.add_argument("--threads", type=int, default=3)
    options = parser.parse_args()

    started = time.time()
    directory = os.path.join(REPO, options.out)
    os.makedirs(directory, exist_ok=True)

    # Pick the netlist
    if options.synth:
        netlist_path = os.path.join(REPO, SYNTH_NETLIST)
    elif options.netlist:
        netlist_path = os.path.abspath(options.netlist)
    else:
        netlist_path = os.path.join(directory, "netlist.v")
        say("writing the netlist of %s" % options.db)
        write_netlist(os.path.join(REPO, options.db), netlist_path, options.threads)
    if not os.path.isfile(netlist_path):
        raise SystemExit("no netlist at %s" % netlist_path)
    say("reading %s" % os.path.relpath(netlist_path, REPO))
    netlist = read_netlist(netlist_path)
    masters = {instance.master for instance in netlist.instances.values()}
    say("%d instances of %d cell types" % (len(netlist.instances), len(masters)))
    files, _ = build_models(masters, directory, say)

    # Let a flop take X on an unknown clock edge
    # A clock gate whose enable is unknown then spoils its flops instead of
    # clocking them, as silicon may, so a reset that relies on it shows.
    with open(files[0]) as handle:
        text = handle.read()
    text, count = re.subn(r"always @\(posedge (\w+)\)\n(\s+)(\w+) <= (\w+);",
                          lambda match: "always @(posedge {0})\n{1}{2} <= {0} === 1'b1 ? {3} : {2} === {3} ? {2} : 1'bx;"
                          .format(*match.groups()), text)
    if not count:
        raise SystemExit("no flop model found to make pessimistic in %s" % files[0])
    files[0] = os.path.join(directory, "cells_xclock.v")
    with open(files[0], "w") as handle:
        handle.write(text)

    # Compile and run with the chosen plusargs
    binary = os.path.join(directory, "reset_xsim_tb.vvp")
    bench = os.path.join(REPO, "tb", "xsim", "reset_xsim_tb.v")
    say("compiling with Icarus")
    run(["iverilog", "-g2005", "-s", "reset_xsim_tb", "-o", binary] + files + [netlist_path, bench],
        os.path.join(directory, "build.log"))
    plusargs = []
    if options.skip_reset:
        plusargs.append("+skip_reset")
    if options.x_data:
        plusargs.append("+x_data")
    name = "simulation%s.log" % "".join("_" + plusarg[1:] for plusarg in plusargs)
    log = os.path.join(directory, name)
    say("simulating%s, %.0f s so far" % (" with " + " ".join(plusargs) if plusargs else "", time.time() - started))
    with open(log, "w") as handle:
        result = subprocess.run(["vvp", "-n", binary] + plusargs, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit("vvp failed (exit %d), see %s" % (result.returncode, log))

    # Report each output
    outputs = []
    verdict = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r"OUTPUT (\S+) VALUE (\S+) KNOWN_FROM (-?\d+) X_CYCLES (\d+)", line)
            if match:
                outputs.append(match.groups())
            elif line.startswith("RESET XSIM "):
                verdict = line.split()[2]
            elif line.startswith(("rst_n released", "resets never", "ports ")):
                say(line.strip())
    if verdict is None or not outputs:
        raise SystemExit("the simulation gave no verdict, see %s" % log)
    print()
    print("%-18s %5s  %10s  %14s  %s" % ("output", "value", "known from", "X in window", "result"))
    for name, value, known, unknown in outputs:
        print("%-18s %5s  %10s  %14s  %s" % (name, value, "never" if known == "-1" else "cycle " + known, unknown,
                                              "PASS" if unknown == "0" else "FAIL"))
    print()
    say("finished in %.0f s" % (time.time() - started))
    say(verdict)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
