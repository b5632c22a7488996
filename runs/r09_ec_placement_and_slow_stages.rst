=================================================================
r09: EC registers in channel A, then slow stages buffered in ECO
=================================================================

Run r08 left setup in the high mode at -0.236 ns on 5 endpoints (sign-off,
slow corner), all on the R2P correction paths from the capture registers in
channel A to EC registers above the macro rows. The nets detour through the
corridor, and the ECO rounds time a net they change on a Steiner tree, which
does not follow the detour. r09 tried three ways round that, each on r08's
netlist (synthesis of the current RTL gives a byte-identical netlist) in a
build folder of its own. It also fixed the view check that r08 failed.

EC registers onto their drivers
===============================

Commit 96eed40 moved each of the 264 R2P EC registers (``ec_r2p``,
``ec_r2p_word``, ``ec_r2p_single``, ``ec_r2p_double``) onto the gate that
drives its D after global placement, so that the crossing would fall on the
EC to MT path, which had 3.5 ns of slack on r08. Placement repair improved,
but the tree and global routing did not hold it:

.. list-table::
   :header-rows: 1

   * - stage
     - r08
     - EC registers in channel A
   * - placement repair, high, slow
     - -0.329 ns, 187 endpoints
     - +0.001 ns, none
   * - after the tree, high, slow
     - -0.034 ns
     - -0.720 ns, TNS -4.96 ns
   * - hold buffers after the tree
     - 757
     - 907
   * - global route
     - no overflow
     - 5 overflowing gcells (``GRT-0116``)

::

    Metal5          500527        132407           26.45%             1 /  0 /  5
    violation type: Horizontal congestion
      srcs: net:u_lookup.ec_r2p\[0\] net:u_lookup.ec_r2p\[105\] ... net:clknet_5_2__leaf_clk_channel_a
      comment: capacity:22 usage:23 overflow:1
      bbox = (828.0000, 223.2000) - (835.2000, 230.4000) on Layer -

The overflow sits in channel A west of the corridor mouth (x 460 to 835
um), where the EC registers, their clock leaves, their scan links and the
hold buffers of the raw check bits (which now reach their EC register with
no logic in between) joined the capture flops and the correction trees.
100 and 200 congestion iterations left 6 overflowing gcells. The change was
reverted (d05439b), since the die area is a locked goal and channel A
cannot grow.

Changed nets on global routes
=============================

On a copy of r08's ``eco2`` database, with the round script's parasitics
source set to ``global_routing`` (after a fresh ``global_route``) or to
``detailed_routing``, the first repair stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place12026/X'
      and net 'net12026' at grid (860400, 954000): found route to 1 pins, expected 4

The global route that the resizer found for the net reached one of its
four pins. We did not look further into why, and the rounds keep timing
changed nets on Steiner trees.

Slow stages buffered on extracted wires
=======================================

The miss is a weak cell on a detoured net, and the extracted wires show it
before anything changes: on r08's worst path an XNOR2 drives 184 fF at
1.84 ns. So each round now starts by buffering every cell on a path within
its setup margin whose own delay at the slow corner is over 0.5 ns (a
well-sized stage takes 0.2 to 0.45 ns there). A strong buffer beside the
cell takes all its loads, and the repair goes on as before (commit
c9f2a7b). On a copy of r08's ``eco2`` database the final round with that
step buffered 13 stages::

    ECO: _32915_/Y 1.847 ns, 1 loads, buffered
    ECO: _30908_/Y 1.040 ns, 1 loads, buffered
    ...
    ECO: 13 slow stages buffered
    ECO final designed: setup 0.046 ns, TNS 0.000 ns, 0 endpoints; hold 0.032 ns; 0 slew and 0 capacitance pins over

.. list-table::
   :header-rows: 1

   * - final round from r08's ``eco2``
     - round's own reading of the next extraction (kit library)
     - sign-off, ``--only slack,electrical,clocks``
   * - r08 round
     - -0.330 ns, 5 endpoints
     - -0.236 ns, 5 endpoints
   * - with the slow-stage step
     - -0.010 ns, 1 endpoint
     - +0.093 ns (``u_lookup.ec_p2r[30]_reg`` to ``res_header[101]_reg``),
       slack and electrical pass

The round rerouted 328 nets with no violation and no antenna left. The
trial ran from a copy of the round script, so its database is not a
sign-off database. The release run r10 builds the same step into every
round from the routed database.

Views: scan_en
==============

``make check-views`` failed on r08 because the input setup and hold written
into the models counted the budget's driver delay at the routed load, and
the top adds its own driver at the model's pin capacitance. ``scan_en``
has 191 fF at its pin, so it read 0.235 ns apart. The inputs are now timed
from the driver's transition alone (commit 7617ea4). On r08's database the
check passes:

.. list-table::
   :header-rows: 1

   * - ``scan_en``, high, slow
     - routed netlist
     - model
   * - r08 views
     - setup 0.029 ns, hold 1.016 ns
     - setup -0.206 ns, hold 1.202 ns
   * - current views
     - setup 0.029 ns
     - setup -0.005 ns (34 ps apart, within 50 ps)

Note that the model gives ``scan_en`` a setup slack of -5 ps against its
stream budget in HIGH at the slow corner, where the routed netlist has
+29 ps. ``scan_en`` fans out to all 6,802 scan flops through eight buffer
levels, and in HIGH and LOW it is held low, so a chip that times it with
the model will see that 5 ps.

Not run in r09: routing, GDS and the full sign-off of any of these trials.
