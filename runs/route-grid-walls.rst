First clock tree and global route
=================================

This run took the placement of commit ``8cdc874`` through the scripted clock
trees, repair and global route (flow of ``ba72383``).

After the tree, with placement estimates at the slow corner:

.. list-table::
   :header-rows: 1

   * - Domain
     - Sinks
     - Insertion (ns)
     - Spread (ns)
   * - Always-on flops
     - 2,672
     - 1.384 to 2.247
     - 0.864
   * - Always-on macros
     - 4
     - 1.369 to 1.575
     - 0.206
   * - Switched flops
     - 1,173
     - 1.451 to 2.316
     - 0.865
   * - Switched macros
     - 10
     - 1.455 to 1.711
     - 0.255

The latest sink is 2.316 ns, under the 3.0 ns limit (an estimate before
routing). Setup WNS was +0.87 ns and hold +0.10 ns after repair. Gated
branches arrive about 0.9 ns after ungated flops, and the macros of the east
column lead their collar flops by only 0.28 to 0.38 ns against the planned
0.5 ns.

Global route then overflowed: 16,075 markers after three repair rounds, with
setup +0.53 ns and hold +0.075 ns. The map showed capacity 0 on whole rows of
gcells. The cause was the power grid. Each Metal5 stripe stood over a Metal1
rail of its own net, and the grid joined the two with one via array along the
stripe's whole length (for example ``via1_2_795600_440_1_1940``, 1,940 cuts).
That built Metal2 to Metal4 walls about every 15 um, which vertical wires
cannot cross.

.. list-table:: Global route capacity on a scratch copy, only the via arrays changed
   :header-rows: 1

   * - Grid
     - Gcell edges short of tracks
     - Worst spot
   * - As built
     - 38,768 (24% of the die)
     - 346%
   * - 5 um arrays every 30 um
     - 44
     - 150%
   * - 5 um arrays every 120 um
     - 4 to 7
     - 150%

With the walls gone, crowding remained in the gap between the always-on
column and the boundary, in the middle street and between the two switched
columns. A trial detailed route on the scratch copy stopped after 19 minutes
at 2,734 violations, most of them in the first of those places.

What followed: the grid no longer stitches Metal1 to Metal5 along the rails,
and the crowded channels are handled in the floorplan and placement (next
record).
