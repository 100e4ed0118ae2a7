# expect: FAIL bist window: the window holds ring load 5 (305,121.320 to 305,178.579 ns), which starts March run 1
# The window starts at 305,150 ns, inside the ring_load pulse
# (305,121.3 to 305,171.3 ns) of the load that starts the first March
# run of the long-history level's bist run.
/^from_ns/s/=.*/= 305150.0/
