# Repair at global routing also buffers against crosstalk, which no limit of
# the project asks for; at the top it added 13,568 buffers and overflowed.
set_signoff_parts -noise_cures 0

# Estimates from the extraction rules. With the kit's per-layer wire values
# the global-route estimate read the top's port hold paths about 22 ps more
# optimistic than the routed extraction, so hold repair fell short. A later
# set_wire_rc outside the platform ends this, so hooks that set wire values
# source this file again afterwards.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules -flow
