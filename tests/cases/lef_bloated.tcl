# STOCK ABSTRACT
# Every occupied layer obstructed over the whole block, M7 bands included.
read_db $::env(BAD_IN)
write_abstract_lef -bloat_occupied_layers $::env(BAD_OUT)
