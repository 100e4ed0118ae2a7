# expect: FAIL align_miter: aligned differs
s/(ROW_BITS+1)'(ROWS) - (ROW_BITS+1)'(tap_update)/(ROW_BITS+1)'(ROWS - 1) - (ROW_BITS+1)'(tap_update)/
