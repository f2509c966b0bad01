.. ===========================================================================
.. README.rst   Table of implementation runs
.. ===========================================================================

====================
Cabourg-ET run table
====================

Each run that decided something has a record in this folder, named after
its identifier. Timing is setup at the slow corner (1.08 V, 125 C) in mode
full, with 5% OCV and 3% uncertainty, and hold at the fast corner; clocks are
ideal before the tree and propagated after it. Overflow is global-route
overflow against the derated capacity. Area is the standard-cell area
without the 14 macros (sign-off's cell area from r06 on). The records of r01
and r03 give the synthesized and the placed area with the macros, so the
table gives those figures less the 1.930 mm2 of the macros. The runs are
listed in the following table.

Runs r01 to r10 were made on an earlier history of this repository whose
commits were not kept, so their netlist identifiers cannot be checked out.
Run r11 rebuilt the layout from the commits of this history on a new
machine and repeated the whole sign-off; its final DEF is identical, byte
for byte, to the layout of r08 to r10 (MD5 0654733b7f634391ec17654527f8077e).

.. table:: Runs

   ===  ========  =====  ============  ==================  ======  ========  ===  ==========
   Run  Netlist   Lanes  Stage         WNS / TNS (ns)      Hold    Overflow  DRC  Area (mm2)
   ===  ========  =====  ============  ==================  ======  ========  ===  ==========
   r01  93eac03   2      synthesis     -2.08 / -1,873      .       .         .    1.86
   r02  stand-in  2      placement     -0.247 / -0.953     .       .         .    .
   r02  stand-in  2      clock tree    -0.974 / -14.03     +0.08   .         .    .
   r02  stand-in  2      global route  -2.117 / -52.03     .       5,652     .    .
   r03  93eac03   2      placement     0.000 / 0.000       .       .         .    2.203
   r03  93eac03   2      clock tree    -0.956 / -26.83     .       .         .    .
   r03  93eac03   2      global route  -1.496 / -7.31      .       2,222     .    .
   r04  14c659d   2      placement     0.000 / 0.000       .       .         .    .
   r04  14c659d   2      clock tree    -0.520 / -3.23      .       .         .    .
   r04  14c659d   2      global route  stopped (GRT-0232)  .       30,011    .    .
   r05  8ab210c   2      global route  0.000 / 0.000       .       3,073     .    .
   r05  8ab210c   2      routed        -0.02 (flow)        .       .         0    .
   r06  58ff065   2      sign-off      -0.482 / .          -0.075  .         0    2.196
   r07  8dc074f   2      sign-off      +0.239 / 0          +0.060  .         .    .
   r08  8dc074f   2      sign-off      +0.239 / 0          +0.060  .         0    2.188
   r09  8dc074f   2      sign-off      +0.239 / 0          +0.060  .         0    2.188
   r10  8dc074f   2      sign-off      +0.239 / 0          +0.060  .         0    2.188
   r11  963583e   2      sign-off      +0.239 / 0          +0.060  .         0    2.188
   r12  1a39057   2      sign-off      +0.239 / 0          +0.060  .         0    2.188
   r13  89d5502   2      release       +0.239 / 0          +0.060  .         0    2.188
   r14  147a06d   2      ECO           +0.229 / 0          +0.060  .         0    .
   r15  b6cd02f   2      release 1.1   +0.229 / 0          +0.060  .         0    2.189
   r16  4d84ee9   2      sign-off      +0.229 / 0          +0.060  .         0    2.189
   r17  f191ede   2      power         .                   .       .         .    .
   r18  trial     2      clock tree    .                   .       .         .    .
   r19  810fe95   2      sign-off      -0.014 / -0.014     .       .         0    .
   r20  8a037d0   2      sign-off      -0.114 / -0.243     +0.087  .         0    2.209
   r21  242a9ce   2      sign-off      +0.402 / 0          +0.056  .         0    2.241
   r22  242a9ce   2      release 2.1   +0.402 / 0          +0.056  .         0    2.241
   r22  trial     2      margin trial  +0.234 / 0          +0.078  .         .    2.264
   r23  242a9ce   2      extra DRC     .                   .       .         .    .
   r24  c03ca9e   2      base 2.2      +0.163 / 0          +0.086  2,191     0    .
   r25  eco22     2      ECO 2.2       .                   .       2,191     0    .
   r26  252e9f4   2      trial 1       +0.148 / 0          +0.099  1,054     0    .
   r26  230d720   2      trial 3       +0.279 / 0          +0.108  2,007     0    .
   r26  230d720   2      release 2.2   +0.327 / 0          +0.108  2,007     0    2.307
   r27  de11110   2      trial 3       -0.032 / .          .       .         0    .
   r27  de11110   2      trial 6       -0.509 / .          +0.101  .         0    .
   r27  de11110   2      release 2.2   +0.156 / 0          +0.092  1,978     0    2.236
   ===  ========  =====  ============  ==================  ======  ========  ===  ==========
