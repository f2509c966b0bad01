# ============================================================================
# handoff_abstract.tcl   LEF abstract of the final layout
# ============================================================================

# HANDOFF_DB is the final database, HANDOFF_LEF the abstract to write. Every
# layer in use is blocked over the whole die, since the chip routes nothing
# over the block below TopMetal1. The supply pins on TopMetal1 and TopMetal2
# are cut out of it afterwards (scripts/lef_abstract.py).
read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
