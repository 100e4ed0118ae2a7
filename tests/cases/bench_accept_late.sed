# expect: event vector
# A third accept synchronizer stage: the chip takes every accept one
# clk cycle late, with a window and event timestamp that agree.
/^  logic accept_last;/a\  logic accept_late;
s/^      accept_last <= 1'b0;/      accept_late <= 1'b0;\n      accept_last <= 1'b0;/
s/^      accept_last <= accept_sync;/      accept_late <= accept_sync;\n      accept_last <= accept_late;/
s/^  assign accept_edge = accept_sync & ~accept_last;/  assign accept_edge = accept_late \& ~accept_last;/
