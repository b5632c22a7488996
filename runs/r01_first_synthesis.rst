=================================
r01: first synthesis, 32 contexts
=================================

The first synthesis of the complete RTL, with ``VF_CONTEXTS`` at the
planned 32, every engine flop mapped to a scan flop and the clock gates
of the RTL in place. It was made to count cells and size the outline.

Yosys reported, for the whole of ``ifr_engine``::

    38,550 cells, of which 7 SRAM macros
    6,674 sg13g2_sdfrbp_1, 10 plain flops in u_clocking
    44 sg13g2_slgcp_1, 2 sg13g2_lgcp_1
    763,313 um2 of standard cells, 563,910 um2 of macros

That is 38,525 standard cells without buffers and ties, 24% above the
planned 31,000. A synthesis of ``ifr_lookup`` alone at 16, 32 and 40
contexts gave 10,258, 13,844 and 15,985 mapped cells, about 240 cells a
context. The count is dominated by registers (60% of the cell area): the
beat path holds fourteen 142-bit positions from the ingress port register
to the egress port register, and every flop of the kit carries a reset
pin.

Decision: ``VF_CONTEXTS`` is set to 16, the accepted value nearest the
planned size (run r03 gives 34,375 cells). The planned size is corrected
in the floorplan description. No logic was removed or added for the count.

Not checked in this run: timing, placement.
