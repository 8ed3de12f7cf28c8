# Top level, layout only: setup held in hand beyond the functional budgets (ps)
# Appended to the functional constraints for the layout flow; sign-off and the project's checks read
# the functional budgets alone.

# Credit port
# credit_init gates every credit output and also clears the whole credit manager, so the path from
# its flop to the pins runs through that net's buffer tree. Flat timing takes the port budgets from
# another register's clock arrival than the top's own timing does, and read these paths 19 ps worse
# (run R34: +14.5 ps in the top's own timing, -4.5 ps flat). The layout times them 30 ps tighter.
set_output_delay {*}$core_outside -max 480 [get_ports credit_*]
