# LAYOUT SETTINGS OF THE COMPACT DERIVATIVE

# Six 32x46 macros hold the segment delay and the stress FIFO. The core is
# sized by doc/spec.rst (compact derivative, outline) for 53% at the start,
# 3:2 with the long side east-west, in whole sites and rows.
COMPACT_FLOW := LEVEL_MACROS=fakeram_32x46 CORE_WIDTH_UM=213.03 CORE_HEIGHT_UM=142.02
