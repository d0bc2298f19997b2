0,/out_valid <= 1'b0;/s//out_valid <= out_valid;/
