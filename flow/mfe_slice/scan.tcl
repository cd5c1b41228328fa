# Slice scan flops

source flow/common/session.tcl
source flow/common/scan.tcl

# Swap every flip-flop for its scan twin
scan_swap scan_en {}

save_stage
