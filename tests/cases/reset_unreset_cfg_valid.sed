# Drop the reset of the configuration unit's output valid
/if (!rst_n) begin/,/end else begin/{
/^      out_valid <= 1'b0;$/d
}
