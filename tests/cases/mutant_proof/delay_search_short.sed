# ============================================================================
# delay_search_short.sed
# Decision read window one word short, a mutant the proof must reject
# ============================================================================

s/^module delay_search$/module delay_search_mutant/
s/^\(  assign decision_read_next    = correlate_q & (local_q \)<=\( LOCAL_BITS'(DECISION_READ_LAST));\)$/\1<\2/
