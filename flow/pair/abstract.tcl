# ---------------------------------------------------------------------------
# abstract.tcl : LEF of the pair for the chip
# ---------------------------------------------------------------------------
set_thread_count $::env(THREADS)
read_db $::env(PAIR_PNR_DIR)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(PAIR_LEF)
