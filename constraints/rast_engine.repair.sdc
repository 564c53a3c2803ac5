# Raster engine, additions for timing repair in the layout

# Shift paths
# Each mode of sign-off holds scan_en, so the functional constraints alone leave the shift paths from
# one scan flop to the next untimed. Repair frees scan_en, so those paths get their hold repaired in
# the same session, and gives it the dispatcher's input budget.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 2.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]
