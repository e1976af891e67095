# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# The top's own cells take rails on M1 and M2 and stripes on M5. M6 and M7
# stay free for the lane buses that enter the spine and run up it, so M5 joins
# M8 directly, with at most two rows of cuts to keep the via stacks narrow.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stack's V6 arrays stood at pdngen's default pitch, 0.066 um (0.034 um
# between 0.032 um cuts), against the rule's 0.045 um: sign-off DRC of the
# rebuild at d2ef258 counted 1,496 of them (V6.S.1-2-3). At 0.08 um two
# cuts still fit the 0.12 um stripe.
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are M6 straps. Over each partition a 0.288 um M7 strap
# runs under the middle of each M9 strap and joins the partition's M6 pins
# and the M8 straps, which the M9 straps land on. A stack from M9 straight
# down to M6 took the M9 strap's full 1.6 um of M7 at every M6 pin, 30% of
# the M7 tracks that the grant and update buses cross the partitions on;
# the narrow straps take about 7%.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cram_replica cram_alloc} -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.656
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}
