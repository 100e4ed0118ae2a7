# expect: FAIL bist_accept
# A BIST start no longer waits for a pending frame, so an accept seen
# in the cycles before the start loses its frame to the run.
/assign begin_run/ s/~frame_active/~1'b0/
