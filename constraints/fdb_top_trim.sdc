# Top timing for the timing trim on the extracted route, mode func
# The functional constraints with the setup guard bands for flat timing, so
# that the trim's Vt swaps mend the input paths that flat timing reads
# shorter than the top alone. The repairs' slew and hold guard bands,
# which answer the placement's parasitic estimates, are left out, since the
# trim reads the extracted route.
source constraints/fdb_top_func.sdc
source constraints/fdb_top_setup_guard.sdc
