#!/usr/bin/env python3
# ==============================================================================
# check_loop.py   Tap-update loop latency of the RTL
# ==============================================================================

import argparse
import glob
import os
import re

from check_common import Check

# disturbed symbol and sample seed of each run
RUNS = [(7, 1), (40, 2), (41, 3), (150, 4), (300, 5)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the RTL and its include files")
    parser.add_argument("--work", required=True, help="folder for the build and logs")
    parser.add_argument("--limit", type=int, default=12, help="largest loop latency in core cycles")
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    check = Check("check-loop")

    # Tools and inputs
    iverilog, vvp = check.icarus(args.iverilog)
    sources = check.kit_models()
    here = os.path.dirname(os.path.abspath(__file__))
    bench = os.path.join(here, "loop_tb.v")
    rtl = sorted(glob.glob(os.path.join(args.rtl, "*.v")))
    if not any(os.path.basename(path) == "quail_aeq.v" for path in rtl):
        check.fail(f"no quail_aeq.v in {args.rtl}")
    check.need([bench])
    os.makedirs(args.work, exist_ok=True)

    # Build
    binary = os.path.join(args.work, "loop.vvp")
    check.run([iverilog, "-g2012", "-DFUNCTIONAL", f"-I{args.rtl}", "-s", "loop_tb", "-o", binary, bench] + rtl + sources,
              os.path.join(args.work, "compile.log"), args.timeout)

    # One run for each disturbed symbol
    latencies = []
    for symbol, seed in RUNS:
        log_path = os.path.join(args.work, f"symbol_{symbol}.log")
        text = check.run([vvp, "-n", binary, f"+limit={args.limit}", f"+symbol={symbol}", f"+seed={seed}"], log_path, args.timeout)
        for line in text.splitlines():
            if line.startswith("LOOP"):
                check.say(line)
        measured = re.search(r"^LOOP loop latency (\d+) cycles", text, re.MULTILINE)
        if "LOOP ERROR" in text or not measured:
            check.fail(f"the loop latency of symbol {symbol} could not be measured (log {log_path})")
        latency = int(measured.group(1))
        latencies.append(latency)
        verdict = "PASS" if latency <= args.limit else "FAIL"
        if not re.search(rf"^LOOP {verdict} loop latency {latency} cycles", text, re.MULTILINE):
            check.fail(f"the bench's verdict on symbol {symbol} is missing or disagrees (log {log_path})")

    worst = max(latencies)
    check.say(f"loop latency {worst} cycles")
    if worst > args.limit:
        check.fail(f"loop latency {worst} cycles exceeds the limit of {args.limit}")
    check.say(f"PASS loop latency {worst} cycles in {len(RUNS)} runs, limit {args.limit}")


if __name__ == "__main__":
    main()
