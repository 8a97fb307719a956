=====================================================
place-2: placement after the first timing changes
=====================================================

Commit be184b8 (lane request loop and search decision re-registered). Synthesis gave
88,199 cells and 16,891 registers (25,720 um2 before scan). The flow placed it in a die
of 281.8 x 218.2 um at 46% starting utilization (47.3% after placement repair), and the
trial global route again found no congested gcell.

Placed WNS at SS is -81 ps and TNS -2.28 ns, against -98 ps and -12.3 ns in place-1.
The worst endpoint groups (slack in ps) are:

====================================================  ======
Endpoint group                                        Slack
====================================================  ======
lane 2, 3, 0 vertical blend into ``prediction``        -81, -64, -61
search, per-lane affine step and derive adders         -55
lane 2 and 1 second tile choice                        -37, -28
lane 0 ``row_coeff``                                   -15
cost unit rate sum                                     -13
bank 3 address pin (ideal clocks)                      -10
====================================================  ======

Diagnosis: the bilinear blends are two 12 x 5 products and an add built as
full-adder chains, the affine adders are 22 and 28 bits wide and are built as
ripple chains because synthesis sees the clock met by its own layout estimate,
and the bank address path will lose another 60 ps once the SRAM clock pins are
clocked ahead of the registers. The next changes rewrite each blend as one
difference times a 4-bit fraction plus a shifted add, split the affine adders,
and give the allocator-to-SRAM path about 70 ps of margin.

The placement picture of this run is doc/images/ame_placed.png.
