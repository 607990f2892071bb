# ============================================================================
# register_bank_bit.sed
# Written address bit 0 inverted, a mutant the proof must reject
# ============================================================================

s/^module register_bank$/module register_bank_mutant/
s/^\(      write_address_q <= write_word\[5:0\]\);$/\1 ^ 6'd1;/
