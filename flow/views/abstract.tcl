# VIEWS_DB and VIEWS_OUT come from the environment.
read_db $::env(VIEWS_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
