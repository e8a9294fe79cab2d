Top global route
================

``make route-aurochs_fb`` takes the placed top through the clock tree, global
and detailed routing, fill and GDS, on the routed partition's abstract. The
partitions close Metal1 to Metal5 over their whole area, so the top can cross
them only on TopMetal1, between the partitions' TopMetal1 straps. The
first routed top took five runs, all with the congestion map of the global
router (``flow/fb_gather/congestion_map.py`` on the run's ``congestion.rpt``).

Run 1: channels and the warp row
--------------------------------

With the four warp banks in a row across the middle of the south strip, just
below the south partitions, global routing failed::

    [INFO GRT-9038] Overflow: 17364 tracks on 9576 gcell edges, 5366 edges short of tracks.
    [WARNING GRT-9012] 13% of the die asks for more than detailed routing can fill,
      up to 256% near (1728.0, 1137.6) um.

The map showed three places: the 20 um channel between the partition columns,
the channel between the rows, and the 21 um gap between the south partitions
and the warp row. The nets in the channels were repeater nets (``net*``) and
synthesized nets (``_*``). The placer had put repeaters for the wires to the
north partitions into the channels, and strung their nets along them.

Run 2: channels blocked, partition nets held to the upper layers
----------------------------------------------------------------

The channels are now blocked for placement until the antenna diodes go in,
and the partition nets were held to Metal5 and TopMetal1. The channels
cleared, but the south strip did not, and the overflow rose to 21,012 tracks.
It lay in the gap above the warp row and in the logic below the row, between
x = 1.2 and 2.15 mm.

Run 3: warp banks at the ends of the strip
------------------------------------------

The warp banks now stand in two facing pairs at the strip's west and east
ends, the lower bank of each pair flipped so that its pins face the upper
one's across a 40 um band, which opens towards the logic in the middle. The
south partitions' nets reach the logic without crossing a macro. Global
routing came down to 1,721 tracks over the adjusted capacity, but the
detailed router gave up at once::

    [WARNING DRT-9910] 190130 violations are left after 0 rounds; this layout does not close.
    [INFO DRT-9984] Why: 28408 nets met in far more places than rounds can part.

    102714 Layer TopMetal1
     79446 Layer Metal5

The violations lay in the middle of the south strip, where the partition
nets, held to two layers, crowded Metal5 and TopMetal1.

Run 4: no layer rule
--------------------

Without the layer rule the detailed route converged to between 140 and 535
violations and stayed there for 15 minutes, every one on TopMetal1 over the
south partitions (spacing, shorts and same-net spacing). TopMetal1 is 1.64 um
wide with 1.64 um spacing, but its tracks stood 2.28 um apart, the pitch that
the technology file gives. Only every other track pair could carry a wire,
while the global router counted all of them.

Run 5: clean
------------

With TopMetal1 tracks 3.28 um apart, the route closed in 23 seconds::

    [INFO GRT-9010] 1254 gcell edges exceed the adjusted capacity by 2220 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.

The global router's overflow is against the derated capacity (Metal2 at 35%,
Metal3 at 50% and Metal4 and Metal5 at 85% of their tracks). No gcell edge is
short of physical tracks, and the detailed router closed.

============================= ========== ========== ========== ========== ==========
figure                        run 1      run 2      run 3      run 4      run 5
============================= ========== ========== ========== ========== ==========
warp banks                    middle row middle row end pairs  end pairs  end pairs
partition nets held           no         yes        yes        no         no
TopMetal1 track pitch         2.28 um    2.28 um    2.28 um    2.28 um    3.28 um
global route, tracks over     17,364     21,012     1,721      2,913      2,220
detailed route violations     not run    not run    190,130    140 to 535 0
============================= ========== ========== ========== ========== ==========

Clock tree of run 5
-------------------

The top's tree reaches its registers, the four partition clock pins and the
warp banks' trunk. The warp banks lead the registers' mean arrival by 0.809 ns
at the slow corner with no delay cell. The tree builder reports a latency of
0.70 to 1.92 ns to the sinks that it sees, the partition clock pins being the
earliest, since each partition adds its own tree behind its pin.

Run 6: partition outputs held to their budgets
----------------------------------------------

The partition's timing models now carry its output load budgets as each
pin's maximum capacitance (run record *Flat timing*, run 6), so the top's
repairs put buffers at the partition outputs. At placement they found 74
capacitance violations and inserted 713 buffers, and the timing repair after
detailed placement inserted 869. Placement setup slack at the slow corner is
+0.908 ns.

The global router ended 578 tracks over the derated capacity on 578 gcell
edges, 2 of them short of physical tracks, and the detailed router left 3
violations::

    [WARNING DRT-9910] 3 violations are left after 4 rounds; this layout does not close.

The ECO stage rerouted their nets, and one Metal4 spacing violation stayed at
``u_gather0``'s ``scan_en`` pin through two more reroutes of the net and of
the nets within 10 um::

    violation type: Metal Spacing
        srcs: net:net12458 inst:u_gather0
        bbox = (768.8600, 351.5400) - (768.9600, 352.5400) on Layer Metal4

The wire left the antenna diode below the pin on an off-track column 0.1 um
east of the pin's track and jogged onto it 0.84 um below the partition's edge.
Moving that diode one site east let the router reach the pin with a longer
jog, and the violation was gone. The ECO stage now moves the diodes on a
violation's nets by a site, east and then west, in its second and third
reroutes, with the nets of the cells within 10 um. On these layouts it
moved one diode::

    ECO reroute: 3 nets of the violations left
    ECO reroute: 1 diodes moved by 0.48 um
    ECO reroute: 5 nets of the violations left
    ECO after: setup 0.296 ns, hold 0.079 ns

The check that ran before the moves were added repeated the violation in the
same place, and an earlier trial reroute of the same nets from another state
had cleared it, so the router's result at such a pin depends on the order of
what it reroutes.

============================== ============ ============
figure                         run 5        run 6
============================== ============ ============
global route, tracks over      2,220        578
gcell edges short of tracks    0            2
detailed route, left           0            3
after the ECO stage            --           0
============================== ============ ============
