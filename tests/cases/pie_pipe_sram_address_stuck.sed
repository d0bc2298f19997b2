/ \\u_context\.u_ram_hi\.u_ram  *(/,/;$/s/\.addr_in({[^,]*,/.addr_in({1'b0,/
