# ============================================================================
# repair_options.tcl
# Place-and-route options of the hold repair
# ============================================================================

# laypnr's repair_timing also pads ends that meet the hold margin narrowly.
# Only the ends that miss it are repaired here. On the same routed layout the
# 715 ends that missed took 2,024 buffers in run r15 and 3,937 with the
# padding in run r15c.
set hold_repair_options {-hold_missed_only}
