# ============================================================================
# pdn_ring_stop.tcl  --  Ring stop power grid ending in M5 straps
# ============================================================================

# ---------------------------------------------------------------- nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- cell grid
# The M5 straps are the ring stop's supply pins, which the top reaches from
# its M6 straps. M6 stays free over the ring stop, so the top's east-west
# nets can cross the centre column.
define_pdn_grid -name ring_stop -voltage_domains CORE -pins M5
add_pdn_stripe -grid ring_stop -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid ring_stop -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid ring_stop -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid ring_stop -layers {M1 M2}
add_pdn_connect -grid ring_stop -layers {M2 M5}
