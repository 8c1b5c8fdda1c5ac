# htg_lane_lock, bit 0 of the window count's next value inverted, which halves the window
/end else if (!locked_q) begin/,/end else begin/s/window_count_q <= '0;/window_count_q <= 6'd1;/
s/window_count_q <= window_count_q + 6'd1;/window_count_q <= (window_count_q + 6'd1) ^ 6'd1;/
