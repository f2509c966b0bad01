# ============================================================================
# tapcell_post.tcl   Fixed cells placed once the rows are cut
# ============================================================================

# The spare islands come after the capture registers and keep clear of them.
# Each script runs in a scope of its own, since both name their geometry
# alike.
set flow [file dirname [info script]]
foreach script { capture.tcl spares.tcl } {
  apply { { path } { source $path } } [file join $flow $script]
}
