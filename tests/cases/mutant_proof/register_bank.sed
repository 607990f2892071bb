# ============================================================================
# register_bank.sed
# Written address loaded outside the handshake, a control mutant
# ============================================================================

# The sign-off command inverts the condition of the if on line 282 in the
# logic of write_address_q alone, so the address moves to an else branch and
# write_data_q keeps the original enable.
s/^module register_bank$/module register_bank_mutant/
/^      write_address_q <= write_word\[5:0\];$/d
/^      write_data_q    <= s_axi_wdata\[WEIGHT_BITS-1:0\];$/{
n
s/^    end$/    end else begin\n      write_address_q <= write_word[5:0];\n    end/
}
