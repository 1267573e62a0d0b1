#!/usr/bin/env python3
# ==============================================================================
# break_scan.py   Copy of a netlist with one scan connection cut
# ==============================================================================

import re
import sys

netlist_path, chains_path, chain, broken_path = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

# Middle register of the chain
registers = []
current = None
with open(chains_path) as report:
    for line in report:
        header = re.match(r"^chain (\d+) length (\d+)", line)
        if header:
            current = int(header.group(1))
        elif current == chain and line.strip() and not line.strip().startswith("lockup "):
            registers.append(line.split()[0].replace("\\", ""))
if not registers:
    sys.exit(f"break_scan: chain {chain} not found in {chains_path}")
target = registers[len(registers) // 2]

# Its scan data input is tied low
with open(netlist_path) as netlist:
    text = netlist.read()
found = re.search(r"sg13g2_sdfrbpq_\d+ " + re.escape("\\" + target) + " ", text)
if not found:
    sys.exit(f"break_scan: register {target} not found in {netlist_path}")
start = found.start()
end = text.index(");", start)
instance, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"break_scan: register {target} has {count} SCD connections")
with open(broken_path, "w") as broken:
    broken.write(text[:start] + instance + text[end:])
print(f"break_scan: chain {chain} cut at register {len(registers) // 2} of {len(registers)} ({target})")
