read_db $::env(CHAN_DB)
write_abstract_lef -bloat_occupied_layers $::env(CHAN_LEF)
