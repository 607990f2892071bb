# ============================================================================
# synth_memory.tcl
# Register arrays mapped to one flop per word
# ============================================================================

# The front end reads the unpacked register arrays of the delay search as
# memories. They are mapped here, before synthesis merges their write ports
# and widens their words, because the widened words named the flops after
# groups of eight array words (accumulator_q[1][0] for word 8, bit 0).
memory_collect
memory_map
