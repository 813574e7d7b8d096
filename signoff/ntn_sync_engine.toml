# ---------------------------------------------------------------------------
# ntn_sync_engine.toml : sign-off configuration of the engine
# ---------------------------------------------------------------------------
include = "signoff/ntn_sync_engine.limits.toml"
name    = "ntn_sync_engine-$revision"
design  = "design.json"

[vars]
revision = "a"

[files]
synth = "build/synth/ntn_sync_engine.v"
odb   = "build/$revision/final.odb"
gds   = "build/$revision/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan added after synthesis
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout; the RTL only declares the ports"
