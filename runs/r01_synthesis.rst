.. ===========================================================================
.. r01_synthesis.rst   First synthesis of the whole block
.. ===========================================================================

====================================
r01: first synthesis, lanes 1 to 3
====================================

The whole RTL at commit 93eac03 was synthesized at the slow corner with the
technology LEF, ideal clocks and wires estimated by fan-out, once for each
value of FIT_LANES. Logic cells leave out buffers, ties and macros, as the
sign-off size check counts them. The counts are given in the following table.

.. table:: Cell counts

   =========  =======  ===========  =========  =====================
   FIT_LANES  Cells    Logic cells  Registers  WNS / TNS (ns)
   =========  =======  ===========  =========  =====================
   1          99,169   92,808       13,618     -1.73 / -1,478
   2          129,813  122,764      16,195     -2.08 / -1,873
   3          161,674  151,407      18,773     -2.15 / -3,046
   =========  =======  ===========  =========  =====================

At two lanes the fitter holds 91,432 logic cells (76% of the block), the
image processor 9,713, the binner 4,779, the APB registers 4,479, the gaze
port 4,052, the front end 4,004, the FIFO 1,956 and the clock control 67.
The planned size was 105,000 cells, of which the architecture gave the
fitter 53,000 at two lanes.

The worst paths were all inside units and are listed below with their slack.

::

   u_fitter.u_ellipse.product[31]          -> lambda_minor[31]     -2.08
   u_fitter.u_ellipse.u_cordic.step[2]     -> z[16]                -2.02
   u_fitter.g_lane[1].u_lane.q4s[1]        -> quartic3_hold[40]    -1.90
   u_image_proc.u_glint_finder.centroid_index[2] -> numerator_y[19] -1.78
   u_fitter.u_divider.bits[109]            -> remainder[29]        -1.67
   u_fitter.u_multiplier.b_reg[39]         -> partial[7][34]       -1.54

The fitter's stages were re-pipelined and the glint centroid path split
after this run. The synthesized netlist was proved equal to the RTL in 43 s.
No clock gate was inferred by synthesis; the 17 that the RTL instantiates
stand. FIT_LANES stays at 2 until the fitter's size after re-pipelining is
known; at one lane the count is nearer the planned size, and the result
latency would still meet its limit.
