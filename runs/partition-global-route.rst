Partition global route
======================

``make groute-fb_gather`` routes the placed partition globally on Metal2 to
Metal5, with the flow's 30 rounds of rerouting, records pin access on the four
turned macros and writes a congestion map. The run below is from commit
``495a65c`` with the committed package (32 lanes).

Pin access on the turned macros
-------------------------------

Every signal pin of the four 512x64 macros has an access point on its own
layer before routing (``build/fb_gather/groute/macro_pin_access.rpt``)::

    macro            orient   pins   access  without layers
    u_bank0.u_macro  R90       348      348        0 Metal2:348
    u_bank1.u_macro  R270      348      348        0 Metal2:348
    u_bank2.u_macro  R90       348      348        0 Metal2:348
    u_bank3.u_macro  R270      348      348        0 Metal2:348

Congestion before
-----------------

The first global route of the 1.6 x 0.88 mm partition overflowed on 2,775
tracks (3,346 with the rerouting rounds of the flow's own step). The
congestion map put the overflow in the rows under the macro stack and at the
south end of the first pin band. Two causes were read from it:

* The hold and select gates in front of each band register were placed
  outside the band, so every bit crossed the band's south end twice.
* The strip stage was placed in the rows under the macro stack, where the
  bank write data, addresses and BIST nets also climb into the bands.

Fix
---

* The band registers' input gates join the band's placement region.
* The rows under the macro stack are left to routing: 117 um of rows form the
  channel from the pins there to the logic column, and the strip stage moves
  into the logic column, from where its write data crosses the macros on
  Metal5.
* The macro grid's via stacks keep to one row of cuts, which frees Metal5
  tracks over the macros.
* The bands widen from 60 to 80 um, and the outline grows to 1,700 x 920 um.
  The top's die follows, at 3.43 x 2.22 mm (1.55:1).

Figures after
-------------

::

    Macro pins without access: 0
    Global route overflow: 7 tracks on 6 gcell edges
    Global route setup WNS 0.276 ns, TNS 0.000 ns
    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.

=================== ================ ========== ==================
outline             overflow tracks  placed WNS  global route WNS
=================== ================ ========== ==================
1.60 x 0.88 mm      3,346            +0.241 ns   not recorded
1.70 x 0.92 mm      7                +0.358 ns   +0.276 ns
=================== ================ ========== ==================

The remaining 7 tracks are over the adjusted capacity of Metal2 (derated to
35% for pin access) on vertical edges at x = 600 to 800 um, and the router
reports free tracks on every one of them. The target still fails, since it
asks for no overflow at all.

A trial that moved the macro stack onto the router's gcell grid gave 13 tracks
and a global-route WNS of -0.56 ns, so it was not kept.

Not checked
-----------

Detailed routing has not been run, so whether the router meets the 7 tracks
with the free ones is not shown. Timing at global route is at the slow corner
with ideal clocks.
