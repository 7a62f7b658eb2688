# ============================================================================
# grouse_mle_eco1.toml  Sign-off configuration of ECO 1 (instance flush)
# ============================================================================

include = ["signoff/grouse_mle_eco1.limits.toml", "signoff/grouse_mle.crossings.toml"]
design = "build/grouse_mle_eco1/src/design.json"
patience = 4

[files]
synth = "build/grouse_mle_eco1/1_synth.v"
odb   = "build/grouse_mle_eco1/6_final.odb"
gds   = "build/grouse_mle_eco1/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/grouse_mle_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grouse_mle_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Scan ports carry the request and result budgets in func, where the chains
# are idle, and every port keeps them in shift.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.5]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Frozen against release 1.0
# ----------------------------------------------------------------------------
# The ECO starts from release 1.0's final database. Its new registers take
# clock leaves of their own, because the released leaves already drive the
# fanout limit of 8, so the new flip-flops and their leaf buffers are the
# only changes allowed in the clock tree.
[frozen]
start  = "build/grouse_mle/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
    "u_background.u_sweep.flush_kind*",
    "u_background.u_sweep.flush_instance*",
    "u_background.u_sweep.flush_spare_none*",
    "u_request.instance_snapshot*",
    "u_request.compare_snapshot*",
    "u_background.u_learn.lk_instance_flushed*",
    "eco1_*_leaf",
    "eco1_clock_trunk_*",
]
reason = "the 49 flip-flops that ECO 1 adds (slot kind, instance and spare_none, request-stage snapshot, and the learn unit's registered instance check of the source record), the seven leaf buffers that clock them at a fanout of 8 at most, and the trunk buffer that drives the five slot leaves from one level up the tree, because the slots' clock source would otherwise drive nine"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
# Set from a count of attempt 3's databases before their route (run 14):
# 2,514 cells added by the patch, placement and sizing stages (2,013 mapped
# cells of patch v3, 340 buffers of the fanout trees, seven leaf buffers, a
# clock trunk buffer, inverters and copies at the taps, and 142 buffers of
# the sizing stage), 3 buffers removed, no released cell resized or moved,
# and 2,983 nets routed again. The repair rounds are allowed what run 10's
# ECO stage took on the released block: 8 cells added, 58 resized and 204
# nets routed again; the 58 moves are allowed too. Run 12's goals were
# counted from patch v1 (2,004 cells, 2,645 nets) and run 13's from patch
# v2 (2,392 cells, 3,038 nets).
[[goal]]
figure = "cells_added"
max    = 2522

[[goal]]
figure = "cells_removed"
max    = 3

[[goal]]
figure = "cells_resized"
max    = 58

[[goal]]
figure = "cells_moved"
max    = 58

[[goal]]
figure = "nets_rerouted"
max    = 3187
