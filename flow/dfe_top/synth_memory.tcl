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

# The rotator select copies (decision_spine) and the coefficient broadcast
# copies (coef_broadcast) are equal registers by design, each placed beside
# the logic it drives. Without keep, opt_merge folds each group back into one
# flop that drives the whole rotator level or all sixteen tiles.
# The front end names a module after its instance
# (decision_spine$dfe_top.u_decision_spine). Each selection must find its flops: 200 select copies (4 taps of 50), and
# at least one flop for each of the four coefficient copies.
select -assert-count 200 {decision_spine$*/w:rotate_select_2} {%ci1:+$dff[Q]} {t:$dff} %i
setattr -set keep 1 {decision_spine$*/w:rotate_select_2} {%ci1:+$dff[Q]} {t:$dff} %i
select -assert-min 4 {coef_broadcast$*/w:coef_*} {%ci1:+$dff[Q]} {t:$dff} %i
setattr -set keep 1 {coef_broadcast$*/w:coef_*} {%ci1:+$dff[Q]} {t:$dff} %i
