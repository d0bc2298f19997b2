/ \\u_key_table\.u_copy_tx\.u_ram  *(/,/;$/s/\.addr_in({[^,]*,/.addr_in({1'b0,/
