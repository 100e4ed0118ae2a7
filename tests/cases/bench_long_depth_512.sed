# expect: BENCH FAIL
# The long level keeps ctc_chip's 9 address bits: its buffers hold 512
# vectors and its lookback field is 9 bits wide.
/^`ifdef CTC_LONG/,/^`else/ s/ADDR_BITS     = 10;/ADDR_BITS     = 9;/
