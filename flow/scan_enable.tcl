# SCAN ENABLE TREE
# The flow times the functional mode, whose SDC holds scan_en at 0, and
# repair leaves a held net alone, so the 30,000 scan and clock-gate enable
# pins would stay on one wire. The case is lifted while repair buffers it.
# This runs ahead of the clock tree: after the tree's hold buffers and the
# reordered chains the same repair did not finish in 24 minutes.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

set scan_en [[ord::get_db_block] findNet scan_en]
puts "scan_enable: scan_en now drives [llength [$scan_en getITerms]] pins"
detailed_placement
check_placement -verbose
