package pie_sram_stats_pkg;

    // enable cycles of each SRAM model, by instance path
    longint unsigned enable_cycles[string];
    longint unsigned write_cycles[string];

    // words that are not zero, counted again by every model each time count_request changes
    int unsigned nonzero_words[string];
    int          count_request = 0;

endpackage
