# Power grid

# Supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard-cell rails and the mesh, M9 straps as the block pins. The M5 and M6 straps stand every
# 10.8 um, because at 5.4 um the rail via stacks under the M5 straps took enough horizontal tracks to
# overflow global routing in the south centre.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
# Gap between the VDD and VSS straps of a pair, which a trial can widen to split the pairs
set m5_spacing 0.072
if {[info exists ::env(M5_STRAP_SPACING)]} {
  set m5_spacing $::env(M5_STRAP_SPACING)
}
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing $m5_spacing -pitch {10.8} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {10.8} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.480} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {3.8} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {3.8} -pitch {10.8} -offset {2.0}

# Via stacks. V6 and V8 arrays take wider cut pitches, since the default arrays break the cut spacing rules.
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114}

# Tag SRAM: its own M5 straps, where the mesh's 10.8 um pitch leaves one strap pair across it
if {[info exists ::env(TAG_SRAM_STRAP_PITCH)]} {
  define_pdn_grid -name {tag_sram} -voltage_domains {CORE} -macro -cells {fakeram7_128x64} -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid {tag_sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch $::env(TAG_SRAM_STRAP_PITCH) -offset {1.0}
  add_pdn_connect -grid {tag_sram} -layers {M4 M5}
  add_pdn_connect -grid {tag_sram} -layers {M5 M6}
}

# Macros: their M4 supply bars meet the M5 straps that run over them
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid {sram} -layers {M4 M5}
