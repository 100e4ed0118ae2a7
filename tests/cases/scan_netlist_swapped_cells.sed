# expect: FAIL scan
# The two trigger output flops trade instance names, as if they stood
# in each other's place in the chain.
/^ *sg13g2_sdfrbp/ {
  s/u_trigger_output\.trig\[0\]\$/SWAPPED_CELL/
  s/u_trigger_output\.trig\[1\]\$/u_trigger_output.trig[0]$/
  s/SWAPPED_CELL/u_trigger_output.trig[1]$/
}
