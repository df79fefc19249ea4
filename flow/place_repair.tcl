# setup repair at placement, so that the placed timing is judged after the sizing and buffering the tree stage would do anyway
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
