# Settings that the placed design does not follow: the check must fail on each group.
dict set pin_sides left {s_axis_* rst_client_n}
dict set pin_sides top [concat [dict get $pin_sides top] clk_client]
set scan_chains 7
set signal_layers {met1 met2 met3 met4 met5}
# a mean scan hop that no placement-order stitching reaches
set scan_hop_mean_limit 1.0
