# ============================================================================
# quail_aeq.toml   Sign-off configuration of the flat block
# ============================================================================

# Liberty views: the kit's reference release by default (views = "kit"); the
# platform step of make signoff times the same database with the flow
# platform's views (-D views=platform).
include = ["signoff/quail_aeq.limits.toml", "signoff/views_$views.toml"]
design  = "design.json"
patience = 4

# The flow's work folder and variant. make signoff builds into build/flow and
# signs off the result of its ECO stage, variant eco. A run folder of the
# record is judged with -D work=build/rN, the flow before the ECO with
# -D variant=base.
[vars]
work    = "build/flow"
variant = "eco"
views   = "kit"

[files]
synth = "$work/results/ihp-sg13g2/quail_aeq/$variant/1_2_yosys.v"
odb   = "$work/results/ihp-sg13g2/quail_aeq/$variant/6_final.odb"
gds   = "$work/results/ihp-sg13g2/quail_aeq/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and corners: signoff/views_kit.toml or signoff/views_platform.toml
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regif.req_level", "u_csr.ack_level"]
reason = "four-phase handshake levels, each received by aeq_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regif.req_we", "u_regif.req_addr", "u_regif.req_wdata"]
reason = "held while the request level is high, read by the core only after its synchronizer sees that level"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.ack_rdata"]
reason = "held while the acknowledge level is high, captured only after the register side's synchronizer sees that level"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous resets released through aeq_reset_sync in each domain that they clear; rst_core_n also clears the register port's acknowledge synchronizer through a clk_reg copy"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latch where a scan chain passes from clk_reg to clk_core registers (specification, Scan and Clock Gating); transparent while the launching clock is low, inserted by the scan stitch after placement"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[31]", "reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]", "reg_wdata[27]", "reg_wdata[26]", "reg_wdata[25]", "reg_wdata[24]"]
reason = "no register has bits above 23, so the upper write data bits are ignored by the interface specification"

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

# Each rail is fed only at its five 30 um TopMetal1 feed pads, at the centres
# of the specification's table for the frozen outline (W = 2646, H = 1890 um);
# the floorplan check holds the pads to the same table.
[power]
mode = "func"
sources.VDD = [["TopMetal1", 411.0, 1870.0], ["TopMetal1", 1293.0, 1870.0], ["TopMetal1", 2175.0, 1870.0],
               ["TopMetal1", 2626.0, 472.5], ["TopMetal1", 2626.0, 1417.5]]
sources.VSS = [["TopMetal1", 471.0, 1870.0], ["TopMetal1", 1353.0, 1870.0], ["TopMetal1", 2235.0, 1870.0],
               ["TopMetal1", 2566.0, 472.5], ["TopMetal1", 2566.0, 1417.5]]

# ----------------------------------------------------------------------------
# Hand-off views and planted faults
# ----------------------------------------------------------------------------

# make views writes them from the signed-off database before the sign-off runs
[[rebuilt]]
committed = "views/quail_aeq.lef"
built     = "build/views/quail_aeq.lef"

[[rebuilt]]
committed = "views/quail_aeq_*.lib"
built     = "build/views/quail_aeq_*.lib"

# A stuck DOUT bit in one bank must fail the bench's memory BIST run
[[fault]]
patch = "tests/cases/faults/sram_stuck_bit.patch"
fails = "bench"

# A stuck cell in one bank's array, seen only when its stored word is read,
# must fail the bench's memory BIST run too
[[fault]]
patch = "tests/cases/faults/sram_array_cell.patch"
fails = "bench"
