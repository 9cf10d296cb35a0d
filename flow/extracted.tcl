# ============================================================================
# extracted.tcl  Extraction and slack summary for the ECO stage
# ============================================================================

# One set of extraction rules serves both corners.
proc read_extracted {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build/$name.spef
  }
}

# Slack in the session's time unit (ps), and the instance count.
proc slack_line {report label} {
  puts $report [format "%-28s setup %8.1f ps  hold %8.1f ps  setup tns %10.1f ps  instances %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [llength [[ord::get_db_block] getInsts]]]
  flush $report
}
