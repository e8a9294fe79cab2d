Runs
====

One line for each run that decided something. Slack is at the slow corner,
with ideal clocks and estimated wires until the clock tree is built, and from
the sign-off command once a level is routed; hold is at the fast corner. Overflow
is the global router's count of tracks over its derated capacity, the top's
last pass for the rows before release 1.2 and its final report from then on
(7,091 and 6,830 on the same layout), and for the status clear ECO its
incremental session's final report. Area is the placed design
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
partition, route run 1       global route  --        --        --        4,241     not run --            partition-route.rst
partition, route run 2       detail route  --        --        --        647       26,016  --            partition-route.rst
partition, route run 3       sign-off      +0.186    0.000     +0.054    2         0       --            partition-route.rst
top, warp row in the middle  global route  --        --        --        17,364    not run --            top-route.rst
top, channels blocked        global route  --        --        --        21,012    not run --            top-route.rst
top, warp pairs at the ends  detail route  --        --        --        1,721     190,130 --            top-route.rst
top, no layer rule           detail route  --        --        --        2,913     140-535 --            top-route.rst
top, TopMetal1 on 3.28 um    timing only   +0.077    0.000     +0.070    2,220     0       --            top-route.rst
flat, first routed pair      flat timing   -2.127    -9.943    +0.089    --        --      --            flat-timing.rst
partition, pin buffers, ECO  sign-off      +0.141    0.000     +0.107    2         0       1,067,337     signoff-runs.rst
top, first whole run         sign-off      +0.095    0.000     +0.046    2,220     1       --            signoff-runs.rst
flat, pin strip closed       flat timing   -0.921    -4.453    +0.054    --        --      --            flat-timing.rst
top, pin strip closed        sign-off      +0.266    0.000     +0.059    2,220     0       --            signoff-runs.rst
partition, IR drop estimate  IR drop       --        --        --        --        --      --            partition-ir-drop.rst
top, frozen outline, ten     detail route  --        --        --        <=13,499  <=2,012 --            top-frozen-outline.rst
partition, pre-freeze again  sign-off      +0.049    0.000     +0.056    2         0       1,069,011     signoff-runs.rst
flat, layouts 23674ed        flat timing   +0.169    0.000     +0.028    --        --      --            flat-timing.rst
flat, one reference, budgets flat timing   +0.169    0.000     +0.056    --        --      --            flat-timing.rst
top, outputs held to budgets detail route  +0.296    0.000     +0.079    578       0       --            top-route.rst
top, frozen, strip between   detail route  +0.419    0.000     +0.054    2,788     0       --            top-frozen-outline.rst
partition, frozen, 069b3c9   sign-off      -0.022    -0.022    +0.076    5         0       1,508,753     signoff-runs.rst
partition, frozen, 1f3df3b   sign-off      +0.183    0.000     +0.079    5         0       1,508,753     signoff-runs.rst
flat, sign-off parasitics    flat timing   +0.078    0.000     +0.064    --        --      --            flat-timing.rst
top, frozen, 1f3df3b         sign-off      +0.078    0.000     +0.064    7,499     0       7,011,800     signoff-runs.rst
both, clean checkout f1ab89f sign-off      +0.078    0.000     +0.064    7,499     0       7,011,800     signoff-runs.rst
top, overflow baseline       global route  +0.102    0.000     -0.315    7,091     not run --            global-route-overflow.rst
top, wider bank gaps         global route  +0.202    0.000     -0.495    7,017     not run --            global-route-overflow.rst
top, routability target 0.85 global route  -0.122    -0.122    -0.334    7,349     not run --            global-route-overflow.rst
top, bank row by north row   global route  -0.257    -1.173    -0.485    4,777     not run --            global-route-overflow.rst
both, merged 0e0d192         sign-off      +0.303    0.000     +0.052    7,091     0       7,011,800     signoff-runs.rst
both, clean checkout b72047f sign-off      +0.303    0.000     +0.052    7,091     0       7,011,800     signoff-runs.rst
flat, timer settings         flat timing   +0.195    0.000     +0.052    --        --      --            flat-timing.rst
both, release 1.2, ffee319   sign-off      +0.303    0.000     +0.052    6,830     0       7,011,800     signoff-runs.rst
top, status clear ECO        sign-off      +0.142    0.000     +0.052    54        0       7,011,800     status-clear-eco.rst
top, 1.3 layout A            slack check   +0.248    0.000     +0.083    --        0       --            release-1-3.rst
top, 1.3 layout B, d2f4d0f   sign-off      +0.022    0.000     +0.031    3,801     0       7,011,800     release-1-3.rst
top, 1.3 ECO margin 0.35     targets       --        --        --        --        --      --            release-1-3.rst
top, 1.3 corner regs at pins global route  --        --        --        failed    not run --            release-1-3.rst
top, status clear ECO, 1.3   sign-off      +0.026    0.000     +0.032    78        0       7,011,800     status-clear-eco.rst
top, 1.4 layout A            slack check   +0.066    0.000     +0.035    3,852     0       --            release-1-4.rst
top, 1.4 layout B            detail route  --        --        --        10,342    78      --            release-1-4.rst
top, 1.4 layout C, 78c352b   sign-off      +0.057    0.000     +0.045    9,262     0       7,011,800     release-1-4.rst
top, 1.4 layout D            ECO stage     --        --        --        9,262     0       --            release-1-4.rst
top, status clear ECO, 1.4   sign-off      +0.052    0.000     +0.038    72        0       7,011,800     release-1-4.rst
ECO, settled, add0079        sign-off      +0.053    0.000     +0.045    92        0       7,011,800     status-clear-settled.rst
============================ ============= ========= ========= ========= ========= ======= ============= ===========================
