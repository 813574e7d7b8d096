# ---------------------------------------------------------------------------
# ntn_sync_engine.toml : sign-off configuration of the frozen design
# ---------------------------------------------------------------------------
# Release 1.0, as the tree's RTL and flow build it. Revision B is frozen
# against revision A. The hand-off views in views/ are those of the latest
# change, so their rebuilt check is in that change's configuration.
include = ["signoff/ntn_sync_engine.limits.toml", "signoff/ntn_sync_engine.common.toml",
           "signoff/ntn_sync_engine.feed_$revision.toml", "signoff/ntn_sync_engine.frozen_$revision.toml"]
name    = "ntn_sync_engine-$revision"
design  = "design.json"

[vars]
revision = "a"

[files]
synth = "build/synth/ntn_sync_engine.v"
odb   = "build/$revision/final.odb"
gds   = "build/$revision/final.gds"
