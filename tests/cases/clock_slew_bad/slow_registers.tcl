# ---------------------------------------------------------------------------
# slow_registers.tcl: lane register clock pins at 100 ps
# ---------------------------------------------------------------------------

# The kit's flop clock pins allow 320 ps, so only the typical limit fails
set_assigned_transition 100 [all_registers -clock_pins]
