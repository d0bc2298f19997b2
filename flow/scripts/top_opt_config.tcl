set_opt_config -spend_slack 1 -area_per_period $::env(AREA_PER_PERIOD)
