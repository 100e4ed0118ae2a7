# expect: FAIL xprop: 0 frames
# The first accept synchronizer stage takes a constant 0, so no accept
# is ever seen. Every output stays known, and only the frame count of
# the check can fail.
/^ *sg13g2_sdfrbp.*u_raw_readout\.u_accept_sync\.meta\$/,/;/ s/\.D([^)]*)/.D(1'b0)/
