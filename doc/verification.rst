===============================
Oderzo-DFE Verification Plan
===============================

1. Approach
===========

The reference model in ``model/`` is written from the specification and the
interface specification. It is cycle-exact at the ports: it gives every output
bit of ``dfe_top`` in every core cycle. ``model/make_cases.py`` drives it with a
PAM4 channel and an AXI4-Lite master and writes each case to ``tests/cases/``
as a stimulus file and an expected-output file. The top testbench replays a
case and compares every output bit in every cycle from cycle 12, after the
initial reset. The tile testbench holds its own reference of the tile ports
and checks every tile output in every cycle on random stimulus.

Both benches run under the sign-off command (``bench`` and ``mutants``), and
``make test`` also checks that the committed cases equal the generator's
output.

2. Top Runs
===========

The top runs are listed in the following table. Cycle counts are those of the
committed cases at ``FFE_TAPS`` = 8.

==================  ========================================================================  =================
Run                 Purpose                                                                   Review items
==================  ========================================================================  =================
``workload``        sustained traffic with LMS on; throughput, latency and power activity
``float_delays``    floating taps at 192, 193, 255, 256 and 447 UI with non-zero weights
``dr1_window``      every FFE tap non-zero, samples changing every vector                     DR-1
``saturation``      FFE sum, floating terms and LMS weights at their limits
``datapath_edges``  every lane's FFE result at and beyond the saturation limits, z on every
                    slicer edge after every previous decision
``reset_core``      ``rst_n`` alone in mid-traffic, writes around the release, one-cycle      DR-4, DR-5, R2-5
                    pulse, access in the first cycle after
``reset_axi``       ``s_axi_aresetn`` alone in mid-traffic, access in the first cycle after   R2-4
``registers``       defaults, read-back, every SLVERR case, responses held while the next
                    request waits, ``awvalid`` and ``wvalid`` raised apart both ways, search
                    registers read while the search is idle
``collisions``      requests that meet without a search; delay writes placed so that the      R2-4
                    discard window's exact length decides an update
``search_move``     one search moving an idle tap, a start while busy, no eligible tap
``search_twice``    two searches on one dominant reflection, a delay write at the end         DR-6, R2-2, R2-4
                    boundary, the hold counter
``search_rank``     four searches: a 256-way tie, and five planted offsets in three arrival   DR-6, R2-2
                    orders with the strongest held, so every rank of the best list is used
==================  ========================================================================  =================

3. Tile Runs
============

The tile runs (``random``, ``extremes``, ``resets``, ``coef_changes`` and
``ties``) drive random samples, coefficients, tap decisions and resolved
decisions, with resets in mid-run, and check ``cand_decision``,
``error_sign`` and ``lms_partial`` in every cycle.

4. Timing and Layout Checks
===========================

The review items that are closed by timing or layout runs are listed in the
following table.

==========  ========================================================================  ===========================
Item        Check                                                                     Run
==========  ========================================================================  ===========================
DR-2        setup of each loop cycle at SS, with the worst path's wire length         placement, then routing
DR-3        top global route with zero overflow at the 64 um spine                    top global route
DR-7        crossings between ``core`` and ``axi`` at both ends of the 0 to 30 ps      sign-off timing, ``func``
            source-latency window
R2-1        port registers clocked near 600 ps; decision output hold at FF            clock tree, sign-off timing
R2-3        top global route with zero overflow in the 12 um channels                 top global route
==========  ========================================================================  ===========================

5. Mutants
==========

The mutants check of the sign-off command draws 30 mutants over all modules
and 20 more in control logic. On ``dfe_top`` the benches catch 30 of 30 and
18 of 20 control mutants in the ``mutants`` check of ``signoff run
signoff/dfe_top.toml``, both before and after the ``registers`` case gained
its writes with ``awvalid`` and ``wvalid`` apart, its held responses behind
them and its reads of the search registers while the search is idle. The
check's own proof takes any inputs and stops after about a minute, and it
decided neither of the two survivors.

Both survivors are proved equivalent to the original by ``make
mutant-proof``, which runs ``scripts/mutant_proof.tcl``. The script rebuilds
each mutant from ``rtl/`` with a sed edit kept in
``tests/cases/mutant_proof/``, reads the original and the mutant side by side
in a miter with shared inputs, and proves with SymbiYosys (``smtbmc`` with
Yices, multiclock) that every output is equal in every cycle. The registers
that a mutant leaves alone are asserted equal as well, and serve as the
strengthening of the k-induction. The proofs are listed in the following
table, with the times of one run of ``make mutant-proof`` (6.8 minutes in
all). A solver step is half a core cycle.

===============================  =================================================  ========  ==========  =====
Survivor                         Miter                                              Depth     Result      Time
===============================  =================================================  ========  ==========  =====
``register_bank.sv``, line 282   ``register_bank`` and ``lms_engine`` in each copy  10 steps  equivalent  116 s
``delay_search.sv``, line 201    ``delay_search`` with free memory read words       4 steps   equivalent  295 s
===============================  =================================================  ========  ==========  =====

The first survivor inverts the enable of ``write_address_q`` in
``register_bank``, while ``write_data_q`` keeps its own. The register then
loads at every axi edge except the handshake of an accepted weight or delay
write. The miter holds ``lms_engine`` as well, because it is the only reader
of ``write_address``. The master of the proof follows the AXI4-Lite rules.
Every valid is low while ``s_axi_aresetn`` is low, a valid that was not taken
stays high with its address or data unless a reset drops the transfer,
``bready`` and ``rready`` are free, and the first axi edge samples the reset
low (interface specification, section 5). Both copies start from one state,
and the core inputs, ``scan_en`` among them, are free. Under these rules every
output of the pair and every register but ``write_address_q`` is equal in
every cycle, and ``write_address`` is equal whenever ``write_strobe`` is high.

The second survivor holds the read window condition of the decision memory at
1 in ``delay_search``, so the decision memory is read in every cycle of a
correlation pass instead of its first 250. The memory macros are replaced by
models whose read words are free, except that both copies get one word when
both read one address in one cycle. This is sound because the proof also
shows that both copies write the same words. ``scan_en`` is held low, both
copies start from one state with the same memory contents, and the first core
edge is a reset. Under these conditions every output of ``delay_search`` is
equal in every cycle, for any other inputs. The induction rests on the pass
schedule of the original, which the proof asserts too. It relates the step
counter to the pass and local counters, and gives the local cycles of each
read and pipeline flag.

The check still counts both mutants as survivors, so its figure stays at 18
of 20. The proofs cover the RTL, with the clock gates as latch models and the
memories as free read words. The second is proved with ``scan_en`` low only.
In the RTL, which has no scan chain, ``scan_en`` does nothing but open the
clock gates. The script fails when an edit no longer matches the RTL, on a
counterexample and on an induction that does not close. It was run on two
edits that are not equivalent. With bit 0 of the written address inverted, a
float delay write handshaken at the third axi edge after reset reaches
``lms_engine`` with another address. With a decision read window one word
short, the induction does not close. Both runs ended with FAIL.
