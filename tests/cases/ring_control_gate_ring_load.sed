# expect: FAIL ring_gates: control shift_reg differs from release 1.3
# The control segment's shift gates close on every load, the accepted
# one included, so the status readback is never captured.
/assign shift_enable/ s/!ring_load || load_accept/!ring_load/
