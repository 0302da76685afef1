# Rehearsal of a metal-only fix, with no change of function: the inverter
# pair of cluster c2r2 is spliced ahead of pin B of _29913_ (the adder of
# accumulator lane 9, bit 17), which lies 22 um south of the pair.
take_spare spare_c2r2_inv_0
take_spare spare_c2r2_inv_1
add_net eco_13103_inverted
add_net eco_13103_restored

move_pin spare_c2r2_inv_0 A _13103_
move_pin spare_c2r2_inv_0 Y eco_13103_inverted
move_pin spare_c2r2_inv_1 A eco_13103_inverted
move_pin spare_c2r2_inv_1 Y eco_13103_restored
move_pin _29913_ B eco_13103_restored
