# ============================================================================
# ports_shift.sdc   Port delays of mode shift
# ============================================================================

source /opt/signoff/sdc.tcl

# In test mode the tester drives every input and reads every output against
# scan_clk. The functional clock ports are blocked by the test muxes.
set shift_budget  [expr {0.5 * 40.0}]
set scan_outside  [at_mean_arrival scan_clk]
set shift_inputs  [get_ports {
  smp_data[*] smp_valid smp_ir_phase smp_frame_start
  gz_ready
  apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
  scan_in[*]
}]
set shift_outputs [get_ports {
  smp_ir_gate
  gz_valid gz_last gz_data[*]
  apb_prdata[*] apb_pready apb_pslverr apb_irq
  scan_out[*]
}]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set_input_delay  {*}$scan_outside -max $shift_budget $shift_inputs
set_input_delay  {*}$scan_outside -min 0.0           $shift_inputs

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

set_output_delay {*}$scan_outside -max $shift_budget $shift_outputs
set_output_delay {*}$scan_outside -min 0.0           $shift_outputs
