# ---------------------------------------------------------------------------
# ntn_sync_engine.frozen_a.toml : revision A is the start, nothing is frozen
# ---------------------------------------------------------------------------
