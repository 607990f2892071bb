===================================
Oderzo-DFE Interface Specification
===================================

1. Top Ports
============

The ports of ``dfe_top`` are listed in the following table. Input and output
delays count from the mean clock arrival at the port registers.

=======================  =====  =====  ======  =========================================================
Port                     Dir    Width  Clock   Description
=======================  =====  =====  ======  =========================================================
``clk``                  in     1      core    core clock, south edge
``rst_n``                in     1      core    core reset, active low, synchronous
``sample_data``          in     448    core    lane k in bits 7k+6:7k, two's complement; input delay 540 ps
``decision_data``        out    128    core    lane k in bits 2k+1:2k, Gray coded; output delay 480 ps
``decision_valid``       out    1      core    decisions valid; ``decision_data`` is 0 while it is 0
``s_axi_aclk``           in     1      axi     AXI4-Lite clock, core divided by two, phase aligned
``s_axi_aresetn``        in     1      axi     AXI4-Lite reset, active low, synchronous
``s_axi_awvalid``        in     1      axi     write address valid
``s_axi_awready``        out    1      axi     write address ready
``s_axi_awaddr``         in     12     axi     write byte address; bits 1:0 are ignored
``s_axi_wvalid``         in     1      axi     write data valid
``s_axi_wready``         out    1      axi     write data ready
``s_axi_wdata``          in     32     axi     write data
``s_axi_bvalid``         out    1      axi     write response valid
``s_axi_bready``         in     1      axi     write response ready
``s_axi_bresp``          out    2      axi     OKAY (00) or SLVERR (10)
``s_axi_arvalid``        in     1      axi     read address valid
``s_axi_arready``        out    1      axi     read address ready
``s_axi_araddr``         in     12     axi     read byte address; bits 1:0 are ignored
``s_axi_rvalid``         out    1      axi     read data valid
``s_axi_rready``         in     1      axi     read data ready
``s_axi_rdata``          out    32     axi     read data
``s_axi_rresp``          out    2      axi     OKAY (00) or SLVERR (10)
``scan_en``              in     1      both    scan shift enable; clock gates are transparent while high
``scan_in``              in     72     both    chain inputs
``scan_out``             out    72     both    chain outputs
=======================  =====  =====  ======  =========================================================

The AXI4-Lite budget is 1.2 ns each way against ``axi``. The slave has no
``WSTRB`` or ``PROT`` inputs; every write writes the whole register. Scan chain
``4 j + c`` is chain c of tile j (chains 0 to 63), chains 64 to 70 hold the
top's core registers and chain 71 the ``axi`` registers.

2. Tile Ports
=============

The ports of ``dfe_tile`` are listed in the following table, for tile ``j``
with ``T = FFE_TAPS``. Every loop input is registered next to its pin and every
loop output comes from a register next to its pin.

========================  =====  ==========  =================================================================
Port                      Dir    Width       Description
========================  =====  ==========  =================================================================
``clk``                   in     1           core clock
``rst_n``                 in     1           top reset stage; the tile registers it as ``reset_tile_n``
``scan_en``               in     1           scan shift enable
``scan_in``               in     4           chain inputs
``scan_out``              out    4           chain outputs
``sample_in``             in     7 (T+3)     element i in bits 7i+6:7i is ``x[64 m + 4 j - T + 1 + i]``
``coef_ffe``              in     8 T         FFE code ``c[k]`` in bits 8k+7:8k
``coef_first_tap``        in     8           first-tap code ``h``
``coef_float_weight``     in     32          floating code ``w[t]`` in bits 8t+7:8t
``coef_threshold``        in     30          threshold ``th[k]`` in bits 10k+9:10k
``coef_data_level``       in     10          data level ``L``
``tap_decision``          in     32          tap t, lane l in bits 8t+2l+1:8t+2l: index of ``d[n - D[t]]``
``cand_decision``         out    32          lane l, candidate p in bits 8l+2p+1:8l+2p
``resolved_decision``     in     10          element r in bits 2r+1:2r: r = 0 is lane 4j-1, r = 1..4 lanes 4j..4j+3
``error_sign``            out    4           lane l: 1 when ``e[n] < 0``
``lms_partial``           out    4 (T+5)     weight w in bits 4w+3:4w, two's complement, -4 to +4
========================  =====  ==========  =================================================================

Lane l of tile j is lane 4j+l of the vector. For tile 0 the lane before is
lane 63 of the previous vector. The ``coef_`` inputs are broadcast from one
register stage in the top and registered at the tile's pins, so a tile sees a
live value two edges after the top holds it. The tile derives its slicing
thresholds ``th[k] + h * level(p)`` and its floating terms in a second stage,
which gives the timing of section 4.4 of the specification.

The partial-sum index w runs over the FFE coefficients (0 to T-1), the first
tap (T) and the floating taps (T+1 to T+4). Each partial sum is the sum of
``sgn(e[n]) * sgn(r[n])`` over the tile's four lanes, 0 for a vector that is
not valid in the tile.

The tile timing, relative to the edge t at which the top captured the
vector, is listed in the following table.

=========================  ============  ===========================================
Port                       Edge          Relation
=========================  ============  ===========================================
``sample_in``              t+1           registered in the tile at t+1
``tap_decision``           t+3           registered in the tile at t+3
``cand_decision``          t+4           driven from ``cand_q``
``resolved_decision``      t+6           registered in the tile at t+6
``error_sign``             t+7           driven from a register
``lms_partial``            t+7           driven from a register
=========================  ============  ===========================================

3. Register Map
===============

Registers are 32 bits wide at word addresses. Unused bits read as 0, and
signed fields are sign-extended on read. The registers are listed in the
following table.

======  ==================  ======  ======  ==========  ==================================================================================
Offset  Name                Access  Domain  Reset       Fields
======  ==================  ======  ======  ==========  ==================================================================================
0x000   ``ID``              RO      none    0x0DFE01 T  [31:8] 0x0DFE01, [7:0] ``FFE_TAPS``
0x004   ``STATUS``          RO      core    0           [0] core in reset
0x008   ``CTRL``            RW      axi     0           [0] adapt FFE, [1] adapt first tap, [2] adapt floating, [3] search auto
0x00C   ``LMS_STEP``        RW      axi     0x1010      [7:0] ``ffe`` step, [15:8] ``dfe`` step
0x010   ``DATA_LEVEL``      RW      axi     16          [9:0] signed ``L``
0x014   ``THRESHOLD0``      RW      axi     -32         [9:0] signed ``th[0]``
0x018   ``THRESHOLD1``      RW      axi     0           [9:0] signed ``th[1]``
0x01C   ``THRESHOLD2``      RW      axi     32          [9:0] signed ``th[2]``
0x020   ``IDLE_THRESHOLD``  RW      axi     2           [7:0] unsigned
0x024   ``SEARCH_HOLD``     RW      axi     320         [15:0] blocks
0x028   ``SEARCH_CTRL``     RW      core    0           write [0] = 1 starts a search; read [0] busy, [15:8] searches ended, [23:16] moves
0x02C   ``SEARCH_RESULT``   RO      core    0           [7:0] offset, [23:8] magnitude, [25:24] tap, [26] moved, [27] valid
0x040   ``FFE_WEIGHT0``     RW      core    0x4000      [15:0] signed, code in [15:8]
0x044+  ``FFE_WEIGHTk``     RW      core    0           k = 1 .. T-1, at 0x040 + 4k
0x060   ``FIRST_TAP``       RW      core    0           [15:0] signed
0x070+  ``FLOAT_WEIGHTt``   RW      core    0           t = 0 .. 3, at 0x070 + 4t, [15:0] signed
0x080+  ``FLOAT_DELAYt``    RW      core    192 + 64 t  t = 0 .. 3, at 0x080 + 4t, [8:0] delay in UI, [31:9] ignored
======  ==================  ======  ======  ==========  ==================================================================================

A core register (domain core) reads its live value, as held before the axi
edge of the read handshake. A write to a weight or delay register stores its
start value in the ``axi`` domain and requests the live change, which is
applied at the next block boundary (specification, section 5.6). The reset
column of a weight or delay register gives the start value after an AXI
reset. ``SEARCH_CTRL`` counters wrap at 256. ``SEARCH_RESULT`` holds the last
ended search: the chosen offset, ``|C[o]|``, the tap moved (0 when none
moved), whether a tap moved and whether any search has ended since the core
reset. Writing the live delay a tap already has counts as a delay change.

4. Responses
============

The response to each access is listed in the following table, in order of
precedence.

========================================================  ===============  ===========================
Access                                                    Response         Effect
========================================================  ===============  ===========================
Read or write of an address not in the map                SLVERR           none; read data 0
Write to ``ID``, ``STATUS`` or ``SEARCH_RESULT``          SLVERR           none
Write to a core register while the core is in reset       SLVERR           none, start value unchanged
Write to ``FLOAT_DELAYt`` with bits 8:0 outside 192..447   SLVERR           none
Any other write                                           OKAY             as the register map says
Read of a mapped register                                 OKAY             none
========================================================  ===============  ===========================

"The core is in reset" means that ``core_in_reset`` (specification, section
2.3) is 1 just before the axi edge of the write handshake. ``FFE_WEIGHTk`` for
k of ``FFE_TAPS`` or more is not in the map.

5. AXI4-Lite Timing
===================

The slave changes state only at axi edges. A write handshake needs
``s_axi_awvalid`` and ``s_axi_wvalid`` together. The registered rules are:

- ``awready`` and ``wready`` (one register) rise at an axi edge that samples
  ``awvalid`` and ``wvalid`` at 1 while ``awready`` and ``bvalid`` are 0, and
  are 1 for one cycle.
- The write handshake is at the edge at which ``awready``, ``awvalid`` and
  ``wvalid`` are 1. ``bvalid`` rises there with the response, and falls at the
  edge at which ``bvalid`` and ``bready`` are 1.
- ``arready`` rises at an axi edge that samples ``arvalid`` at 1 while
  ``arready`` and ``rvalid`` are 0, and is 1 for one cycle.
- The read handshake is at the edge at which ``arready`` and ``arvalid`` are 1.
  ``rvalid``, ``rdata`` and ``rresp`` are loaded there, and ``rvalid`` falls at
  the edge at which ``rvalid`` and ``rready`` are 1.

``bresp`` is loaded at the write handshake, and ``rdata`` and ``rresp`` at the
read handshake. All three hold their values until the next handshake of their
channel, and an AXI reset clears them to 0. Reads and writes proceed
independently. A read and a write handshake at the
same edge read the old value. The master must hold every valid low while
``s_axi_aresetn`` is low, as AXI requires. At every axi edge with
``s_axi_aresetn`` sampled low, every ready and valid the slave drives is
cleared, so no channel accepts a transfer in the cycle after it, and a
transfer in flight is dropped without a response.

6. Requests That Meet
=====================

The outcome wherever requests meet on one address or resource is listed in
the following table.

=====================================================  ===========================================================
Requests                                               Outcome
=====================================================  ===========================================================
Software write and LMS update of one weight            the written value is applied at the boundary, the update is dropped
Two software writes to one register in one block       the later one is applied
Software delay write and search move of one tap        the write is applied; the tap is not eligible for the move
Software delay write without a weight write            the tap's weight becomes 0 at the boundary
Software delay write and weight write, same boundary   both are applied; the weight takes the written value
Search start while a search is busy                    OKAY, ignored
Search move and a weight write to the moved tap        the written weight is applied, the delay moves
Read and write of one register at one edge             the read returns the old value
Core register read during a core reset                 OKAY, the live value (start value once reset)
Write to an ``axi`` register during a core reset       OKAY, applied
Write to a core register at the edge ``rst_n`` is      OKAY; the start value is written, so the reset
first sampled low, or one before                       loads the written value
Write in the first axi cycle after ``s_axi_aresetn``   accepted when the ready rises, as section 5 says
rises
=====================================================  ===========================================================

7. Each Reset Alone
===================

The effect of each reset on the block is listed in the following table.

=====================  ================================================  ==============================================
Reset                  Cleared                                           Left alone
=====================  ================================================  ==============================================
``rst_n``              core state: live weights and delays (to start     ``axi`` domain: configuration, start values,
                       values), LMS, search, history, outputs            slave state and transfers in flight
``s_axi_aresetn``      slave state, configuration and start values       core state; the datapath runs on with the
                       (to defaults), transfers in flight                default configuration
=====================  ================================================  ==============================================

A write accepted with OKAY to a core register is applied at the next
boundary unless a core reset intervenes, and then the reset loads its start
value, which the write has set unless an AXI reset has since returned it to
its default. A write answered with SLVERR changes nothing.
