# Abstract of the routed top for the hand-off
read_db $::env(TOP_DB)
write_abstract_lef -bloat_occupied_layers $::env(TOP_LEF)
