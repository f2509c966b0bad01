# ============================================================================
# ports.sdc   Sample, gaze and APB port delays
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Sample port, west
# ----------------------------------------------------------------------------

# The source forwards clk_smp with the samples, so these budgets count from
# the clk_smp pin rather than from the registers.
set sample_inputs [get_ports {smp_data[*] smp_valid smp_ir_phase smp_frame_start}]

set_input_delay  -clock clk_smp -max 11.0 $sample_inputs
set_input_delay  -clock clk_smp -min  1.0 $sample_inputs
set_output_delay -clock clk_smp -max 11.0 [get_ports smp_ir_gate]
set_output_delay -clock clk_smp -min  0.0 [get_ports smp_ir_gate]

# ----------------------------------------------------------------------------
# Gaze port, east
# ----------------------------------------------------------------------------

set gaze_budget  [expr {0.65 * $::core_period}]
set gaze_outputs [get_ports {gz_valid gz_last gz_data[*]}]
set core_outside [at_mean_arrival core]

set_input_delay  {*}$core_outside -max $gaze_budget [get_ports gz_ready]
set_input_delay  {*}$core_outside -min 0.0          [get_ports gz_ready]
set_output_delay {*}$core_outside -max $gaze_budget $gaze_outputs
set_output_delay {*}$core_outside -min 0.0          $gaze_outputs

# ----------------------------------------------------------------------------
# APB, south
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set apb_outside [at_mean_arrival pclk]

set_input_delay  {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs
