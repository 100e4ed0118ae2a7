# file: rtl/buffer_writer.sv
# The full value of the written count is cast to 10 bits again, as in
# release 1.4, which gives 0 on the long level.
s/= COUNT_BITS'(1 << ADDR_BITS);/= 10'(1 << ADDR_BITS);/
