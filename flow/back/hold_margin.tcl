# Hold margin of the clock tree stage's repair

# Repair hold to 8 ps, not the 20 ps of the flow's settings
# Sign-off read hold within 6 ps of the flow on other blocks. At 20 ps,
# 29,353 endpoints, nearly every scan input behind its neighbour's QN,
# asked for a buffer each.
set ::env(HOLD_SLACK_MARGIN) 8
