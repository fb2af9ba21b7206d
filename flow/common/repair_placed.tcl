# Setup repair after placement

# Rebuild for timing the buffer chains that repair_design strings along long rows of pins,
# such as an SRAM's write mask, while the cells can still move in detailed placement.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
