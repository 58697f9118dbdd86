# EXTRACTED PARASITICS
# The kit has one set of extraction rules, so one SPEF serves both corners.
# The placement estimate comes first and the SPEF over it: every routed net
# is then timed on its extraction, and a net that the repair makes or
# changes is estimated from placement. Without the estimate the repair took
# such nets as wires without load (EST-0027) and drove 41 to 49 fF of wire
# over an engine with x2 buffers (release top; the estimate first gave
# -234.8 ps after the slew repair, against -269.2 ps on the route).
proc read_extracted {name} {
  global out_dir corners platform
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  foreach corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $out_dir/$name.spef
  }
}
