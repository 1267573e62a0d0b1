# ============================================================================
# views_platform.toml   Corners and SRAM views of the flow's platform
# ============================================================================

# The sign-off's own defaults for the kit: the flow platform's Liberty views
# (standard cells at revision 0.1.3) at its three corners, and its SRAM
# views. Included by signoff/quail_aeq.toml with views = "platform", for the
# platform timing step of make signoff (slack, clocks, electrical), which a
# chip built on the flow's platform reads.

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
