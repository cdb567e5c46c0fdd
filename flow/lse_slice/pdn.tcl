# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 meet M7 straps through via stacks, and M8 and M9 carry the current to the
# block pins on M9. M3 to M6 stay free for signals apart from the stacks.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.672 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.8 -offset 3.0

# The M1 and M2 rails meet through a V1 cut every 0.54 um (two sites' worth of rail between
# cuts carries a few microamperes). At pdngen's default, a cut on every 0.036 um track, the rails
# held 3.7 million cuts, which every worker of the detailed router loads: on run M's global route
# the router's first pass over a third of the die took 8 min 31 s at this pitch against
# 10 min 31 s, and 18.1 GB against 27.7 GB, with the same markers (runs/route_time.rst).
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the default pitch break the deck's spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAMs have their rails on M4 across their full width, and the M7 straps cross them.
define_pdn_grid -name sram -macro -cells $macro_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M7}

pdngen
