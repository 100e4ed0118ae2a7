# expect: FAIL bist window: the window holds ring load 5 (303,803.260 to 303,852.506 ns), which starts March run 1
# The window starts at 303,830 ns, inside the ring_load pulse
# (303,803.3 to 303,853.3 ns) of the load that starts the first March
# run of the fast grade's bist run at 7.143 ns.
/^from_ns/s/=.*/= 303830.0/
