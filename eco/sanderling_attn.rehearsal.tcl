# Rehearsal of a metal-only fix, with no change of function: the inverter
# pair of cluster c10r3 is spliced ahead of pin B1 of _23132_ (the hold path
# of u_centre.u_stream_input.head_value[73]), which lies 22 um south of the
# pair. The other load of _15489_, the first value delay stage, stays.
take_spare spare_c10r3_inv_0
take_spare spare_c10r3_inv_1
add_net eco_15489_inverted
add_net eco_15489_restored

move_pin spare_c10r3_inv_0 A _15489_
move_pin spare_c10r3_inv_0 Y eco_15489_inverted
move_pin spare_c10r3_inv_1 A eco_15489_inverted
move_pin spare_c10r3_inv_1 Y eco_15489_restored
move_pin _23132_ B1 eco_15489_restored
