#!/usr/bin/env python3
# ==============================================================================
# rerouted.py   Nets whose wiring the patch changed
# ==============================================================================

import argparse
import re
import sys


def read_nets(path):
    """Wiring of each signal net of a DEF, with its use."""
    nets = {}
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        sys.exit(f"rerouted: no NETS section in {path}")
    for record in section.group(1).split(";\n"):
        record = record.strip()
        if not record.startswith("-"):
            continue
        name = record.split()[1]
        use = re.search(r"\+ USE (\w+)", record)
        routed = record.find("+ ROUTED")
        wiring = " ".join(record[routed:].split()) if routed >= 0 else ""
        wiring = re.sub(r"\+ USE \w+", "", wiring).strip()
        # the same segments in another order are the same wiring
        nets[name] = (use.group(1) if use else "SIGNAL", sorted(wiring.split(" NEW ")))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--final", required=True, help="DEF of the result")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    changed = [name for name in final if name in start and start[name][1] != final[name][1]]
    clocks = [name for name in changed if final[name][0] == "CLOCK"]
    added = [name for name in final if name not in start]
    gone = [name for name in start if name not in final]

    with open(args.out, "w") as report:
        report.write(f"rerouted: {len(changed)} start nets with other wiring, {len(added)} new nets, "
                     f"{len(gone)} start nets gone, {len(clocks)} clock nets among the rerouted\n")
        for name in clocks:
            report.write(f"clock {name}\n")
        for name in changed:
            report.write(f"net {name}\n")
    print(f"rerouted: {len(changed)} start nets with other wiring ({len(clocks)} clock nets), "
          f"{len(added)} new, {len(gone)} gone")


if __name__ == "__main__":
    main()
