3520d197b620add835c9b7b9d21973b4  constraints/clocks.sdc
0ce664263a6a8e205c694d20ac9afe53  constraints/clocks_full.sdc
904f2cfe24d60371404682ce26416f08  constraints/clocks_low.sdc
71fc75f716724fe8514c7249fc035e8b  constraints/clocks_shift.sdc
44721ec3363ba93d30a143ee4f063253  constraints/common.sdc
7624ceccde9571ebddb1e5e95c86ec47  constraints/crossings.sdc
ec2a21ca7472d6d9f67d1f4786785cf9  constraints/flow.sdc
81d0ba43e585ba7cb99fdcb2404bc1f0  constraints/ports.sdc
4bf495382a22bd8a112c67d16e4028a4  constraints/ports_shift.sdc
78d32331bb6a23bea0560c1cc9b43d26  constraints/resets.sdc
f82454167b6758557f4d2792f5e73592  design.json
ab607fe79657526da79417cae1a3a8b0  flow/README.rst
d664444a6aa2013ea0bd8763acbb19a8  flow/capture.tcl
13108ad053b84677cbeedf9d8d53035e  flow/config.mk
c8ce6c4c27192a6d92784eda5997728b  flow/cts_post.tcl
748e7d891ddb0dd02aaeea6540fe95fa  flow/cts_pre.tcl
e0a93f053f8455131e822d34cd254abc  flow/fences.tcl
b8d9c9bd70460dc67987f5702e2d7cc3  flow/floorplan.tcl
89b8ae519f741a56eb7861bb8e48337f  flow/geometry.tcl
9c3ce0758369bc343866057063f8d6b7  flow/handoff_abstract.tcl
0061204f9d8286d5ca7a4e16f86dfc26  flow/handoff_libraries.tcl
7d611ecf4b4889341a3747a7a9bf3604  flow/handoff_model.tcl
47e0d8d0e8186cf7456b7e942d557b6a  flow/handoff_netlist.tcl
e0e53de651bf7982bb2f775e7c50f2e2  flow/handoff_port_nets.tcl
4294ce4ce1c9bb83841ff1a06c295a7d  flow/handoff_ports.tcl
832a8a33d9b432e642ed21cf7220f5be  flow/handoff_sdc.tcl
41aedfa5fecb484576434a7c4101bda6  flow/handoff_timing.tcl
600b879e3fa3f2d8921c24711c7cc54a  flow/handoff_view_timing.tcl
0dd04aca3c5cae8927520195a83790e0  flow/macros.tcl
a82d889abfc8d179293e9f7f20f74d24  flow/pdn.tcl
c720e90f74de15700d664e3b2cd76f62  flow/pins.tcl
5c54fe3804eb3d5d3b5a8887f10f81f6  flow/place_post.tcl
228f3691fa4aaa2a04e80d7cff3c7a40  flow/route.tcl
d1298b0b9d62bd6b6155ce75f7abf57c  flow/scan_stitch.tcl
cd8d8e7ca39eba23507ad96b54892582  flow/scan_swap.tcl
738a54b727e49440829d8578e5959f2d  flow/timing.tcl
6c1160c7264dd34a24635c7393824f19  flow/tracks.tcl
21d4765c9dc0a9b2e4369a9e951682fd  rtl/apb_regs.sv
9b86fbfbc8e429df7b5b4a62f7c26f6d  rtl/bin_update.sv
b30b07abbaec453153b80a1a02487e48  rtl/binner.sv
c5ba75f4bf1ccbb21642579a53143372  rtl/binner_image.sv
416b8b2f5e522ffdb95cceca603e8953  rtl/cabourg_et.sv
53301c4187f1338fa0c4f471f42e33da  rtl/cabourg_pkg.sv
bf061fe640f0c243d39032b98d40cb73  rtl/clock_buffer.sv
a333b591c5ee227e912f003198532ea9  rtl/clock_ctrl.sv
d80e8007146d730d7509ed157126a3eb  rtl/clock_enable_gate.sv
12939b789347df0ee196003c10bc4233  rtl/clock_gate.sv
e7e545e80eb3b1ec8a278bbc9970f7dc  rtl/clock_mux.sv
825f8ee2fe8ab44b16d71373f7fb295d  rtl/clock_or.sv
2a6544ef5b88fb4f1de20416326ff48e  rtl/clock_switch.sv
04dc1b01d56b6695947e0d3679e8ca87  rtl/config_shadow.sv
8887ab85fa2a15ce5e64199b6658788a  rtl/debug_bridge.sv
471f5656186686f93230262b04244d34  rtl/edge_finder.sv
68318bbf86073576f8a4bd7fdbd62859  rtl/edge_list.sv
6d5ec2786ed3bb902895a8965473561a  rtl/fifo_gray_pointer.sv
f23ced37e84bef20ecfa48f3bebc2147  rtl/fit_cordic.sv
fff79a5c2aeb45c35065c345bc014cd3  rtl/fit_divider.sv
881519a25ecb1f16de1969f652b57d37  rtl/fit_ellipse.sv
4e161cbebdba0388765bdad9fd6f16e1  rtl/fit_isqrt.sv
aa20ac43b1225d5442e93c862fad170d  rtl/fit_lane.sv
b1a3e8c32e24372e23bc39b1179f1ab3  rtl/fit_multiplier.sv
dbaef0ba14d54ea2cdabc26a3e5b2194  rtl/fit_solver.sv
1116050ca0f200ad3117ab3f6b8dc9b9  rtl/fitter.sv
3017c1f8066d77fc1a2b193bf1341ce7  rtl/gaze_tx.sv
401215d782f94bf063bb70170fb285eb  rtl/glint_finder.sv
d797ac16337ce84fb554b3745c186d9f  rtl/image_proc.sv
8e98e767df694bc9ff7b8fe3e92eb67d  rtl/mean_divider.sv
9e695f2feb956dafeccde70fc59fd31a  rtl/pulse_sync.sv
426858d8d3ae3e820431becae74bca3e  rtl/reset_sync.sv
96a9de219f4491cc5bc6331dd6bc7bc5  rtl/smp_fifo.sv
4900f4785f767de35c1ea241600c06d1  rtl/smp_frontend.sv
ee8b4403ceb90806a17d89a50c145308  rtl/sram_256x32.sv
edb89b770c020b0f4c15eee490c072ca  rtl/sram_512x32.sv
4ca8751edd1149fd893fcd5280e5f7ac  rtl/sram_512x64.sv
ce73f8b68a6c29f6796a449223bbe6e0  rtl/status_snapshot.sv
5a83049f392fc2f691ad3f019cdc983b  rtl/sync_bit.sv
6a30be7cf957c06b360d739b583383f1  tools/pnr.mk
1e6c89141501940bc394421e26871202  tools/synth.mk
94ab549dd88323a2f65ce83814796da3  tools/synth.tcl
