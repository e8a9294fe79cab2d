Aurochs-FB integration
======================

Aurochs-FB is delivered to the imaging-head controller as one hard block,
``aurochs_fb``. It holds four instances of one hardened partition,
``fb_gather``, and the top's own logic, which includes ingest, the sequencer,
the warp engine, the frame FIFO, a March C- memory BIST controller and an
IEEE 1149.1 test port. It runs on one functional clock, ``clk``, at 125 MHz
(50 MHz in scan shift), and is built in IHP SG13G2. You connect it to the
formatter's ingest stream and frame bus, to the stage's step strobe, to
``clk`` and ``rst_n``, and to the tester through the test port and 40 scan
chains.

The behaviour at the ports is defined in *Aurochs-FB interface*, and the reasons
behind the floorplan and clocking in *Aurochs-FB plan*. Every figure below names
the run or the committed file that gave it. No layout, sign-off or timing run
was made for these notes.

The layouts are on the outline derived at RTL freeze. The figures below are
those of release 1.4's layouts (commit ``78c352b``, from the clean-checkout
``make signoff`` in run record *Sign-off runs*, section *Release 1.4*) unless
a run is named. The partition's layout is the same as release 1.2's.

Builds
------

Two builds of the top share these notes. The release is what ``make``
rebuilds from the committed sources. The status clear ECO is built from
the release's routed top by ``make eco-status-clear``, from patches in
``eco/status_clear`` applied to a copy of the sources, and changes one
behaviour: a BLOCK_STATUS read clears the miss, step error and packet error
counters. Its interface is *Aurochs-FB interface* with the ECO's patch
applied (``make eco-status-clear-src`` writes it to
``build/eco/status_clear/src/doc/interface.rst``).

============================ ================================== ==================================
item                         release                            status clear ECO
============================ ================================== ==================================
BLOCK_STATUS read            leaves the counters running        clears them at the snapshot's load
partitions                   ``build/fb_gather``                the same views, unchanged
top layout                   ``build/aurochs_fb/final.def``     ``build/eco/status_clear/final.def``
ports, pins, outline         as in this document                the same
scan chains of the top       eight of 461 or 462 flops          two new flops on chain 2 (463) and
                                                                four on chain 3 (466)
hand-off views               ``build/handoff``                  ``build/eco/status_clear/handoff``
sign-off configuration       ``signoff/aurochs_fb.toml``        ``signoff/aurochs_fb-status_clear.toml``
============================ ================================== ==================================

Everything else in these notes, the pins, layers, power, clocks and
budgets, holds for both builds. Where the ECO's figures differ from the
release's, its run records (*Status clear ECO* and *Status clear ECO,
settled crossing*) give them.

Outline and floorplan
---------------------

The four partitions stand in two columns of two, with their pin edges facing
a strip between the two rows. The top's logic and its four warp-grid SRAMs
fill that strip. The channel between the columns is plain and is kept free of
cells except for the partitions' antenna diodes.

::

    north
    +------------------+--+------------------+
    | u_gather1   R0   |  | u_gather2   MY   |
    +------------------+--+------------------+
    | top strip: frame FIFO halves at the ends, warp SRAMs |
    | in one row, TAP, BIST, ingest, sequencer, warp engine|
    +------------------+--+------------------+
    | u_gather0   MX   |  | u_gather3  R180  |
    +------------------+--+------------------+
    south: formatter pins           west (within the strip): test and scan pins

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - value
     - source
   * - die, width x height
     - 3,248.64 x 2,158.38 um (7,011,800 um2, 1.505:1)
     - the top's flow settings, the outline derived at RTL freeze
       (*Aurochs-FB plan*, section RTL freeze), on whole sites and rows
   * - partition, width x height
     - 1,609.44 x 937.44 um (1,508,753 um2)
     - the partition's flow settings, 3,353 sites by 248 rows
   * - core inset from the die edge
     - 4.8 um west and east, 3.78 um south and north
     - the top's flow settings
   * - channel between the columns
     - 20.16 um, at most 30 um
     - the top's flow settings and ``make targets``
   * - strip between the rows
     - 275.94 um of rows, y 941.22 to 1,217.16 um
     - the top's outline script
   * - warp SRAM places
     - four upright (R0) in one row across the strip's middle at y 1,020.6
       um, x 720.96, 1,167.84, 1,664.16 and 2,111.04 um
     - the top's macro placement script

Each partition's logic column, and with it its 64-bit frame slice, lies at
the die's west or east end, over the formatter's frame pins of its half:

=============== ============ =========== ============== ================ ===========
instance        place        orientation logic column   ``frame_data``   ``part_id``
=============== ============ =========== ============== ================ ===========
``u_gather0``   south-west   MX          west           63:0             0
``u_gather1``   north-west   R0          west           127:64           1
``u_gather2``   north-east   MY          east           191:128          2
``u_gather3``   south-east   R180        east           255:192          3
=============== ============ =========== ============== ================ ===========

Pins
----

The block has 414 signal pins on two edges, as the top's pin script places
them. The 327 formatter pins are on the south edge and the 87 test and scan
pins on the west edge, within the strip between the partition rows. The exact pin shapes
and positions are in the LEF of the hand-off (see `Hand-off views`_).

South edge
~~~~~~~~~~

The south pins follow the formatter's order from west to east. They are on
TopMetal1, 1.64 um wide and 2.0 um deep, each on a TopMetal1 track (pitch
3.28 um, first track at 1.64 um) that runs clear of every supply strap over the
south partitions, with at least one free track between two pins. The frame
pins of each half spread over 12 to 1,250 um from their corner, and the
control and ingest pins over the middle, 1,262 to 1,987 um, at about 10 um.

=========== ==========================================
position    pins
=========== ==========================================
1 to 128    ``frame_data[0]`` to ``frame_data[127]``
129         ``frame_valid``
130         ``frame_ready``
131         ``clk``
132         ``rst_n``
133         ``stage_step``
134 to 197  ``in_data[0]`` to ``in_data[63]``
198         ``in_valid``
199         ``in_ready``
200 to 327  ``frame_data[128]`` to ``frame_data[255]``
=========== ==========================================

West edge
~~~~~~~~~

The test and scan pins are on Metal3, 1.0 um deep and 0.24 um wide, from
10 um above the bottom of the strip to 10 um below its top (y 951.2 to
1,207.2 um), about 2.9 um apart and snapped to a 0.42 um grid. They stay along
the strip, because the partitions' abstracts close every layer that could
carry their wires east beside the rows. From south to north:

=========== ==========================================
position    pins
=========== ==========================================
1 to 5      ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``
6, 7        ``test_mode``, ``scan_en``
8 to 87     ``scan_in[k]`` and ``scan_out[k]`` in pairs, ``k`` from 0 to
            39
=========== ==========================================

Inside the block, each partition has 273 signal pins on its own south edge,
on Metal4, which faces the strip in every instance. No wire of the top
crosses a partition except the formatter wires, which run straight south on
TopMetal1 over the south partitions.

Layers
------

The block routes its signals on Metal1 to TopMetal1 and has its power grid on
TopMetal1 and TopMetal2.

=============== ==============================================================
layer           use inside the outline
=============== ==============================================================
Metal1          cell rails and signals
Metal2 to       signals in the strip and inside the partitions. Metal3 carries
Metal5          the west pins. Metal5 and TopMetal1 carry landing pads of the
                via stacks from TopMetal2 to the warp SRAMs' supply pins.
TopMetal1       the south pins and the formatter wires across the south
                partitions, the partitions' supply straps, the top grid's
                straps in the strip, and signals in the strip
TopMetal2       the block's supply straps, which are its supply pins, and
                nothing else
=============== ==============================================================

No layer is wholly free above the block. TopMetal2 holds only the supply
straps, 2.2 um wide with each net at a pitch of 75.6 um, so you can route
over the block on TopMetal2 in the gaps between them. The LEF gives every
strap. It keeps the layout's obstructions on each layer rather than
closing whole layers, because the block's pins lie on two edges and two
layers. If your router must keep off Metal1 to TopMetal1 over the block, add a
routing blockage on those layers over the outline, clear of the pin edges.

Routing room in the strip
~~~~~~~~~~~~~~~~~~~~~~~~~

The strip's congestion is the main limit on a later ECO at the top. The
global route of release 1.4's top ends 9,262 tracks over the router's
derated capacity, on 4,818 gcell edges, every one with free tracks, and the
detailed route has no violation (release 1.2's top: 6,830 tracks on 4,160
edges; run records *Global route overflow* and *Release 1.4*). On release 1.2's top nearly all
of it was horizontal, on Metal3 and Metal5, in the two bands of rows beside
the warp SRAM row, between x = 600 and 2,400 um and worst between 1,200 and
1,800 um, where about 570 signals cross the strip's middle, and the vertical
overflow lay over the SRAM row, in and beside its three gaps. Room is left in these places:

- the strip's two ends (the frame output halves and the test port at the
  west end), which have no overflow on any layer;
- TopMetal1, used at about 19% over the die and with no overflow, which
  carries north-south wires over the SRAM row and over the south partitions;
- Metal5 over the warp SRAMs, which is reached only from TopMetal1 and was
  used at about 40% in the columns read.

A change that adds wires across the middle of the strip, east to west, will
meet the full bands. Keep new logic near its fan-in, and prefer the ends of
the strip. The top's placed utilization is 67.7%, so free sites are few in
the bands as well.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The SRAMs' ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins are joined to it inside the block. The block
was timed at the slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast
(1.32 V, -40 °C for the cells and -55 °C for the SRAMs) corners of the PDK.

Feeding the grid
~~~~~~~~~~~~~~~~

You feed the block on TopMetal2. Its supply pins are the TopMetal2 straps,
which run east to west across the whole core, from 4.8 um inside the west edge
to 4.8 um inside the east edge. Your grid can reach them at either end across
that margin, or run straps of the same net over them on TopMetal2. TopMetal2
is the PDK's top metal, so nothing can be dropped onto them from above. The
power grid scripts of the two levels build the following:

============ ============ ========== ================ ===========================
level        layer        width      pitch            use
============ ============ ========== ================ ===========================
top          TopMetal2    2.2 um     75.6 um a net,   supply pins, across the
                                     VDD and VSS      die
                                     alternating
top          TopMetal1    2.2 um     75.6 um          north to south in the strip
                                                      and channels, kept off the
                                                      partitions
top          via stacks   --         at each end of   from the TopMetal2 straps
                                     each warp SRAM   down to the warp SRAMs'
                                                      Metal4 supply pins, with
                                                      pads on Metal5 and
                                                      TopMetal1 only
top          Metal1       0.44 um    every row        cell rails
partition    TopMetal1    3.0 um,    see below        partition supply pins,
                          VDD and                     joined by vias from the
                          VSS 7 um                    top's TopMetal2
                          apart
partition    Metal5       --         every fourth     along the turned SRAMs'
                                     pair of SRAM     Metal4 supply pins
                                     supply pins
partition    Metal1       0.44 um    every row        cell rails
============ ============ ========== ================ ===========================

The partition's TopMetal1 pairs are spaced so that one pair lies over each of
its two SRAM pin bands, with three pitches between the bands' centres, which
gives a pitch of 158.24 um. The top's formatter wires cross the south
partitions on TopMetal1 between them.

IR drop
~~~~~~~

Static IR drop is limited to 3% per rail for the block. The drops of the two
levels add, so the limit is split between them. The split covers the block
from its TopMetal2 pins down, and the drop in your grid up to those pins comes
on top of it.

=============== ======== ========== ============================================
level           limit    measured   run
=============== ======== ========== ============================================
``fb_gather``   2%       0.17%      sign-off of the routed partition
``aurochs_fb``  1%       0.15%      sign-off of the routed top
block           3%       0.32%      the sum of the two
=============== ======== ========== ============================================

The same runs report 39.4 mW for a partition and 178.9 mW for the top, each
in mode func at the typical corner with the activity of the bench's
``workload`` run. The record does not say how the top's figure splits between
its own logic and the partitions.

Clock
-----

``clk`` enters on the south edge as pin 131 of 327 counted from the west,
between ``frame_ready`` and ``rst_n``, about two fifths of the way along the
edge. The top's tree reaches its own registers, the four warp SRAMs and the
four partitions' ``clk`` pins, and each partition has its own tree behind its
pin. The top's registers are balanced against the insertion delay that the
partition's timing views give, so both levels see the edge at about the same
time.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The clock report of flat timing (``make clock-report``) gives the arrival at
every register of both levels, measured from the ``clk`` pin, on
sign-off's corner parasitics:

=============================== ====== ======== ======== ======== ======= ======== =======
group                           pins   slow     slow     slow     slow    fast     fast
                                       min      mean     max      skew    mean     skew
=============================== ====== ======== ======== ======== ======= ======== =======
top registers                   3,690  2.414    2.488    2.593    0.179   1.018    0.127
registers of one partition      2,936  2.335 to 2.370 to 2.428 to 0.093   0.942 to 0.059
(range over the four)                  2.377    2.412    2.470            0.985
all registers                   15,434 2.335    2.415    2.593    0.258   0.976    0.166
=============================== ====== ======== ======== ======== ======= ======== =======

Times are in ns. The four partitions see the edge within 0.042 ns of each
other at the slow corner, and their registers about 0.1 ns before the top's.
The formatter ports start and end at top registers, whose mean arrival is
2.488 ns at the slow corner and 1.018 ns at the fast one. Balance the ``clk`` pin against your own registers with that
insertion delay, because the block's port budgets count from the mean arrival
(see `Port budgets`_).

SRAM clock lead
~~~~~~~~~~~~~~~

Every SRAM clock pin, in the partitions and at the top, is tapped early from
its level's tree, by about 0.8 ns at the slow corner, to meet the hold that the
macros need at their data inputs. The layout flow sets the lead on placement
estimates, and the ECO stage trims it again on sign-off's slow-corner
parasitics, extracted from the routed layout as sign-off extracts it. ``make
clock-report`` measures it on sign-off's corner parasitics against the mean of
the same level's registers and holds it to 0.8 +- 0.05 ns at the slow corner:
0.798 to 0.812 ns in the partitions and 0.788 to 0.818 ns at the top. At the
fast corner, where the lead shrinks with the tree, they are 0.288 to
0.299 ns and 0.307 to 0.330 ns. The lead concerns only the paths into and
out of the SRAMs inside the block. Those keep at least 1.169 ns of setup
slack in ``func`` in the partitions and 0.834 ns at the top, against the
specification's 0.3 ns (``make targets``).

Test clock
~~~~~~~~~~

``tck`` enters as the southernmost pin of the west edge. It runs at 25 MHz,
asynchronous to ``clk``, and clocks the test port only. Its crossings to
and from ``clk`` are two-flop synchronizers or qualified holding registers, and
each crossing path is bounded to 8 ns (*Aurochs-FB plan*, section Clocks).

Resets
------

Both resets are active low, are asserted asynchronously and may come together
or in any order. ``rst_n`` is released through a two-flop synchronizer at the
top, and the partitions take the synchronized reset (*Aurochs-FB plan*,
section Resets).

=========== ============================ ================================= ==========================
reset       minimum length               alone, it                         and leaves alone
=========== ============================ ================================= ==========================
``rst_n``   4 ``clk`` cycles (32 ns)     clears the whole ``clk`` domain,  the TAP, the BIST start
                                         holds ``in_ready`` and            level and the SRAM
                                         ``frame_valid`` low until 2       contents
                                         cycles after its release, and
                                         aborts a BIST run, which does
                                         not restart on its own
``trst_n``  2 ``tck`` cycles (80 ns)     returns the TAP to                the ``clk`` domain,
                                         Test-Logic-Reset with IDCODE      including a running BIST
                                         selected and clears the BIST
                                         start level
=========== ============================ ================================= ==========================

The formatter must restart with ``rst_n``. Neither stream carries a packet or
frame marker, so after the reset the first ingest word is a packet header and
the next beat is beat 0 of a frame. After ``rst_n`` no strip is active, so the
host sends the configuration, the grid, a STRIP and the rows again.

The timing constraints bound the path from each reset pin to 8 ns and drop
its hold check. In scan test (``test_mode`` high) the reset synchronizer is
bypassed, and you must hold ``rst_n`` high in shift and capture.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers of the level
that it belongs to, not from the ``clk`` pin. An input budget is the time that
your side may take from the clock edge to the pin. An output budget is the
time that your side needs from the pin to its capturing register, setup
included. Every minimum is 0 ns, which means that an input may change as early
as the edge and no earlier. The block was timed with each input driven by an
``sg13g2_buf_4`` and each port loaded with 20 fF, so drive its inputs at least
that strongly and load its outputs with no more.

Top
~~~

The budgets at the formatter, the stage and the tester are:

========================================== ========= =====================================
ports                                      direction budget
========================================== ========= =====================================
``in_data``, ``in_valid``, ``frame_ready`` in        3.1 ns
``in_ready``, ``frame_data``,              out       3.5 ns
``frame_valid``
``stage_step``                             in        4.3 ns
``scan_in``                                in        half the ``clk`` period
``scan_out``                               out       half the ``clk`` period
``tap_tms``, ``tap_tdi``                   in        half the ``tck`` period, 20 ns
``tap_tdo``                                out       half the ``tck`` period, 20 ns
``rst_n``                                  in        asynchronous, 8 ns to its
                                                     synchronizer
``trst_n``                                 in        asynchronous, 8 ns to the test
                                                     port's registers
``test_mode``, ``scan_en``                 in        static in each mode
========================================== ========= =====================================

The block keeps the rest of the ``clk`` period, less 0.24 ns of setup
uncertainty, for its own side of each path.

Partition instances
~~~~~~~~~~~~~~~~~~~

The four instances share one hardened layout and one set of timing views, so
they carry the same budgets. The budgets were set on the earlier floorplan
for its farthest case, a north partition whose pins lay up to 2.7 mm of wire
from the top registers in the strip. On the frozen floorplan every
partition's pins face the strip, so the top's wires to them are shorter, and
the budgets are kept. They are held in ``constraints/fb_gather/budgets.toml`` and in the
partition's SDC of each mode.

.. list-table::
   :header-rows: 1
   :widths: 42 22 18 18

   * - ports
     - modes
     - input
     - output
   * - ``seg_*``, ``row_*``, ``part_id``, ``bist_en``, ``bist_men``,
       ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_pattern``,
       ``bist_clear``
     - all four
     - 0 to 3.0 ns
     - --
   * - ``rst_n``
     - func, bist
     - same as the other inputs
     - --
   * - ``slice_*``, ``bist_fail``
     - all four
     - --
     - 0 to 5.0 ns
   * - ``scan_in``, ``scan_out``
     - all four
     - half the period
     - half the period

Each port is timed with an ``sg13g2_buf_4`` driving it and 20 fF of load, except
``scan_out`` (225 fF) and ``slice_*`` (255 fF), which carry the largest load
that the top's extracted wires put on any instance's pin, as flat timing
measured it before the top buffered them. The partition's timing models give
each output these loads as its ``max_capacitance``, so your repairs buffer a
wire that would load a pin past its budget. The top hangs at most 0.183 pF
on ``scan_out``, 0.194 pF on a slice output and 0.015 pF on ``bist_fail`` at
the slow corner (``make flat-timing``,
``build/flat_timing/boundary.txt``). The input
and output budgets are derived from the top's wires. An
input is launched by a top register in the strip and crosses the buffered wire
to a north partition's farthest pin. An output crosses the same wire back and
then the top's miss counter adder or the frame FIFO's bypass mux before a top
register. With the committed derivation (the partition's constraints of the func
mode) the top's share adds up as follows:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - part of the path at the top, slow corner
     - input (ns)
     - output (ns)
   * - clock to output of the launching top register
     - 0.45
     - --
   * - buffered wire, up to 2.7 mm
     - 1.0
     - 1.0
   * - clock skew between the levels
     - 0.3
     - 0.3
   * - miss counter adder or frame FIFO bypass mux
     - --
     - 2.5
   * - setup of the capturing scan flop
     - --
     - 0.35
   * - sum with 5% derates
     - 1.8
     - 4.4

Each budget is set above this share, and the partition keeps the rest of
the period, less 0.24 ns of uncertainty, for its own side, where every port is
registered.

The scan ports do not follow this derivation. They get half the period inside
the partition and half outside, and the top's wire of up to 3 mm between a
partition's scan port and the west edge must fit in the outer half. The
tightest of them in the top's sign-off runs from ``scan_in[30]`` on the west
edge into ``u_gather2``; the top's tightest path, +0.057 ns at the slow
corner, runs from ``frame_ready`` to the frame output's data registers. The
partition's scan outputs are driven for their 225 fF budget, and flat timing
meets these paths (see `Timing across both levels`_).

Test access
-----------

Test port
~~~~~~~~~

The test port is an IEEE 1149.1 TAP on ``tck`` with a 4-bit instruction
register. Capture-IR loads ``0001``, and registers shift least significant bit
first.

=========== ================ ===== ============================================
code        instruction      bits  data register
=========== ================ ===== ============================================
``0001``    IDCODE           32    ``0x1AF8B001``, selected after
                                   Test-Logic-Reset
``0100``    BIST_CTRL        1     the BIST start level
``0101``    BIST_STATUS      42    BIST result, from a snapshot
``0110``    BLOCK_STATUS     41    miss, step error and packet error counters,
                                   from a snapshot
``1111``    BYPASS           1     captures 0, and any other code selects it
=========== ================ ===== ============================================

``tap_tdo`` is launched on the rising edge of ``tck``, not the falling edge
that IEEE 1149.1 draws, so your tester must sample it before the next rising
edge. Outside Shift-IR and Shift-DR it is driven to 0 rather than left
floating, so a TDO line that other devices also drive needs a mux on your
side. The instructions and both status registers are defined in *Aurochs-FB
interface*, section Test port.

Memory BIST
~~~~~~~~~~~

One controller runs March C- on all 20 SRAMs at once at 125 MHz, with a solid
and then a checkerboard background. You start and read a run through the test
port:

#. Release ``trst_n`` and ``rst_n``, each after its minimum length.
#. Load BIST_CTRL (``0100``) and shift in 1. The run starts on the rise of
   the start level as the ``clk`` domain sees it. If BIST_STATUS shows
   ``stale_request``, write 0 first and then 1.
#. Keep ``frame_ready`` high. From the start, strobes are dropped and counted
   as step errors, ingest stops at the next packet boundary with ``in_ready``
   low, staged rows are discarded, and held frames are completed and drained
   before the march begins.
#. Load BIST_STATUS (``0101``), wait at least 8 ``tck`` cycles after
   Update-IR, then capture and shift out its 42 bits. Repeat until ``valid``,
   ``done`` and not ``running``.
#. Read ``pass`` and the 20 fail bits, then send the configuration, the grid,
   a STRIP and the rows again before the next frames.

====== ===================== ====================================================
bits   field                 meaning
====== ===================== ====================================================
0      ``valid``             the snapshot is complete
1      ``running``           a run is in progress or waiting to start
2      ``done``              the last run has finished since reset
3      ``pass``              ``done`` and no fail bit set
4      ``stale_request``     the start level is 1 but has not risen since the
                             last ``rst_n``
24:5   ``fail``              bit ``4p+b`` for bank ``b`` of ``u_gather<p>``, bit
                             16+b for warp bank ``b``
40:25  ``cycles``            ``clk`` cycles of the last run, 16 bits, wrapping
41     ``start_level``       the start level as the ``clk`` domain sees it
====== ===================== ====================================================

A run on good memories takes 10,253 cycles, and 10,505 ``clk`` cycles pass from
the Update-DR of the start level to the capture of the done snapshot, against a
limit of 50,000 (*Memory BIST check*, section Results, on the routed
partition and routed top). ``rst_n`` aborts a run, while ``trst_n`` lets it
finish.

Scan
~~~~

The block has full scan on ``clk`` with ``sg13g2_sdfrbp`` flops, in 40 chains.
Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The partition's chains
are stitched inside the hardened layout, and all four instances carry the same
chains.

=========== =========================== ============== ==================
chains      ports                       level          flops per chain
=========== =========================== ============== ==================
0 to 7      ``scan_in[7:0]``,           top            461 or 462
            ``scan_out[7:0]``
8 to 15     ``scan_in[15:8]``,          ``u_gather0``  367
            ``scan_out[15:8]``
16 to 23    ``scan_in[23:16]``,         ``u_gather1``  367
            ``scan_out[23:16]``
24 to 31    ``scan_in[31:24]``,         ``u_gather2``  367
            ``scan_out[31:24]``
32 to 39    ``scan_in[39:32]``,         ``u_gather3``  367
            ``scan_out[39:32]``
=========== =========================== ============== ==================

The lengths were measured by shifting a flush pattern through all 40 chains
of the routed partition and routed top, and each agreed with the layout flow's
chain report (*Scan shift check*, section Results). Chain ``j`` of
``u_gather<p>`` is port ``8p+8+j``.

================== =========== =============== =============== =========
mode               ``clk``     ``test_mode``   ``scan_en``     ``rst_n``
================== =========== =============== =============== =========
shift              20 ns       1               1               1
capture            8 ns        1               0               1
================== =========== =============== =============== =========

Shift runs at 50 MHz and capture at speed. ``tck`` is not used by scan, and the
test port's own registers are not on the chains, because they start and read
every test. Clock gates open in shift through ``scan_en`` on their test
enable, so every gated register shifts.

In scan test the SRAMs are disabled (``A_MEN`` and ``A_BIST_MEN`` low while
``test_mode`` is high), and no scan flop captures an SRAM output. The
read-data registers at the SRAM pins sit behind a clock gate that is closed
while ``test_mode`` is high and ``scan_en`` low, so in capture they keep the
value shifted into them. Your pattern generator should model the SRAMs as
black boxes and the read-data registers as holding their value in capture.

Timing across both levels
-------------------------

The top's sign-off times the partitions through their timing models. Flat
timing reads the routed top with its four routed partitions in one timing
run a corner. Each run reads both final netlists, each level's SPEF (the
partition's once for each instance) and each mode's SDC of the top. It is the
only check that sees a path from one level into the other with the real wire
at both ends.

Results
~~~~~~~

Flat timing (``make flat-timing`` in the clean-checkout ``make signoff`` of
release 1.4, run record *Sign-off runs*) gave, in ns, with no failing
endpoint in any mode:

========= ========== ========== ========== ==========
mode      setup slow setup fast hold slow  hold fast
========= ========== ========== ========== ==========
func      +0.056     +2.140     +0.246     +0.045
bist      +0.056     +2.140     +0.246     +0.045
shift     +6.271     +7.303     +0.246     +0.057
capture   +0.058     +2.139     +0.246     +0.057
========= ========== ========== ========== ==========

The worst setup path runs from ``frame_ready`` to the frame output's data
registers at the top (+0.056 ns against +0.057 ns in the top's sign-off with
the partitions as models); inside the partitions the worst equals the
partition's own sign-off (+0.195 ns). The timing sessions hold the timer to sign-off's delay model,
which times the inputs of a gate one at a time (run record *Flat timing*,
run 6). The worst setup
slack through a partition pin is +0.270 ns at the slow corner. The same
run times the top a second time with the partitions as their timing models
and sets the slack through every partition pin in the two views against each
other. They agree within 41 ps at both corners in every mode (within 11 ps
for setup), so you can time the block with the partition's Liberty and get
the figures of the netlists. The largest difference is hold through
``u_gather0/seg_valid`` at the slow corner, where the model reads 41 ps less
slack than the netlists.
The netlist view reads the constraints that the model view wrote, because the
reference register of the port budgets (the one nearest the mean clock
arrival) is a top register in one view and may be a partition register in
the other.

Both views read the parasitics that the hand-off carries. They are extracted
from each level's DEF and LEFs with the platform's rules file, which holds one
model, by the open OpenROAD release that sign-off extracts with, and the slow
and fast SPEF carry 1.12 and 0.88 times that capacitance through their
capacitance unit, as sign-off's corners take it. The pin capacitance of the
top's antenna diodes is not timed.

Repeating it
~~~~~~~~~~~~

Route both levels, then run flat timing and the clock report::

    make route-fb_gather route-aurochs_fb
    make flat-timing clock-report

The rules are in ``scripts/timing.mk``. They extract each level's SPEF at
each corner first (``make spef-fb_gather spef-aurochs_fb``). Each corner runs
on ``TIMING_THREADS`` threads (4 by default), and ``make -j2`` takes twice that.
``TIMING_CORNERS`` and ``TIMING_MODES`` select corners and modes, and
``TIMING_LAYOUT_<level>=placed`` takes that level's placed database with
estimated wires instead of the routed one.

=============================================== ================================
file in ``build/flat_timing/``                  contents
=============================================== ================================
``summary.txt``                                 setup and hold WNS, TNS and
                                                failing endpoints of every mode
                                                and corner, and the worst paths
``<corner>/<mode>_setup.rpt``,                  the worst paths and the endpoint
``<corner>/<mode>_hold.rpt``                    list of each mode
``clock_<corner>.txt``                          insertion delay and skew of each
                                                group of registers and SRAMs,
                                                and the SRAM clock lead of each
                                                level
``<corner>/clock_pins.txt``                     the arrival at every register
                                                and SRAM clock pin
=============================================== ================================

A missing input, a SPEF that does not match its netlist, an SDC name that
matches nothing or a clock pin without an arrival stops the run with an error.
``make flat-timing-faults`` shows each of these cases failing.

Hand-off views
--------------

``make handoff`` collects the views of both levels from the routed layouts in
``build/handoff/aurochs_fb/`` and ``build/handoff/fb_gather/``:

=================================== ==============================================
file                                contents
=================================== ==============================================
``<level>.gds``                     layout. The top's holds the partitions and the
                                    SRAMs.
``<level>.def``, ``<level>.odb``    placed and routed design, as DEF and as the
                                    layout tool's database
``<level>.v``                       routed netlist. The top's instantiates
                                    ``fb_gather`` four times, so gate-level work
                                    needs the partition's netlist as well.
``<level>.lef``                     abstract
``lib/<level>_<corner>.lib``        timing model at the slow, typical and fast
                                    corners
``spef/<level>_<corner>.spef``      extracted parasitics at the slow and fast
                                    corners
``sdc/<mode>.sdc``                  constraints of the func, bist, shift and
                                    capture modes
=================================== ==============================================

``build/handoff/manifest.tsv`` names, for every file, its SHA-256, the commit
and the make target, flow stage and log that made it.

The mode constraints take the mean register arrival from SDC procedures that
the installed sign-off command provides, and they source them from its
installation path, so your timing run needs that installation too. ``make
signoff`` rebuilds both levels to GDS, makes the views, signs off each level
and then runs the project's checks.

What is open
------------

``make signoff`` from a clean checkout of commit ``78c352b`` rebuilt these
layouts and gave SIGNOFF PASS at the partition, at the top and at the status
clear ECO's top (run record *Sign-off runs*, section *Release 1.4*), and
every project script passed. ``signoff/pending`` holds no row, so the block
is signed off.

The status clear ECO was built and signed off again on commit ``add0079``
(run record *Status clear ECO, settled crossing*). It has one known fault
that host software can meet (*Aurochs-FB design review*, M5). After a reset
of the ``clk`` domain that reopens a status request whose snapshot was
already scanned, a BLOCK_STATUS load whose toggle goes to 0 within about six
``clk`` cycles of the release, before the reopened request is served, is
answered by the snapshot loaded after the release, which did not clear. The
events of the first cycles after the reset then appear in two reads.

These figures are not targets but bear on your integration:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - item
     - figure
     - what it means for you
   * - global route over its derated capacity
     - 8 tracks on 8 gcell edges (partition) and 9,262 tracks on 4,818
       edges (top), every edge with free tracks; no detailed route
       violation after the ECO stage (run records *Global route overflow*
       and *Release 1.4*)
     - a later ECO at the top has little room across the strip's middle
       (see `Routing room in the strip`_)
   * - hold cells on SRAM inputs
     - 248 on the partition's ``A_DIN`` and ``A_ADDR`` pins and 16 on its
       BIST port; 19 on the top's BIST port (plan, section *Hold cells on
       the SRAM inputs*)
     - none; a later layout could remove the partition's 248 with a lead
       of about 1.2 ns at the slow corner
