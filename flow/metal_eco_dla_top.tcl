# Top level settings of the metal-only ECO

# Routing of the changed nets
# The fix stays on M2 to M4, so that every mask from V4 up is held.
set metal_eco_layers M2-M4
