# ============================================================================
# pdn_bank.tcl  --  Bank power grid ending in M5 straps
# ============================================================================

# ---------------------------------------------------------------- nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- cell grid
# The M5 straps are the bank's supply pins, which the top reaches from M6.
define_pdn_grid -name bank -voltage_domains CORE -pins M5
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}

# ---------------------------------------------------------------- SRAM
# The macros' supply rails are horizontal M4 bars under the cell grid's M5
# straps, which cross every macro at least once.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid sram -layers {M4 M5}
