=========================================
r19: trial of the netlist simulation copy
=========================================

r19 built commit 58cb890 to detailed routing in a clone of its own, to try
the new simulation copy (commit b79612c) on a routed netlist before a
release run. Global routing had no overflow, and detailed routing, antenna
repair and fill ended with no violation. The views were written from its
routed database, before any ECO round, and the netlist checks of commit
b79612c read them. The run was stopped in its first ECO round, and nothing
else was judged on it.

Cause
=====

On run r18 all four netlist runs stopped in the SDF annotation::

    SDF ERROR: ...: Unable to match ModPath B -> Y in ...spare_...nand2_...

Icarus names each path of a cell after the net on its input pin. A spare
NAND2 or XOR2 has both inputs on one tie net, so both its paths carry the
name of that net and the SDF's IOPATH from B matches neither. A small
netlist showed the same with an ordinary net on both inputs of a NAND2,
and no error with the inputs on two nets.

The copy now leaves out every cell whose inputs are all on tie nets and
whose outputs have no load, from the netlist and from the SDF, and stops on
such a cell that drives a load. ``make check-netsim-copy-negative`` damages
a copy of the netlist so that the first spare inverter drives the input of
its group's spare buffer.

Results
=======

From the copier and the checks on r19's routed database::

    netsim_copy: 48352 instances in 189 groups, 13289 names made plain, timing shells round sg13g2_inv_2, sg13g2_lgcp_1, sg13g2_nand2_2, sg13g2_sdfrbp_1, sg13g2_sdfrbp_2
    netsim_copy: 936 cells with every input on a tie net and no load left out
    netsim_copy: spare_g00_inv_0 has every input on a tie net but drives spare_g00_inv_0_load, which has a load
    CHECK PASS netsim_copy_negative
    CHECK PASS rate_switch_netlist
    CHECK PASS four_state_netlist
    rate_switch_netlist_negative: the damaged design fails as it should: no regular fast clock after the change at 5113.191 ns (9 misses)
    CHECK PASS rate_switch_netlist_negative

The 936 cells are the 78 groups' inverters, NAND2, NOR2, AND-OR, OR-AND,
XOR2, MUX2, buffers, flops and clock gates, 12 a group. The tie cells stay
in the copy. With the slow SDF the rate switch took its shortest phase of
3.615 ns, and 33 frames matched the model. These figures are of a database
before the ECO rounds and are not release figures.

The remaining netlist runs then ran on the same database::

    CHECK PASS four_state_netlist_negative
    CHECK PASS rate_switch_netlist_fast
    rate_switch_netlist_fast_negative: the damaged design fails as it should: no regular fast clock after the change at 5127.737 ns (9 misses)
    CHECK PASS rate_switch_netlist_fast_negative
    CHECK PASS four_state_netlist_fast
    CHECK PASS four_state_netlist_fast_negative

With the fast SDF the shortest phase was 3.628 ns. Every one of the eight
netlist runs and the copier's negative run passed, and each negative run
ended on one quoted fail line and its own pass line.
