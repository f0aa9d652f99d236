# laypnr's own settings, sourced by every layout stage from the clock tree on

# Its repair buffers nets against crosstalk, which no limit of ours asks for; at one top that
# took 17,000 buffers and overflowed the router.
set_signoff_parts -noise_cures 0
