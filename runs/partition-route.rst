Partition clock tree and route
==============================

``make route-fb_gather`` takes the placed partition through the clock tree,
global and detailed routing, fill and GDS. The clock tree stage releases the
pin-band regions, builds the tree without timing repair, moves the four SRAM
clock pins onto a trunk of their own, reads the constraints again behind the
tree and then repairs setup and hold at both corners. The first routed
layout took three runs.

Run 1: hold buffers round the macro stack
------------------------------------------

With the band regions still in place and the SRAM clock tapped about 0.3 ns
early, the hold repair added 320 delay cells, most of them on the write data
of the macros. The placer keeps cells that belong to no group out of a region,
so these cells landed west of bank 0, on the far side of the macro from both
their driver and their pin. Global routing failed::

    [INFO GRT-9038] Overflow: 4241 tracks on 1655 gcell edges, 1 edges short of tracks.
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion map put the overflow in the rows under bank 0 and at its
south-west corner. The nets that cross bank 0 rose from 859 after placement to
1,356 after the clock tree, 156 of them write data (``din_q``).

Run 2: single-cut vias on the macro straps
------------------------------------------

The fix was twofold. A hook before the clock tree drops the band regions and
groups, so that clock and hold buffers go beside the pins, and the SRAM clock
trunk gets delay cells until it leads the registers' mean arrival by about
0.8 ns. Global routing then passed, but the detailed router stopped after
five rounds::

    [WARNING DRT-9910] 26016 violations are left after 5 rounds; this layout does not close.

    25224 violation type: Minimum Cut
      612 violation type: Cut Spacing
      180 violation type: Cut Short

Every one was a Via4 of VDD or VSS on the Metal5 straps over the macros. The
macros' Metal4 supply pins are wider than 1.4 um, where the technology wants
two cuts in each via, and the straps used single cuts, some of them next to
the cuts of the grid's stacked vias.

Run 3: clean
------------

The straps now use a two-cut via and keep 2 um clear of the grid's stacked
vias over the macros. The route closed::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.

The SRAM clock loop, which first stopped within 0.1 ns of the target, added a
tree delay and a trunk delay cell in turn (1 trunk and 3 tree cells for a lead
of 0.843 ns). It now stops within half a cell's step, at one tree delay cell and
a lead of 0.694 ns. The hold repair still pads every write-data bit, because the
512x64 macro wants up to 1.05 ns of hold at ``A_DIN`` at the slow corner, more
than the lead and the register's clock to output give.

================================ ========== ========== ========== ==========
figure                           run 1      run 2      run 3      run 3,
                                                                  one cell
================================ ========== ========== ========== ==========
SRAM clock lead, slow corner     0.319 ns   0.819 ns   0.843 ns   0.694 ns
SRAM clock delay cells           none       1 and 1    1 and 3    0 and 1
hold cells after the tree        320        149        448        503
global route, tracks over        4,241      647        2          2
detailed route violations        not run    26,016     0          0
================================ ========== ========== ========== ==========

Delay cells are given as trunk and tree cells.

Sign-off of the routed partition
--------------------------------

``signoff run signoff/fb_gather.toml`` (whole, 14 minutes on 6 jobs) on the
run 3 layout with three tree delay cells passed the timing, layout and deck
checks::

    PASS  slack        72 of 72 items passed
    PASS  clocks       20 of 20 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    figures: ... setup_slack_ns=0.18613 hold_slack_ns=0.053682 ...

Its netlist checks (rtl, equiv, structure, crossings, gatesim, power, ir)
stopped on a name that a tie cell and its net shared, and parasitics missed
those 516 nets. The pin ties' nets now end in ``_net``, and the run that
follows is in *Sign-off runs*.
