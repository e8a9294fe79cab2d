First synthesis and the choice of LANES
=======================================

Both levels were synthesized at full size for each accepted lane count, with
the partition as a black box at the top (``make synth LANES=16``, ``32`` and
the committed package for 64, at commit ``317cf31`` and the ones before it).
Counts include buffers and exclude the memories.

======= ============ ============ ====================
LANES   fb_gather    aurochs_fb   4 x fb_gather + top
======= ============ ============ ====================
16      21,264       18,180       103,236
32      23,458       19,385       113,217
64      29,247       22,145       139,133
======= ============ ============ ====================

The plan estimates 24,000 cells a partition, 20,000 at the top and 116,000
as placed. 32 lanes come nearest, 2.4% below the estimate, so the package
sets ``LANES`` to 32. Each partition handles a segment in two sub-cycles, a
frame takes 3,072 cycles plus the row writes (about 40,600 frames a second),
and the segment latency is 8 cycles.

At 64 lanes the partition came to 29,000 cells, and its first placement needed
a partition about 2.1 mm wide instead of the planned 1.6 mm. That would have
broken the 3:2 outline of the die.

The bench figures at 32 lanes (``signoff run signoff/aurochs_fb.toml --only
bench``, commit ``317cf31``):

::

    PASS  bench        15 of 15 items passed, 26 s
    figures: ... bench_frame_cycles=3081 bench_lanes=32 bench_segment_latency=8 bench_bist_cycles=10253

The throughput goal, normalized to 64 lanes, is 3,081 x 32 / 64 = 1,540.5
cycles a frame against at most 1,551.

The synthesis estimate at 32 lanes meets 8 ns for the partition (0.07 ns to
spare by its layout estimate). This is an estimate before placement, not a
timing result.
