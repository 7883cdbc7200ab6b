# laypnr's repair settings for the top, kept in the database from the clock tree on
# At the default effort the repair at global route gave up on the far columns' broadcast and the monitors'
# read-back as out of reach (RSZ-9960) and stopped 90 ps short.
set_opt_config -effort high -close_reachable 1 -area_per_period 20

# Hold repair pads only the ends that miss the hold margin. By default it also kept slack in hand at ends that
# met the margin, and at global route put 3,029 hold buffers where 243 served the ends that missed.
set ::hold_repair_args {-hold_missed_only}
