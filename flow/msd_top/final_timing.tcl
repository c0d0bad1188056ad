# Slack at each corner from its own reading of the parasitics
# The report above reads the SPEF once for both corners, which leaves the
# fast corner's hold a few picoseconds off the sign-off figure.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  puts "Corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
