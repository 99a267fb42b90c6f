# Compact derivative: settings that differ from release 1.0

# Outline
# The largest core of whole rows and sites, about 3:2, whose die stays within the
# specification's 26,560 um2 for the derivative: 484 rows and 3,662 sites give a core of
# 197.748 x 130.68 um and a die of 199.908 x 132.84 um (26,556 um2).
set core_rows 484
set core_sites 3662
set core_utilization 0.725

# Zones
# The east zone is eight bank pitches of the macro and the least channel, and the west zone
# takes what is left of the core.
set west_zone_width {}

# Power grid
# M5 strap pairs every 10.8 um instead of 5.4. Each pair's via stacks down to the rails take M4
# tracks in every row, and the crossbar between the expander and the scoreboard runs its 512
# bits east on M4 across them.
set m5_strap {0.12 0.072 10.8 0.300}

# Placement
set place_density 0.80

# Parking match and stall
# The match fields and read registers of the parking buffer and the stall register stand beside
# the tag macro, out of the middle band that the crossbar crosses.
set tag_logic_patterns {u_parking.* u_scoreboard.stall*}
set tag_logic_size {30.0 24.0}
