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
slow one, and would cost the read paths the same amount of setup.

The designed lead of 0.8 ns was kept and not derived again from the fast
corner's hold, and the count of hold cells was not brought down.
