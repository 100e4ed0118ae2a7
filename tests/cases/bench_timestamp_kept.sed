# expect: after a datapath reset
# A datapath reset clears the last address but not the timestamp, so
# the timestamps run on across it.
/^    end else if (datapath_clear) begin$/,/^    end else begin$/ s/^      timestamp <= '0;/      timestamp <= timestamp;/
