#!/usr/bin/env python3
# ==============================================================================
# break_loop.py   RTL copy with the tap update two symbols late
# ==============================================================================

import glob
import os
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]

os.makedirs(target, exist_ok=True)
for path in glob.glob(os.path.join(source, "*.v")) + glob.glob(os.path.join(source, "*.vh")):
    shutil.copy(path, target)

# The error signs pass two more registers that load with every symbol, so
# symbol n's signs reach the taps with symbol n+2's update, at S_n + 24 or
# later.
taps = os.path.join(target, "aeq_taps.v")
with open(taps) as original:
    text = original.read()
edits = [
    ("    wire slot_last = (slot_phase == 2'd3);\n",
     "    wire slot_last = (slot_phase == 2'd3);\n\n"
     "    reg [2:0] delayed_q [0:1];\n\n"
     "    always @(posedge clk or negedge rst_n) begin\n"
     "        if (!rst_n) begin\n"
     "            delayed_q[0] <= 3'b100;\n"
     "            delayed_q[1] <= 3'b100;\n"
     "        end else if (sign_load) begin\n"
     "            delayed_q[0] <= {err_adapt, err_sign_i, err_sign_r};\n"
     "            delayed_q[1] <= delayed_q[0];\n"
     "        end\n"
     "    end\n"),
    ("(err_sign_r == err_sign_i)", "(delayed_q[1][0] == delayed_q[1][1])"),
    ("{~err_sign_i, ~err_sign_r}", "{~delayed_q[1][1], ~delayed_q[1][0]}"),
    ("adapt_q     <= err_adapt;", "adapt_q     <= delayed_q[1][2];"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"break_loop: '{old.strip()}' found {text.count(old)} times in {taps}")
    text = text.replace(old, new)
with open(taps, "w") as broken:
    broken.write(text)
print(f"break_loop: {taps} takes the error signs two symbols late")
