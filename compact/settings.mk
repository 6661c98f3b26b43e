# LAYOUT SETTINGS OF THE COMPACT DERIVATIVE

# Six 32x46 macros hold the segment delay and the stress FIFO. The core is
# sized by doc/spec.rst (compact derivative, outline) for 53% at the start,
# 3:2 with the long side east-west, in whole sites and rows.
# The last hold repair keeps 6 ps in hand, from the correlation of the flow's
# extraction with sign-off's on the first layout run k1: over the worst 300
# hold endpoints at FF sign-off read up to 3.04 ps worse (median 0.62 ps),
# and flow/correlation.py adds 2 ps for endpoints outside the sample.
COMPACT_FLOW := LEVEL_MACROS=fakeram_32x46 CORE_WIDTH_UM=223.02 CORE_HEIGHT_UM=148.77 ECO_HOLD_MARGIN=6
