Hand-off views
==============

``make handoff`` collects the views of both levels, ``fb_gather`` and
``aurochs_fb``, into ``build/handoff/``. Every layout view comes from the
routed, ECO-patched database of its level, the one whose DEF and GDS sign-off
reads, and the target stops if ``final.def``, ``final.v`` or ``final.gds``
differs from the ECO stage's output.

================================== ===========================================
file                               content
================================== ===========================================
``LEVEL/LEVEL.odb``                saved database after the timing ECO
``LEVEL/LEVEL.def``                the same layout as DEF
``LEVEL/LEVEL.gds``                GDS, the top's with the partitions' merged
``LEVEL/LEVEL.v``                  routed netlist
``LEVEL/LEVEL.lef``                abstract for the level above
``LEVEL/lib/LEVEL_CORNER.lib``     timing model at ``slow``, ``typ`` and
                                   ``fast``
``LEVEL/spef/LEVEL_CORNER.spef``   extracted parasitics at ``slow`` and
                                   ``fast``
``LEVEL/sdc/MODE.sdc``             constraints of ``func``, ``bist``,
                                   ``shift`` and ``capture``
``manifest.tsv``                   one row a file
================================== ===========================================

Each manifest row gives the file's SHA-256, size and build time, the commit of
the checkout that built it with the state of its tree (clean or dirty), the
make target and flow stage that wrote it, its log, and its source in
``build/``. A committed SDC is marked dirty when it differs from that commit.
A view that make found current may be older than the checkout that collected
it. It is then given the last commit before its build time, and its tree is
given as unknown.

Opening the views
-----------------

You open the views in OpenROAD as follows, and ``make handoff-check`` takes
the same steps in fresh sessions:

#. Read the kit's technology LEF, standard-cell LEF and SRAM LEFs, then
   ``fb_gather.lef`` (and ``aurochs_fb.lef`` for the level above).
#. Read the corner's standard-cell and SRAM Liberty, then
   ``fb_gather_CORNER.lib``, which stands for the four partition instances.
#. Read ``aurochs_fb.v``, link ``aurochs_fb`` and read ``aurochs_fb_CORNER.spef``.
#. Set ``::clock_tree_built`` to 1 and read ``MODE.sdc``. The port budgets
   count from the mean clock arrival that the SDC measures on the built tree,
   through the sign-off's ``sdc.tcl``, which the SDC sources from
   ``/opt/signoff``.
#. Propagate the clocks, enable the recovery, removal and gated-clock checks
   as sign-off does, and read the SPEF again.

The kit's files are the platform's, which built the layouts and which sign-off
reads. The PDK's own copies are a later release (0.1.4 against 0.1.3) with
other pin capacitances and via rules. The top's SPEF connects antenna diodes
that the netlist leaves out as physical cells (2,646 in the layout below). The
timer warns about each of them, and their pin capacitance is not timed. The
saved databases are written by the router at schema 0.139, and the installed
OpenROAD reads up to 0.129, so you need the router's release to open them, or
you take the DEF.

The check
---------

``make handoff-check`` holds ``build/handoff/`` to its manifest, reads every
LEF and Liberty view, links the partition's netlist with both of its SPEFs,
opens both saved databases (with the router), and times the top in each mode
at the slow and the fast corner in a session of its own. Every error or
warning from a read fails, apart from the antenna diodes above, and so does a
cell in a SPEF that the netlist lacks, a driver without parasitics, a Liberty
cell whose pins differ from its LEF, and a mode without a constrained path.
The top's setup and hold WNS must then lie within 50 ps of the figures that a
sign-off run of the top gives (``HANDOFF_SIGNOFF``, by default
``build/signoff/aurochs_fb``), and each TNS within 50 ps for every endpoint
that misses. The sign-off report must name the hand-off views among its
inputs with the same SHA-256. The 50 ps is the limit that flat timing sets
between the partition's netlist and its timing model.

``make handoff-check-faults`` shows the check failing on a top LEF cut in
half, on the partition's SPEF given as the top's, and, against a control
report that holds the hand-off figures themselves, on one figure set 1 ps
past the limit and on one figure taken out.

This run
--------

The top did not route in this run. Its detailed route was stopped for not
converging, and a second attempt finished routing with 94 shorts, on which
extraction stops, so neither the timing ECO nor the top's GDS was
reached. ``make handoff`` was therefore not run, since it would have
routed the top. The partition's views were collected with ``make
handoff-fb_gather`` from the layout of commit ``c4c04fa`` in a dirty tree.

To run the check through, a stand-in folder was made from the partition's
hand-off views and the top's routed database before the ECO (with its shorts),
with the top's LEF and Liberty written by ``flow/common/abstract.tcl`` and its
SPEF estimated from the placement by ``flow/common/write_spef.tcl``. Its
figures test the check, not the design:

======= ====== ========= ========= ======== ========
mode    corner setup WNS setup TNS hold WNS hold TNS
======= ====== ========= ========= ======== ========
func    slow   +0.143    0.000     -0.017   -0.017
bist    slow   +0.143    0.000     -0.017   -0.017
shift   slow   +5.956    0.000     +0.337   0.000
capture slow   +0.143    0.000     +0.337   0.000
func    fast   +1.534    0.000     -0.241   -2.823
bist    fast   +1.534    0.000     -0.241   -2.823
shift   fast   +7.066    0.000     +0.099   0.000
capture fast   +1.534    0.000     +0.099   0.000
======= ====== ========= ========= ======== ========

Every view of the stand-in folder read without fault::

    view fb_gather.lef: BLOCK 1609.44 x 937.44 um, 273 signal pins
    view aurochs_fb.lef: BLOCK 3248.64 x 2158.38 um, 414 signal pins
    view fb_gather_slow.lib: cell fb_gather, 273 pins
    view fb_gather.v: 28084 cells
    view fb_gather.odb: 107885 instances, 28527 nets
    read aurochs_fb_slow.spef, 2646 antenna diodes not in the netlist (2002 warnings)

Each fault case failed as it should::

    fault truncated_lef: failed with "FAIL aurochs_fb.lef"
    fault wrong_spef: failed with "FAIL aurochs_fb_slow.spef"
    fault moved_figure: failed with "differs from sign-off"
    fault missing_figure: failed with "no sign-off figure"

Without a routed top there was no sign-off run of it to compare with, so the
comparison ran only against the control report, and ``make handoff-check``
on ``build/handoff/`` fails, as it must, for want of the top's views.

The SPEF corners
----------------

The hand-off SPEFs are the project's extraction (``make spef-LEVEL``), which
gives the slow and the fast corner the same nominal RC. Sign-off extracts
afresh with the kit's maximum RC at slow and minimum RC at fast, which raise
and lower the capacitance by 12%. On the partition, timed from its hand-off
netlist and SPEF in a session like the check's, with the SPEF's capacitance
unit scaled by hand:

====== =================== ========= ========= =================================
corner capacitance         setup WNS hold WNS  worst setup path
====== =================== ========= ========= =================================
slow   nominal (hand-off)  +0.256    +0.280    ``seg_dy_q[4]`` to ``addr_q[1][5]``
slow   x1.12               -0.060    +0.310    ``stage_head`` to ``addr_q[2][8]``
fast   nominal (hand-off)  +2.251    +0.107
fast   x0.88               +2.275    +0.085
====== =================== ========= ========= =================================

The slow figures differ by 316 ps, over six times the check's limit, so the
top's hand-off figures cannot be expected to meet sign-off's until the SPEFs
are extracted at sign-off's corners. The partition's timing models are written
from the same nominal extraction.

Not checked
-----------

The top's figures were not compared with sign-off's, and none of the top's
real views exist. The GDS files are listed and hashed but not opened, and the
DEF is not read. The typical corner is read as Liberty only and not timed.
The nets of a SPEF are checked only through the drivers that must carry
parasitics. The manifest's commit for a view built before the collecting
checkout rests on its build time, because the route, ECO, abstract and SPEF
steps record no commit of their own.
