# cause of each late path by register: logic, wire, skew
proc report_path_causes {file} {
  report_failing_paths -format tsv -slack_max 50 -max_count 200 -file $file
}
