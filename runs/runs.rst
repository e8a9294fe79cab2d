Runs
====

One line for each run that decided something. Slack is at the slow corner,
with ideal clocks and estimated wires until the clock tree is built. Overflow
is the global router's count of overflowing tracks. Area is the placed design
area with the macros and, at the top, the partitions, as the placer reports it.

============================ ============= ========= ========= ========= ========= ======= ============= ===========================
run                          stage         WNS (ns)  TNS (ns)  hold (ns) overflow  DRC     area (um2)    record
============================ ============= ========= ========= ========= ========= ======= ============= ===========================
first synthesis, 16/32/64    synthesis     --        --        --        --        --      --            first-synthesis.rst
partition, 32 lanes          placement     +0.241    0.000     -0.720    2,775     not run 982,606       partition-placement.rst
top, 32 lanes, first         placement     -0.661    -5.922    -0.423    not run   not run 6,235,663     top-placement.rst
top, trees and wide wires    placement     +0.144    0.000     -0.407    not run   not run --            top-placement.rst
partition, 1.70 x 0.92 mm    global route  +0.276    0.000     -0.693    7         not run --            partition-global-route.rst
top, 3.43 x 2.22 mm die      placement     +0.110    0.000     -0.442    not run   not run --            top-placement.rst
============================ ============= ========= ========= ========= ========= ======= ============= ===========================
