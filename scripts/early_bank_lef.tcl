# Abstract of the globally placed bank, enough for the top's early constraint check.
read_db $::env(EARLY_DB)
write_abstract_lef $::env(EARLY_LEF)
