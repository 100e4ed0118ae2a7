# expect: unknown trig
# The reset pin of the trig[0] output register is tied off, so the
# register stays unknown until its first launch after reset.
/^ *sg13g2_sdfrbp.*u_trigger_output\.trig\[0\]\$/,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
