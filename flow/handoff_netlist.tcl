# ============================================================================
# handoff_netlist.tcl   Netlist of the final layout with its diodes
# ============================================================================

foreach name { HANDOFF_DB HANDOFF_NETLIST } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
read_db $::env(HANDOFF_DB)

# Only masters without a signal pin are left out (fillers). The antenna
# diodes stay, because they load signal nets and the parasitics name them.
set left_out {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] eq "SIGNAL" } {
        set signal 1
      }
    }
    if { !$signal && [string match CORE* [$master getType]] } {
      lappend left_out [$master getName]
    }
  }
}
puts "handoff-netlist: [llength $left_out] masters left out: [lsort $left_out]"
write_verilog -remove_cells $left_out $::env(HANDOFF_NETLIST)
