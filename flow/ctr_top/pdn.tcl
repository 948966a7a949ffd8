source $::env(FLOW_LIB)/hier.tcl

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# hub, spine and strips
# M5 and M6 feed the rails wherever the top has rows, and M8 and M9 run over the whole die,
# partitions included. The stacked vias from M5 to M8 and from M8 to M9 take the cut pitches
# that the rule deck needs above M6.
# M8 pairs repeat every 8.64 um, the strip's height, VDD from 2.3 to 3.5 um and VSS from 4.3 to
# 5.5 um above each multiple of 8.64 um, so both strips hold a pair clear of the partitions'
# outer edges. Both lie between the M6 pairs, since pdngen drops a stacked via from M5 to M8
# whose M6 landing would overlap an M6 strap: with M8 straps over M6 straps, the top's rows had
# no via from M5 to M8 at all. At a pitch of
# 17.28 um a VDD strap straddled each of those edges, and its stacked via stretched the M5 straps
# to within 96 nm of the partitions' rows of feed pins on M5, which lie 0.24 to 0.38 um apart:
# all 213 violations that the top's detailed routing left lay there, 209 of them on M5.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M8 -width 1.2 -spacing 0.8 -pitch 8.64 -offset 2.36 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 17.28 -offset 4.32
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Four rows of cuts keep the stack's M6 landing 0.29 um tall: with the strap's full width the
# landings broke the deck's 0.64 um limit on a vertical M6 shape (M6.W.2).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# Each partition brings its supply up to M7 straps, which the M8 straps cross.
define_pdn_grid -name partition -macro -cells $::env(HARD_BLOCKS) -voltage_domains CORE
add_pdn_connect -grid partition -layers {M7 M8}
