# ROUTING SETTINGS
# Detailed routing starts only from a global route whose worst setup slack
# is no more than this far below zero. Extracted wires on ASAP7 have timed
# better than the global route's estimate, so a small miss is left to them.
set route_min_slack_ps -30

# Extracted, operand select nets in the butterfly read up to 341 ps of slew
# against the 320 ps limit (98 loads under one BUFx10, 51 under one BUFx6f),
# where the global route's estimate gave 254 ps. Slew is therefore repaired
# once more, with a margin, on the final global route.
set slew_margin_pct 30

# Detailed routing takes most of the flow's time, so it runs on eight
# threads, a fixed count so that runs repeat.
set_thread_count 8
