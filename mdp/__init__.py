# ============================================================================
# __init__.py : planigale-mdp reference model package
# ============================================================================

# Submodules are imported by name (mdp.model, mdp.book) so that
# "python3 -m mdp.model" and "python3 -m mdp.encoder" run without a warning.
__all__ = ["book", "crc", "encoder", "fast", "frames", "link", "mgmt", "model",
           "record", "templates"]
