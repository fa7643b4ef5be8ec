# The read side of the result FIFO loses the reset of res_last, which then starts unknown.
/if (read_reset) begin/,/end else begin/{
/res_last <= 1'b0;/d
}
