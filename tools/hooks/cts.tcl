# Clock tree stage

# Turn off the repairs against crosstalk, which no limit of the design asks for. The database keeps the
# setting, so the later stages inherit it.
set_signoff_parts -noise_cures 0
