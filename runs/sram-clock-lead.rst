SRAM clock lead
===============

The SRAM clock pins of each level are tapped from their own trunk so that
they lead the level's registers by 0.8 ns at the slow corner, and the
macros' hold at their data inputs is met by that lead instead of by delay
cells. After extraction the first full pass measured 1.10 ns in the
partitions and 1.44 ns at the top, because the flow set the lead on
placement estimates, which put the registers' deeper tree about 0.3 ns
early.

Change
------

The lead is now the clock insertion at each SRAM clock pin against the mean
of the level's registers, rising edge, slow corner. The clock tree stage sets
it on global route estimates, which came within 30 ps of extraction. The ECO
stage on the routed database sets it again on extracted wires
(``flow/common/sram_clock.tcl``, ``flow/common/eco.tcl``), takes out the
delay cells in front of SRAM inputs that hold no longer needs at that lead,
repairs, reroutes, and prints the lead of every pin. A pin outside 0.8 +-
0.05 ns is reported as a miss, and the layout is kept, since a pin that leads
too little has no delay cell left to remove.

Partition
---------

``make route-fb_gather`` on the frozen outline, ECO log (extracted, ns):

============================ ========== ========== ==========
figure                       run A      run B      run C
============================ ========== ========== ==========
lead, slow, mean             0.780      0.780      0.726
lead, slow, spread of 4      0.018      0.015      0.016
lead, fast, mean             0.307      0.303      0.300
pins within 0.8 +- 0.05      4 of 4     4 of 4     0 of 4
hold cells at SRAM inputs,   257        248        273
before the ECO
removed by the ECO           38         43         16
after the ECO                273        418        559
ECO setup / hold slack       +0.255 /   +0.170 /   +0.162 /
                             +0.107     +0.109     +0.090
============================ ========== ========== ==========

Run A is the partition with its TopMetal1 straps at 158.24 um, run B the
same with narrower via stacks under the straps, run C with its pins moved
clear of the strap pairs as well. Run C's trunk had no delay cell left, so
its lead could not be raised.

The check on extracted timing shows that the padding is still needed. The
lead is made of tree depth, and at the fast corner, where hold is judged, it
falls to 0.30 ns. The 512x64 macro's ``A_DIN`` hold there is 0.36 to 0.48 ns
(its Liberty, hold_rising for a write), and the launching register adds only
about 0.1 ns of clock to output. About 230 ``A_DIN`` bits therefore keep
their delay cells. The ECO removed the cells that hold did not need at the
set lead, and its hold repair, which keeps a 0.05 ns margin, put more back in
each run. A lead that holds at the fast corner would be about 1.1 ns at the
slow one. It would cost the paths into the macro the added lead, of the
more than 5 ns of setup slack they keep, and give it to the read paths (plan,
section *Hold cells on the SRAM inputs*).

The designed lead of 0.8 ns was kept and not derived again from the fast
corner's hold, and the count of hold cells was not brought down.

Top
---

The top's four warp banks are clocked from their own trunk in the strip. Three
ways of setting their lead were run; figures are the slow corner, leads
against the mean of the top's 3,685 registers.

========================================= ================ ==================
attempt                                   lead as the flow lead on sign-off's
                                          read it (ns)     slow parasitics
                                                           (ns)
========================================= ================ ==================
1. clock tree stage, placement estimates  0.8 (estimated)  1.44 after
   (first full pass)                                       extraction
2. ECO stage, the layout tool's own       0.804 to 0.851   0.879 to 0.940
   extraction (layouts of commit
   ``1f3df3b``)
3. ECO stage, sign-off's slow             0.771 to 0.800   0.771 to 0.800
   parasitics (branch ``sram-lead-rc``,
   commit ``b6c824c``), top alone
3. the same, partition rebuilt by the     0.651 to 0.827   0.651 to 0.827
   same stage
========================================= ================ ==================

Attempt 2 set the lead on the layout tool's extraction, which reads about 4%
more capacitance than sign-off's open extraction and carries no corner scale;
sign-off takes the slow corner at 1.12 times the extracted capacitance. The
registers' tree is deeper than the SRAM trunk and slows more with the
capacitance, so the lead grew by about 0.08 ns on sign-off's parasitics.

Attempt 3 writes the routed layout out in each round of the ECO's lead loop,
extracts it as sign-off does at its slow-corner scale (the same script as the
hand-off parasitics), and reads that for the slow corner; the fast corner and
the repair keep the tool's extraction. Its reading before the ECO equalled the
clock report's of attempt 2 to the picosecond (0.879 to 0.940 ns). Run on the
top alone, in a build folder holding the layouts of commit ``1f3df3b``
(``make route-aurochs_fb NUM_CORES=8`` with the partition held), the loop
added one ``sg13g2_buf_1`` to the trunk, and the ECO ended with::

    ECO after: setup 0.446 ns, hold 0.063 ns
    slow   SRAM lead                            4    0.788    0.771    0.800    0.028
    ECO SRAM clock lead: 4 of 4 pins within 0.800 +- 0.050 ns at the slow corner, on sign-off's parasitics

with no router violation and 1,032 hold cells, as on commit ``1f3df3b``.

The same stage then rebuilt the partition. Its lead already lay within the
tolerance on sign-off's parasitics (0.791 to 0.812 ns), so the loop made one
reroute round instead of three, and the partition's wires and its timing
views came out slightly different (ECO setup and hold +0.354 and +0.085 ns, as
before). On those views the top placed differently, its route left 124
violations where it had left 1, its hold repair grew from 1,051 to 1,520
cells, and the ECO ended at setup +0.018 ns, hold +0.034 ns, 457 violations
and leads of 0.651 to 0.827 ns. The top's routing is that close to its limit
(global route overflow, ``signoff/pending``) that a small change in the
partition's model moved it this far. Attempt 3 is therefore kept on its branch
and not merged; the lead stays in ``signoff/pending`` until the top routes
with margin.

Attempt 3 with the placement margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The branch ``placed-margin`` (run record *Partition placement*, section
*Placement slack on the frozen outline*) was merged with this one (commit
``0a05316``) and both levels were laid out again (``make route-fb_gather``,
then ``make route-aurochs_fb``, ``NUM_CORES=8``). Both routed with no
violation after the ECO stage, and every SRAM clock pin came within the
tolerance on sign-off's slow parasitics:

================================ ================ ================
figure                           partition        top
================================ ================ ================
lead, slow, sign-off parasitics  0.799 to 0.811   0.783 to 0.812
lead, fast, own extraction       0.292 to 0.304   0.292 to 0.330
ECO setup / hold, own extraction +0.336 / +0.092  +0.428 / +0.056
hold cells after the ECO         264              1,472
global route overflow            7 tracks         7,091 tracks
================================ ================ ================

The partition's ECO result equalled that of the placement branch alone, so
the top placed and routed as there. These layouts have not been signed off
whole; they are the candidate that would take the SRAM lead and the placed
setup rows off ``signoff/pending``.

On these layouts ``signoff run signoff/aurochs_fb.toml --only slack`` (its
own output folder) passed::

    PASS  slack        90 of 90 items passed, 215 s
    figures: period_ns=8 setup_slack_ns=0.30271 hold_slack_ns=0.05181

That is setup +0.303 ns at the slow corner and hold +0.052 ns at the fast
corner, against +0.078 and +0.064 ns on the released layouts. It is not a
whole run.

The partition of these layouts was signed off whole without ``--record``
(``signoff run signoff/fb_gather.toml -j 8``, own output folder). Every check
passed but ``record``, which held the new figures to those of the released
layouts in ``runs/signoff.csv``::

    PASS  slack        72 of 72 items passed, 545 s
    PASS  drc          3 of 3 items passed, 2216 s
    PASS  mutants      2 of 2 items passed, 2351 s
    FAIL  record       18 of 20 items passed, 0 s
            fail power_mw: 39.388, recorded as 40.778 (within 0.816)
            fail wire_length_um: 1.8122e+06, recorded as 1.7441e+06 (within 3.49e+04)
    SIGNOFF FAIL fb_gather (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Setup was +0.195 ns and hold +0.071 ns. The two figures moved with the new
placement (3.9% more wire, 3.4% less power); merging the branches needs whole
runs of both levels with ``--record``, which write the new figures.
