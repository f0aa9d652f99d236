# laypnr's own settings, sourced by every layout stage from the clock tree on

# Its repair buffers nets against crosstalk, which no limit of ours asks for; at one top that
# took 17,000 buffers and overflowed the router.
set_signoff_parts -noise_cures 0

# Layers that the router keeps given nets to, for an ECO that changes as few masks as it can
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Its hold repair also pads ends that already meet the margin, which took 900 buffers where 124
# ends missed it; only the ends that miss the margin are repaired.
proc repair_hold {hold_margin setup_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
}
