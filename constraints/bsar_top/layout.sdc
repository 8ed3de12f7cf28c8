# Top level, layout only: setup held in hand beyond the functional budgets (ps)
# Appended to the functional constraints for the layout flow; sign-off and the project's checks read
# the functional budgets alone.

# Credit port
# credit_init gates every credit output and also clears the whole credit manager, so its flop sits
# among the counters, some 90 um from the credit pins, and the path to the pins runs through that
# net's buffer tree. Flat timing takes the port budgets from another register's clock arrival than
# the top's own timing does, and read these paths at -4.5 ps in run R34 (the top's own +14.5 ps). A
# 30 ps margin left -2.7 ps. With 100 ps the placement and repair move and size the flop toward the
# pins, and flat timing reads +19.8 ps (R35 layout).
set_output_delay {*}$core_outside -max 550 [get_ports credit_*]
