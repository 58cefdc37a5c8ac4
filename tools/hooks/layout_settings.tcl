# Repair at global routing also buffers against crosstalk, which no limit of
# the project asks for; at the top it added 13,568 buffers and overflowed.
set_signoff_parts -noise_cures 0
