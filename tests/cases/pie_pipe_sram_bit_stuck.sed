/ \\u_context\.u_ram_lo\.u_ram  *(/,/;$/s/\.wd_in({[^,]*,/.wd_in({1'b1,/
