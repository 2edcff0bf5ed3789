# Setup arc of w_addr[3] dropped
/pin("w_addr\[3\]")/,/^    }$/s/timing_type : setup_rising/timing_type : non_seq_setup_rising/
