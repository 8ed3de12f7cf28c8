# Slice partition, layout only: setup held in hand beyond the functional budgets (ps)
# Appended to the functional constraints for the layout flow; sign-off and the views read the
# functional budgets alone.

# Grants
# The grants cross the top's clock tree, some 900 ps long at SS, and its 5% derates on the launch
# reference and on the capture register cost the top far more than the 40 ps channel allowance.
# In layout B16 the hold repair padded the grant paths to 37 ps of hold slack at FF (seven buffers,
# 200 ps at SS), which left them 34 ps of setup here and -22.7 ps in flat timing (T23). With three
# buffers (B15) they had 94 ps, and flat timing met. The layout times the grants 70 ps tighter, so
# that the hold repair stops before their setup runs short.
set_input_delay {*}$outside -max 580 [get_ports grant_*]
