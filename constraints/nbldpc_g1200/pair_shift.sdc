# PAIR OF THE 1.2 GHZ GRADE, SCAN SHIFT
# Shift runs at 100 MHz in both grades and names no core period, so the pair's shift constraints serve as they are.
source constraints/nbldpc_pair_shift.sdc
