# ============================================================================
# delay_search.sed
# Decision read window held open, a control mutant
# ============================================================================

# The sign-off command holds the comparison on line 201 at 1 in the logic of
# decision_read_next, which feeds both the read flag and the read address.
s/^module delay_search$/module delay_search_mutant/
s/^\(  assign decision_read_next    = correlate_q & \)(local_q <= LOCAL_BITS'(DECISION_READ_LAST));$/\11'b1;/
