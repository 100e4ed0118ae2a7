# file: rtl/raw_readout.sv
# The lookback is padded by two bits again, as in release 1.4, which
# makes it 12 bits against the 11-bit written count of the long level.
s/written_count < (COUNT_BITS'(lookback_used) +/written_count < ({2'b00, lookback} +/
