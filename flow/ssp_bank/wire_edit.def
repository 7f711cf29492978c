# ============================================================================
# wire_edit.def  --  The bank's metal-only ECO (flow/scripts/wire_edit.tcl)
# ============================================================================
# The bank's detailed route (20 passes, run r024) left one M3 spacing marker:
# net5887 (hold buffer hold5889 to u_lbuf1.u_mem/wdata_in[38]) jogged from M2
# to the free M2 track at y = 76.725 um through a VIA23 at x = 57.681 um,
# under the SRAM's bottom edge, whose M3 enclosure ends 13 nm below the
# macro's M3 obstruction (18 nm needed). Here the net leaves its M4 wire at
# x = 52.101 um, west of the SRAM, on an M3 track that is free from y = 71.34
# to 76.725 um, and takes the same M2 track east to its old route; the detour
# over M5 and the jog under the SRAM are taken off. All other shapes are the
# router's, as in the swap variant's DEF. Database units (1/1000 um).

net net5887
# ---- kept as routed
M4 ( 61322 87804 0 ) ( 63945 * )
M2 ( 63945 84735 ) ( 64161 * )
M3 ( 63945 84735 ) ( * 87804 )
M3 ( 44973 71340 ) ( * 71436 )
M4 ( 41985 71436 ) ( 44973 * )
M3 ( 41985 71325 ) ( * 71436 )
M3 ( 64089 76716 ) ( * 76995 )
M2 ( 64089 76995 ) ( 64161 * )
M3 ( 64161 76995 ) ( * 84735 )
M3 ( 62109 76716 ) ( * 76725 )
M4 ( 62109 76716 ) ( 64089 * )
M3 ( 63945 87804 ) VIA34
M2 ( 63945 84735 ) VIA23
M2 ( 64161 84735 ) VIA23
M3 ( 44973 71340 ) VIA34
M3 ( 44973 71436 ) VIA34
M3 ( 41985 71436 ) VIA34
M1 ( 41985 71325 ) VIA12
M2 ( 41985 71325 ) VIA23
M3 ( 64089 76716 ) VIA34
M2 ( 64089 76995 ) VIA23
M2 ( 64161 76995 ) VIA23
M3 ( 62109 76716 ) VIA34
M2 ( 62109 76725 ) VIA23
M2 ( 41985 71325 ) RECT ( -23 -9 0 9 )
M4 ( 44973 71436 ) RECT ( 20 -12 41 12 )
# ---- changed: M4 ends at x = 52.101 (was 56.556), M3 up to the M2 track,
# ---- which starts at x = 52.101 (was 57.681)
M4 ( 44973 71340 ) ( 52101 * )
M3 ( 52101 71340 ) ( * 76725 )
M2 ( 52101 76725 ) ( 62109 * )
M3 ( 52101 71340 ) VIA34
M2 ( 52101 76725 ) VIA23
