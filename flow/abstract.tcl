# =====================================================================
# abstract.tcl : LEF abstract of a placed level
# =====================================================================

read_db $::env(INPUT)
write_abstract_lef -bloat_occupied_layers $::env(VIEW)
