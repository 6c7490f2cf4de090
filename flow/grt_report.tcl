# ------------------------------------------------------------------
#  grt_report.tcl    timing of the legalized global-route database
# ------------------------------------------------------------------

# The stage's repair reports its slack before legalization. These
# figures are taken on the database that detailed routing reads.
estimate_parasitics -global_routing
puts "grt final: worst setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts "grt final: worst hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
report_tns -digits 3
foreach scene [sta::scenes] {
    puts "grt final: scene $scene"
    report_checks -path_delay min_max -scenes $scene -format slack_only -digits 3
}
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {capacitance slew fanout}
