package pie_sram_stats_pkg;

    // enable cycles of each SRAM model, by instance path
    longint unsigned enable_cycles[string];
    longint unsigned write_cycles[string];

endpackage
