# ============================================================================
# wire_edit.def  --  The bank's metal-only ECO (flow/scripts/wire_edit.tcl)
# ============================================================================
# The bank's detailed route (20 passes, run r024) left one M3 spacing marker:
# net5887 (hold buffer hold5889 to u_lbuf1.u_mem/wdata_in[38], an M4 pin on
# the SRAM's east edge) jogged from M2 to M2 track y = 76.725 um through a
# VIA23 under the SRAM's bottom edge, whose M3 enclosure ends 13 nm below the
# macro's M3 obstruction (18 nm needed). The two line buffer SRAMs u_lbuf0
# and u_lbuf1 abut, so no via on that track below either of them is legal;
# a first edit (run r025) moved the via under u_lbuf0 and met the same rule.
#
# The channel east of u_lbuf1 is entered from the south only through the
# band y = 73 to 77 um, which the data pins of u_lbuf1 and u_lbuf2 fill on
# M2 to M5. flow/scripts/track_search.py, run on the shapes of the swap
# variant (flow/scripts/track_shapes.tcl, window x = 30 to 72.1 um, y = 64
# to 105.84 um), found no path through that band that keeps the spacing,
# end-of-line and corner rules. The lines marked "new" below are its output
# for the window x = 34 to 72 um, y = 66 to 105.8 um (command in the
# comment): the net climbs on M5 over u_lbuf0, whose obstructions stop at
# M4, runs east on M4 track y = 104.844 um above both SRAMs, and comes down
# on M5 track x = 61.344 um just east of u_lbuf1 to the M4 stub into the
# pin. About 70 um of wire (36 um before). All other shapes are the
# router's, as in the swap variant's DEF. Database units (1/1000 um).
#
# make bank-track-search prints the new lines again from the swap variant.

net net5887
# ---- kept as routed: hold buffer output
M3 ( 41985 71325 ) ( * 71436 )
M1 ( 41985 71325 ) VIA12
M2 ( 41985 71325 ) VIA23
M3 ( 41985 71436 ) VIA34
M2 ( 41985 71325 ) RECT ( -23 -9 0 9 )
M4 ( 41985 71436 ) ( 43968 * )
# ---- kept as routed: the start of the M4 stub into the SRAM pin
M4 ( 61322 87804 0 ) ( 61344 * )
# ---- new
# track_search.py: net5887 from M4:41985-44973:71436 to M3:63945:87804,M4:61322-63945:87804, window 34000,66000,72000,105800, margin 0 nm
M4 ( 43968 71436 ) VIA45
M5 ( 43968 71436 ) ( * 74700 )
M4 ( 43968 74700 ) VIA45
M4 ( 43968 74700 ) ( 46704 * )
M4 ( 46704 74700 ) VIA45
M5 ( 46704 74700 ) ( * 104844 )
M4 ( 46704 104844 ) VIA45
M4 ( 46704 104844 ) ( 61344 * )
M4 ( 61344 104844 ) VIA45
M5 ( 61344 104844 ) ( * 87804 )
M4 ( 61344 87804 ) VIA45
M4 ( 61344 87804 ) ( 61392 * )
