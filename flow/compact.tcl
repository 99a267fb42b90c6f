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
# Each M5 strap pair's via stacks down to the rails take M4 tracks in every row, and the
# expander's crossbar and the lanes run their buses east on M4 across them. The middle band
# keeps every other pair (10.8 um apart) and the crossbar every fourth (21.6 um), from the pair
# at 55.4 um, so that none stands in the crossbar's densest column at x = 56 to 76 um. With the
# pairs 10.8 um apart over the whole core the static drop reached 2.1% in the bank rows, in
# front of the parking macros and in the match region, against 0.7% over the crossbar.
set m5_sparse_windows {crossbar {4 2} middle_band {2 0}}

# Placement
# The cells fill about 77% of the free rows once repair and the tree are in, so the placer
# spreads them evenly rather than packing the crossbar and the match region to a higher target.
set place_density uniform

# Bank channels
# The channels between the staging macros ended 97% empty in the first layouts, since the delay
# cells need little room on the SRAM inputs. Only a 2 um strip in front of the pins stays
# blocked, and the rest of each channel takes rows of logic.
set bank_channel_blockage 2.0

# Clock tree
# The macro buffers hang on branches of the register tree, which then run late. The tree is
# evened out again after them, so that the drain's port registers stay with the others.
set cts_even_out 1

# Hold
# Hold repair before routing buffers only the endpoints that miss, each up to 5 ps, with the
# kit's delay cells, which give an rx_data port path its 30 to 45 ps in one cell instead of four
# buffers. On the routed and extracted design every endpoint is padded to 2 ps, the room that
# sign-off's own extraction has been seen to take.
set hold_margin 5
set hold_options {-hold_missed_only}
set hold_cells {HB*_ASAP7_75t_L}
set routed_hold_margin 2

# Parking match and stall
# The match fields and read registers of the parking buffer and the stall register stand beside
# the tag macro, out of the middle band that the crossbar crosses.
set tag_logic_patterns {u_parking.* u_scoreboard.stall*}
set tag_logic_size {30.0 24.0}
