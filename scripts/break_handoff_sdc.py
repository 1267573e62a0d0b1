#!/usr/bin/env python3
# ==============================================================================
# break_handoff_sdc.py   Copy of a hand-off SDC with one planted fault
# ==============================================================================

# source_line:  the project's source line of the sign-off command's helper,
#               put back after the header
# input_delay:  the -max input delay of PORT raised by 0.5 ns

import re
import sys

sdc_path, fault, port, broken_path = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]

with open(sdc_path) as sdc:
    text = sdc.read()

if fault == "source_line":
    header = re.match(r"(?:#.*\n)+", text)
    if not header:
        sys.exit(f"break_handoff_sdc: {sdc_path} has no header")
    text = text[:header.end()] + "source /opt/signoff/sdc.tcl\n" + text[header.end():]
    note = "source line put back after the header"

elif fault == "input_delay":
    pattern = re.compile(r"^set_input_delay (\S+) (.*-max .*\[get_ports \{" + re.escape(port) + r"\}\])$", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"break_handoff_sdc: {len(found)} -max input delays of {port} in {sdc_path}, not one")
    delay = float(found[0][0])
    text = pattern.sub(lambda match: f"set_input_delay {delay + 0.5:.6f} {match.group(2)}", text)
    note = f"-max input delay of {port} from {delay:.6f} to {delay + 0.5:.6f} ns"

else:
    sys.exit(f"break_handoff_sdc: unknown fault {fault}")

with open(broken_path, "w") as broken:
    broken.write(text)
print(f"break_handoff_sdc: {broken_path}: {note}")
