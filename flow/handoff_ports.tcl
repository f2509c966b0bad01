# ============================================================================
# handoff_ports.tcl   Port arcs of the loaded design
# ============================================================================

# Writes the arrivals at each output in PORTS and the worst path to each
# endpoint of each input into the folder OUT, for scripts/handoff_check.py.
# with_output_to_variable runs its script at the global level, so each
# report goes to it as a command list.
proc write_port_arcs { ports out } {
  set arrivals [open $out/arrivals.txt w]
  set checks [open $out/inputs.json w]
  foreach port [get_ports $ports] {
    set name [get_full_name $port]
    if { [get_property $port direction] eq "output" } {
      with_output_to_variable text [list report_arrival -digits 6 $port]
      puts $arrivals "$name $text"
      continue
    }
    foreach side { max min } {
      with_output_to_variable text [list report_checks -from $port -path_delay $side \
        -group_path_count 100 -endpoint_path_count 1 -digits 6 -format json]
      puts $checks $text
    }
  }
  close $arrivals
  close $checks
}
