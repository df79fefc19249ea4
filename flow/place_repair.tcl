# setup repair at placement, so that the placed timing is judged after the sizing and buffering the tree stage would do anyway
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement

# legalising the repaired cells left 42 endpoints up to 67 ps short on one run, so a second round repairs those
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
