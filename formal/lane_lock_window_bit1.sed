# htg_lane_lock, bit 1 of the window count's next value inverted (a survivor of the mutant draw)
/end else if (!locked_q) begin/,/end else begin/s/window_count_q <= '0;/window_count_q <= 6'd2;/
s/window_count_q <= window_count_q + 6'd1;/window_count_q <= (window_count_q + 6'd1) ^ 6'd2;/
