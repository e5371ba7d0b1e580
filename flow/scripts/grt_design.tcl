# Design repair after hold padding

# Repair slew and capacitance again, with a margin, because hold padding after the flow's design
# repair lengthens nets: the 893 MHz shard's write-data net to three context memories reached
# 322 ps at a hold buffer on its far end, against the 320 ps limit, after extraction. Then pad
# hold where the repair took it.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(GRT_DESIGN_MARGIN) -cap_margin $::env(GRT_DESIGN_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_design.rpt
estimate_parasitics -global_routing
source $::env(LAYOUT_SCRIPTS)/stage_report.tcl
