===================================
Tile Synthesis and the FFE Size
===================================

The tile was synthesized at the first full-size RTL with ``FFE_TAPS`` at 6,
then at 8, with the flow's own synthesis settings (LVT, RVT and SLVT, the
kit's adder map disabled). The customer's estimate is about 22,000 cells a
tile. The counts are listed in the following table.

==========  =============  =========================  =======  ========================
FFE taps    Cells          Cells without buffers       Flops    LVT / RVT / SLVT
==========  =============  =========================  =======  ========================
6           17,298         16,070                      1,231    12.3% / 60.6% / 27.1%
8           19,643         18,233                      1,289    9.8% / 66.1% / 24.0%
==========  =============  =========================  =======  ========================

An earlier RTL of the same day gave 16,001, 17,339, 18,836 and 20,129 cells
at 5, 6, 7 and 8 taps. Eight taps come nearest the estimate, so
``FFE_TAPS`` is set to 8. The tile is then about 11% under the estimate
(19,643 against 22,000), with no logic added to reach it. Both benches and
the regenerated cases pass at 8 taps.

Not run: the top's cell count at 6 taps.
