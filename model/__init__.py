# ============================================================================
# __init__.py
# Bit-exact reference model of Loches-IRC
# ============================================================================

from model.loches import LochesIrc, Result
