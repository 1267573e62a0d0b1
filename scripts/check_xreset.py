#!/usr/bin/env python3
# ==============================================================================
# check_xreset.py   Four-state reset check of the RTL in Icarus
# ==============================================================================

import argparse
import glob
import os
import re

from check_common import Check

OUTPUTS = ["sym_valid", "sym_i", "sym_q", "sym_dec_i", "sym_dec_q", "sym_locked", "reg_ack", "reg_rdata", "scan_out"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the RTL and its include files")
    parser.add_argument("--work", required=True, help="folder for the build and logs")
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    check = Check("check-xreset")

    # Tools and inputs
    iverilog, vvp = check.icarus(args.iverilog)
    here = os.path.dirname(os.path.abspath(__file__))
    bench = os.path.join(here, "xreset_tb.v")
    rtl = sorted(glob.glob(os.path.join(args.rtl, "*.v")))
    if not any(os.path.basename(path) == "quail_aeq.v" for path in rtl):
        check.fail(f"no quail_aeq.v in {args.rtl}")

    # The RTL names only the clock gate cell, whose output clocks RTL
    # registers with nonblocking updates, so the kit's models serve as they
    # are. In a netlist their zero-delay flip-flops would need a delay on Q.
    sources = check.kit_models()
    check.need([bench])
    os.makedirs(args.work, exist_ok=True)

    # Build and run
    binary = os.path.join(args.work, "xreset.vvp")
    check.run([iverilog, "-g2012", "-DFUNCTIONAL", f"-I{args.rtl}", "-s", "xreset_tb", "-o", binary, bench] + rtl + sources,
              os.path.join(args.work, "compile.log"), args.timeout)
    text = check.run([vvp, "-n", binary], os.path.join(args.work, "simulate.log"), args.timeout)

    # Verdict
    for line in text.splitlines():
        if line.startswith("XRESET"):
            check.say(line)
    unknown = re.findall(r"^XRESET FAIL (\w+)", text, re.MULTILINE)
    known = re.findall(r"^XRESET (\w+) known and zero in all (\d+) cycles", text, re.MULTILINE)
    done = re.search(r"^XRESET DONE 9 outputs, 0 failing", text, re.MULTILINE)
    if unknown:
        check.fail(f"unknown or not zero after reset: {' '.join(unknown)}")
    if not done or sorted(name for name, _ in known) != sorted(OUTPUTS) or any(int(count) < 100 for _, count in known):
        check.fail("the simulation did not report every output")
    check.say(f"PASS every output known and zero after reset ({', '.join(OUTPUTS)})")


if __name__ == "__main__":
    main()
