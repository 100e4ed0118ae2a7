# expect: FAIL bist window: the window holds ring load 5 (304,121.200 to 304,178.499 ns), which starts March run 1
# The window starts at 304,150 ns, inside the ring_load pulse
# (304,121.2 to 304,171.2 ns) of the load that starts the first March
# run of the bist run.
/^from_ns/s/=.*/= 304150.0/
