# Version 1.3's mending stage: what it changes, piece by piece, and why (runs/23 gives the figures).
# flow/trunk_move.tcl reads mend_moves and mend_line_ends; flow/trunk_draw.tcl reads the rest.

# CELL MOVES
# {cell, its new origin {x y orientation} in um, then each fill cell that makes room and its new
# origin}. A cell moves only where no stack of vias on its pin's own shape, nor a met3 jog from it,
# reaches a free met4 rule track within 2 um of the pin, or where the join that does costs the clock
# more than the stage's timing guard allows. The fill cells change places with the cell, so that every
# row stays filled, and no other cell moves. Distances are from the cell's old origin.
set mend_moves {
    {clock_sabaa_free9 {860.66 677.28 R0}
        {FILLER_220_1798 {856.98 677.28 R0}}}
    {clock_nbbba_gated0 {2069.54 1196.80 MX}
        {FILLER_411_4414 {2078.74 1196.80 MX}}}
    {clock_nbbba_free3 {2068.62 1180.48 MX}
        {FILLER_405_4437 {2067.24 1180.48 MX} FILLER_405_4439 {2068.16 1180.48 MX} FILLER_405_4409 {2077.82 1180.48 MX}
         FILLER_405_4417 {2071.38 1185.92 MX} FILLER_405_4425 {2075.06 1185.92 MX} FILLER_405_4433 {2078.74 1185.92 MX}}}
    {u_adapt.gen_gate[0].u_gate.u_cell_copy16 {816.50 807.84 R0}
        {FILLER_269_1704 {824.78 807.84 R0} FILLER_268_1690 {814.66 810.56 MX}
         FILLER_268_1698 {818.34 810.56 MX} FILLER_268_1706 {822.02 810.56 MX}}}
}
# clock_sabaa_free9, 3.68 um east, the width of the one fill cell beside it (its west neighbour is a
#   logic cell): its A pin lies 0.64 um west of a VPWR met4 strap, with clock_sabaa_free10_net's met4
#   rule wire 1.6 um further west. In place, the join ran 66.6 um round the strap, and the clock
#   transition at clock_sabaa_net's loads rose to 0.393 ns, within the guard's 10 ps of the 0.40 ns
#   limit; east of the strap, the join is 12.8 um.
# clock_nbbba_gated0, 1.84 um west (one fill cell): its A pin lies in the 1.66 um between the met4 rule
#   wire of clock_nbbba_gated1_net and a VPWR strap, where neither a via4 nor a rule wire beyond 2 um
#   of the pin keeps its spacing; moved, the pin lies west of that rule wire.
# clock_nbbba_free3, two rows down (5.44 um) and 2.76 um west: the same channel, and its own row has no
#   fill cell to the west and only 0.92 um to the east. Row 405 is filled from 2059.88 to 2081.50 um,
#   and the cell takes 2068.62 to 2077.82 um there, west of the channel, with the fill cells it
#   displaces moved into its old place and the row's rest.
# u_adapt.gen_gate[0].u_gate.u_cell_copy16, one row down (2.72 um) and 1.84 um east: its CLK pin lies
#   in the 1.66 um between a VPWR strap and clock_sabba_net's met4 rule wire, and its row has 0.46 um
#   of fill to the west and 0.92 um to the east. In row 268 the pin lies east of that rule wire, and a
#   stack on it joins the net's met5 by a 4.8 um met4 run.

# MET5 LINE ENDS
# {net, x of its via4 drop in um, new x in um, the drop's lowest and highest y in um}: the drop (via4,
# met4 and via3) moves to the new track, the met5 run's end with it, and the met3 wire below is
# lengthened to meet it; the 334 um run is not drawn again. The met5 ends of clock_trunk_repeater1_net
# and clock_trunk_repeater2_net stood 2.32 um apart on one track; the first drop moves one met4 track
# (0.92 um) west and the gap becomes 3.24 um, against the rule's 3.2 um. Signal net net26048, whose
# met4 stands within the rule's spacing of the moved drop, is routed again with the trunk held.
set mend_line_ends {
    {clock_trunk_repeater1_net 681.26 680.34 923.0 930.0}
}

# PINS DRAWN AGAIN
# The pins whose access (their net's wire below met4 there) is taken out and drawn again from the
# pin's own shape, as the database names them without escapes: the pins of the moved cells on trunk
# nets, and the pins that 1.2 could not join, where a strap or another net held the stack at the old
# access point, or the net's own wire blocked it (runs/22).
set mend_rebuild_pins {
    clock_naaab/A
    clock_sabaa_free9/A
    clock_sabaa_free9/X
    clock_sabaa_free2/A
    u_adapt.gen_gate[0].u_gate.u_cell_copy16/CLK
    u_adapt.gen_gate[2].u_gate.u_cell_copy34/CLK
    clock_nbbaa_gated4/X
    clock_nbbab_free3/A
    clock_nbbba_gated0/A
    clock_nbbba_gated0/X
    clock_nbbba_free3/A
    clock_nbbba_free3/X
    clock_nbbbb_free3/A
    clock_nbbbb_free3/X
    u_adapt.gen_gate[3].u_gate.u_cell_copy20/CLK
}

# PATH LIMITS
# {net, longest path of one join in um} where the drawing's 150 um does not reach; the guard's
# extraction shows the cost (runs/23). clock_sb_repeater1_net's join is 40 um once notches against
# the net's own wire are judged by the path's self-check, which sees a jog between neighbouring met5
# tracks as one shape (1.2's grid search refused the track beside the part's end, 234 um).
set mend_path_limits {
    clock_nbbbb_net 160
    clock_sb_repeater1_net 240
}

# WIRE TAKEN OUT WITH THE PIECES
# {net {box in um ...}}: each item of the net that lies wholly within a box goes with the net's pieces
# off the rule. clock_sabab_gated1_net's old met5 jog left a via4 and the met4 below it, from the
# clock gate's pin access up to the jog's track, 1.09 um from the straight track: a notch that the
# path's self-check refuses. Kept, the joins went round for 134 and 154 um, and 118 um of that on met4
# hung on the gate's CLK pin before met5 joined it to the driver, an antenna ratio of 480 on met4
# against 400 (run Q's first record run). Taken out, the straight joins stand.
set mend_take_out {
    clock_sabab_gated1_net {{933.0 771.0 935.0 778.0}}
}

# SELF-CHECK
# A gap between two of a path's rectangles that a third one covers is no notch (flow/trunk_draw.tcl).
set mend_notch_cover 1
