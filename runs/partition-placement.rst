Partition placement
===================

``make place-fb_gather`` places the partition on the planned 1.6 x 0.88 mm
outline with the committed package (32 lanes). The four 512x64 macros are
turned into two facing pairs at the east end with a 60 um pin band in each
pair, the logic column lies to the west, and all 273 pins are on the south
edge. The figures below come
from ``build/fb_gather/place_timing.log`` and the stage logs of a CI run from a
clean checkout (commit ``b5a48b9``, and again at the README's commit, with the
same result).

::

    Setup WNS 0.241 ns, TNS 0.000 ns, hold WNS -0.720 ns
    addr_q[3][6]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.38    7.14    0.24 (MET)
    [INFO DPL-0009] Utilization: 76.2%

What decided it
---------------

The first placements missed by far, and each cause was found in the worst
paths and fixed in the flow or the RTL:

============================================== ========== =====================================
cause                                          slack      fix
============================================== ========== =====================================
``rst_n`` and ``scan_en`` buffered as chains   -1.6 ns    trees built by location from the
of up to 38 buffers (recovery)                 recovery   placed loads
one BIST background register feeding all four  -1.64 ns   RTL: background expanded per bank
banks' ``A_BIST_DIN``
``lane_misses`` summed in one stage            -2.38 ns   RTL: count split over stages
read-data registers away from ``A_DOUT``       +0.11 ns   each register placed beside the pin
                                                          it samples (+0.67 ns)
tie cells shared across the macro pins, moved  --         one tie cell beside each tied macro
up to 740 um                                              input
============================================== ========== =====================================

After these the worst paths run into the bank address registers
(``u_address.seg_dy_q`` and ``part_q`` to ``addr_q``), with 0.24 ns to spare.
The reset recovery paths have 1.97 ns.

Not checked, or still open
--------------------------

* Hold into the SRAMs is -0.72 ns at ``A_DIN`` with ideal clocks. It is met
  by clocking each SRAM early in the clock tree, which is not built yet.
* A trial global route overflowed on 2,775 tracks, in the rows under the
  macro stack and at the south end of the first pin band. Pin access on the
  turned macros is therefore not yet shown.
* The partition's utilization is 76% of the core with the macros (61% of the
  rows' area). At 63% with macros the partition would be about 1.93 mm wide,
  which the outline at RTL freeze must settle.
* The tie cells beside the macro pins were first left without supplies. The
  placement check (``make check-placed-fb_gather``) found 1,032 open supply
  pins and the flow now connects them.

Placement slack on the frozen outline
-------------------------------------

On the frozen outline the placed partition reads -0.063 ns of setup at the
slow corner with ideal clocks (``make place-fb_gather``, layouts of commit
``1f3df3b``), at one endpoint, ``addr_q[3][7]``; the next is +0.01 ns. The
repair after detailed placement (``flow/common/place_repair.tcl``) ended at
-0.06 ns, and the report after legalization kept that.

One attempt at it was run on the branch ``placed-margin`` (commit
``a031199``), with the layouts of commit ``1f3df3b`` as its start: the repair
aims at a setup margin of 0.1 ns at the partition (none at the top), so that
what legalization takes back leaves the path positive. Figures are the flow's
own, on the layout tool's extraction for the ECO rows:

================================ ================ ================
figure                           commit 1f3df3b   branch, a031199
================================ ================ ================
placed setup, slow, ideal clocks -0.063 ns        +0.037 ns
buffers inserted at placement    587              552
partition global route overflow  5 tracks         7 tracks
partition router violations      0                0
partition ECO setup / hold       +0.354 / +0.085  +0.336 / +0.092
top global route overflow        7,499 tracks     7,091 tracks
top router violations, route /   1 / 0            2 / 0
after the ECO
top ECO setup / hold             +0.446 / +0.063  +0.428 / +0.056
top hold cells after the ECO     1,032            1,472
================================ ================ ================

Both levels routed clean on the branch, and the placed slack is met. No
sign-off run was made on these layouts, so the branch is not merged; the row
stays in ``signoff/pending``. The top again came out with a different hold
repair (440 more cells) on a partition whose timing views had changed only
a little, as in the third attempt of the run record *SRAM clock lead*.

Running the branch showed a gap in the flow's restart: ``make
route-aurochs_fb`` remakes the partition's ECO and timing views when their
inputs change, but not the partition's clock tree and routing after a new
placement, and not ``build/fb_gather/final.gds``, which only ``make
route-fb_gather`` copies. A build from a clean checkout (CI, ``make
signoff``) runs every stage and is not affected; an incremental build must
call ``make route-fb_gather`` first.
