Routed simulation
=================

The scan shift through all 40 chains and the March C- memory BIST run on the
routed netlists of both levels (``build/fb_gather/final.v`` for each of the
four partition instances and ``build/aurochs_fb/final.v``), without timing
annotation, with the project's SRAM models. Both are in CI (``make
sim-routed``, step ``sim_routed``), and ``make sim-faults`` shows each check
failing on a planted fault. The figures below are from the CI run on a clean
checkout of commit ``23674ed``.

Scan shift
----------

``make sim-routed`` runs the bench ``tb_scan_shift`` (``tests/scan/``). It
sets ``test_mode`` and ``scan_en``, shifts 1,400 cycles at 20 ns (50 MHz) into
all 40 chains at once, with a ``0011`` preamble, a marker with the chain
number and a pseudo-random stream on each ``scan_in``, and
compares every bit that leaves each ``scan_out`` with what entered the chain
its length earlier. ``tests/scan/compare_chains.py`` then holds the length
that the bench measured for each chain against the flow's chain report.

::

    Chain 0 (aurochs_fb chain 0): 460 flops, 940 bits checked
    Chain 8 (u_gather0 chain 0): 367 flops, 1033 bits checked
    SCAN SHIFT PASS
    Chain lengths: 40 agree with the reports, 0 do not

============================ ================================
figure                       value
============================ ================================
chains                       40 (8 at the top, 8 a partition)
flops a chain                460 to 461 (top), 367 (partition)
shift cycles                 1,400 at 20 ns
bits compared                40,572, none wrong
simulation time              2.6 s
============================ ================================

March C- BIST
-------------

The bench ``tb_bist`` releases both resets, reads IDCODE, writes the BIST
start level through the TAP, polls ``BIST_STATUS`` every 335 ``clk`` cycles
and reads the result once the run is done. All 20 memories, the 16 in the
partitions and the 4 warp banks, are tested at once.

::

    IDCODE reads 1af8b001
    Start level written at clk cycle 690
    BIST_STATUS at the end: valid 1 running 0 done 1 pass 1 stale 0 fail 00000 cycles 10253 level 1
    BIST cycles: 10253 by the BIST_STATUS counter, 10505 clk cycles from the start level to the done snapshot
    BIST PASS

The run takes 10,253 cycles by the controller's own counter, against the
limit of 50,000, and 10,505 ``clk`` cycles from the start level to the done
snapshot, which includes the crossing of the start level and of the status
handshake. The simulation took 5.3 s.

``make sim-faults`` cuts a partition's chain and bypasses one flop of a top chain
in copies of the routed netlists, and the scan shift fails on each; it plants
a stuck bit in bank 2 of ``u_gather1``, and BIST reports that memory failing.

Not checked here
----------------

Neither bench annotates delays, so both check the connection and the order
of the routed netlists and not their timing, which the sign-off's slack check
and flat timing cover. Capture is not simulated on the routed netlists, and
a memory fault is planted only in the fault run.
