# Take cb_valid's reset out of the output unit
/if (!rst_n) begin/,/end else begin/{/^ *cb_valid <= 1'b0;$/d}
