# expect: FAIL eco cells: \u_core.u_trigger_output.trig_count_major[0]$_DFF_PN0_/D lost
/trig_count_major\[0\]\$_DFF_PN0_ *(/,/);/s/\.D([^)]*)/.D(\\u_core.u_trigger_output.trig_count_major[0] )/
