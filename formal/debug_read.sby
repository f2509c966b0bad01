# ============================================================================
# debug_read.sby   Proofs of the edge list debug read
# ============================================================================

[tasks]
fitter_lanes1      fitter  prove
fitter_lanes2      fitter  prove
fitter_lanes3      fitter  prove
fitter_lanes4      fitter  prove
debug_read         image   prove
debug_read_wired   wired   prove
debug_read_cover   image   cover
fitter_claim       claim   prove
fitter_claim_cover claim   cover

[options]
prove: mode prove
cover: mode cover
cover: depth 12
timeout 120

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_verilog -lib kit_cells.v

fitter_lanes1: read_slang --best-effort-hierarchy -G LANES=1 --top fitter_formal -f fitter.f
fitter_lanes2: read_slang --best-effort-hierarchy -G LANES=2 --top fitter_formal -f fitter.f
fitter_lanes3: read_slang --best-effort-hierarchy -G LANES=3 --top fitter_formal -f fitter.f
fitter_lanes4: read_slang --best-effort-hierarchy -G LANES=4 --top fitter_formal -f fitter.f
image: read_slang --best-effort-hierarchy --top debug_read_formal -f image.f
claim: read_slang --best-effort-hierarchy --top fitter_claim_formal -f claim.f
wired: read_slang --best-effort-hierarchy --top debug_read_wired_formal -f wired.f

# Cut points
fitter: cutpoint fit_lane* fit_solver* fit_ellipse* fit_multiplier* fit_divider*
wired: cutpoint fit_lane* fit_solver* fit_ellipse* fit_multiplier* fit_divider*
image: cutpoint sram_256x32* sram_512x32* glint_finder* mean_divider*
claim: cutpoint sram_256x32* sram_512x32* glint_finder* mean_divider*
wired: cutpoint sram_256x32* sram_512x32* glint_finder* mean_divider*

# The blocks' own assertions are checked in simulation, not here
fitter: chformal -assert -remove fitter$*
image: chformal -assert -remove image_proc* edge_list*
claim: chformal -assert -remove image_proc* edge_list*
wired: chformal -assert -remove image_proc* edge_list* fitter$*

fitter: hierarchy -top fitter_formal
image: hierarchy -top debug_read_formal
claim: hierarchy -top fitter_claim_formal
wired: hierarchy -top debug_read_wired_formal
flatten

[files]
kit_cells.v
gate_cell.v
fitter_contract.sv
debug_read.sv
fitter_claim.sv
../rtl/cabourg_pkg.sv
../rtl/fitter.sv
../rtl/fit_lane.sv
../rtl/fit_solver.sv
../rtl/fit_ellipse.sv
../rtl/fit_multiplier.sv
../rtl/fit_divider.sv
../rtl/fit_cordic.sv
../rtl/fit_isqrt.sv
../rtl/image_proc.sv
../rtl/mean_divider.sv
../rtl/glint_finder.sv
../rtl/edge_finder.sv
../rtl/edge_list.sv
../rtl/sram_512x32.sv
../rtl/sram_256x32.sv
../rtl/clock_gate.sv
gate_cell.v

[file fitter.f]
cabourg_pkg.sv
fitter_contract.sv
fitter.sv
fit_lane.sv
fit_solver.sv
fit_ellipse.sv
fit_multiplier.sv
fit_divider.sv
fit_cordic.sv
fit_isqrt.sv
clock_gate.sv
gate_cell.v

[file image.f]
cabourg_pkg.sv
fitter_contract.sv
debug_read.sv
image_proc.sv
mean_divider.sv
glint_finder.sv
edge_finder.sv
edge_list.sv
sram_512x32.sv
sram_256x32.sv
clock_gate.sv
gate_cell.v

[file claim.f]
cabourg_pkg.sv
fitter_contract.sv
fitter_claim.sv
image_proc.sv
mean_divider.sv
glint_finder.sv
edge_finder.sv
edge_list.sv
sram_512x32.sv
sram_256x32.sv
clock_gate.sv
gate_cell.v

[file wired.f]
cabourg_pkg.sv
debug_read.sv
image_proc.sv
mean_divider.sv
glint_finder.sv
edge_finder.sv
edge_list.sv
sram_512x32.sv
sram_256x32.sv
fitter.sv
fit_lane.sv
fit_solver.sv
fit_ellipse.sv
fit_multiplier.sv
fit_divider.sv
fit_cordic.sv
fit_isqrt.sv
clock_gate.sv
gate_cell.v
