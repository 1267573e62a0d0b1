#!/usr/bin/env python3
# ==============================================================================
# check_scan.py   Scan shift simulation of every chain
# ==============================================================================

import argparse
import os
import re
import shutil

from check_common import Check

CHAINS = 8
MARGIN = 32


def read_chains(check, path):
    lengths = {}
    members = {}
    current = None
    with open(path) as report:
        for line in report:
            header = re.match(r"^chain (\d+) length (\d+)\s*$", line)
            if header:
                current = int(header.group(1))
                lengths[current] = int(header.group(2))
                members[current] = 0
            elif line.strip().startswith("lockup "):
                continue
            elif line.strip():
                if current is None:
                    check.fail(f"unparsed line in {path}: {line.strip()}")
                members[current] += 1
    if sorted(lengths) != list(range(CHAINS)):
        check.fail(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    for chain in range(CHAINS):
        if members[chain] != lengths[chain]:
            check.fail(f"{path}: chain {chain} states length {lengths[chain]} but lists {members[chain]} registers")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", help="placed database to write the netlist from")
    parser.add_argument("--netlist", required=True, help="netlist to simulate, written first when --database is given")
    parser.add_argument("--chains", required=True, help="chain report of the flow")
    parser.add_argument("--work", required=True, help="folder for models, build and logs")
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    check = Check("check-scan")

    # Tools and inputs
    iverilog, vvp = check.icarus(args.iverilog)
    models = check.kit_models()
    here = os.path.dirname(os.path.abspath(__file__))
    bench = os.path.join(here, "scan_shift_tb.v")
    check.need([bench, args.chains, args.database or args.netlist])
    os.makedirs(args.work, exist_ok=True)

    # Netlist of the database
    if args.database:
        openroad = shutil.which(args.openroad)
        if openroad is None:
            check.fail(f"{args.openroad} not found")
        if os.path.exists(args.netlist):
            os.remove(args.netlist)
        env = dict(os.environ, DATABASE=args.database, NETLIST=args.netlist)
        text = check.run([openroad, "-no_init", "-no_splash", "-exit", os.path.join(here, "scan_netlist.tcl")],
                         os.path.join(args.work, "netlist.log"), args.timeout, env)
        check.need([args.netlist])
        for line in text.splitlines():
            if line.startswith("NOTE"):
                check.say(line)

    # Chain lengths against the netlist's scan registers
    lengths = read_chains(check, args.chains)
    with open(args.netlist) as netlist:
        registers = len(re.findall(r"^\s*sg13g2_sdfrbpq_\d+\s", netlist.read(), re.MULTILINE))
    if registers != sum(lengths.values()):
        check.fail(f"the netlist has {registers} scan registers, the chains {sum(lengths.values())}")
    check.say(f"{registers} scan registers in chains of {', '.join(str(lengths[chain]) for chain in range(CHAINS))}")

    # The kit's flip-flop and latch models update Q in zero time. Behind the
    # buffers of a clock tree, a register in Icarus can then take its
    # neighbour's new Q and the chain loses bits. A copy of the models with
    # 100 ps on Q keeps every clock edge ahead of the data.
    with open(models[0]) as original:
        text = original.read()
    text, count = re.subn(r"buf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #(0.1) (\1, \2);", text)
    if count == 0:
        check.fail(f"no flip-flop output found to delay in {models[0]}")
    delayed = os.path.join(args.work, "sg13g2_stdcell_qdelay.v")
    with open(delayed, "w") as copy:
        copy.write(text)

    # Build and run
    binary = os.path.join(args.work, "scan_shift.vvp")
    check.run([iverilog, "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", binary, bench, args.netlist, delayed] + models[1:],
              os.path.join(args.work, "compile.log"), args.timeout)
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    text = check.run([vvp, "-n", binary] + plusargs, os.path.join(args.work, "simulate.log"), args.timeout)

    # Verdict
    for line in text.splitlines():
        if line.startswith("SCAN"):
            check.say(line)
    broken = re.findall(r"^SCAN FAIL chain (\d+)", text, re.MULTILINE)
    intact = re.findall(r"^SCAN chain (\d+) length (\d+): (\d+) bits returned intact", text, re.MULTILINE)
    done = re.search(rf"^SCAN DONE {CHAINS} chains, (\d+) cycles, no error", text, re.MULTILINE)
    if "SCAN ERROR" in text:
        check.fail("the bench could not start")
    if broken:
        check.fail(f"broken chains: {', '.join(sorted(set(broken), key=int))}")
    expected_bits = 2 * (max(lengths.values()) + MARGIN)
    if not done or len(intact) != CHAINS or any(int(bits) != expected_bits for _, _, bits in intact):
        check.fail("the simulation did not report every chain intact")
    check.say(f"PASS all {CHAINS} chains shift {expected_bits} bits intact")


if __name__ == "__main__":
    main()
