/if (!cfg_rst_n) begin/,/end else begin/{
  /cfg_err_q <= 1'b0;/d
}
