Partition IR drop
=================

Before routing, an estimate of the partition's static IR drop on VDD gave
about 10%, against the partition's 2% share, and the miss was listed as open.
The sign-off run of the routed partition (run record *Sign-off runs*) then
measured 0.11%. This record compares the two and shows where the estimate's
drop came from.

The estimate
------------

The estimate was a short script that was not committed. It was run from
``build/gr`` on the placed partitions of the global route trials, before
commit ``495a65c``::

    set P /opt/orfs/flow/platforms/ihp-sg13g2
    read_liberty $P/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
    read_db $::env(ODB)
    read_sdc $::env(SDC)
    source $P/setRC.tcl
    set_pdnsim_net_voltage -net VDD -voltage 1.08
    analyze_power_grid -net VDD -source_type STRAPS -voltage_file $::env(OUT)

No activity is read, so every cell switches at the timer's default rate. Four
of the five trial layouts (1.60 to 1.69 mm wide) gave 9.5% to 10.4%, and one
of the two 1.64 x 0.92 mm trials gave 7.0%. On the first trial (1.60 x 0.88 mm)
the report was::

    [WARNING PSM-9101] Net VDD: 4 pin(s) of blocks have metal that no wire or via joins to a source, most of all u_bank0.u_macro/VDD! (76.5 % of its area).
    Total power      : 1.07e-01 W
    Supply voltage   : 1.08e+00 V
    Worstcase IR drop: 1.09e-01 V
    Percentage drop  : 10.14 %

The drop was local. Only 121 cell pins saw more than half of the worst drop, all
of them at x = 567 to 689 um and y = 423 to 469 um, which is the east edge of
the logic column. The median pin saw 1.5 mV.

The sign-off measurement
------------------------

The sign-off command measured the routed partition of commit ``612b6a2``. It
takes its supply as ideal on the 19 VDD pin shapes, which are the full-length
TopMetal1 straps, and its cell powers from a simulation of the bench workload
in func mode at the typical corner::

    PASS  total    39.05 mW on the run lanes=32,test=workload, mode func, corner typ_1p20V_25C
    PASS  drop/VDD 0.10692 % (at most 2), 1.28 mV at _31082_ (734.881, 491.82)
    PASS  drop/VSS 0.077917 % (at most 2), 0.935 mV at _30521_ (728.64, 487.326)

Comparison
----------

The estimate's script was run again, unchanged, on the routed layout that the
sign-off read (``eco/6_final.odb`` of the partition's flow). With that run
added, the method and the layout can be told apart:

======================= ================= ================= =================
item                    estimate, placed  estimate, routed  sign-off, routed
======================= ================= ================= =================
layout                  1.60 x 0.88 mm,   1.70 x 0.92 mm,   1.70 x 0.92 mm,
                        placed            routed            routed
supply                  1.08 V, slow      1.08 V, slow      1.20 V, typical
activity                default           default           bench workload
total power             107 mW            105 mW            39.1 mW
sources                 TopMetal1 pins    TopMetal1 pins    TopMetal1 pins
worst drop              109.5 mV          54.7 mV           1.28 mV
worst drop, percent     10.14%            5.06%             0.11%
mean drop               2.03 mV           1.27 mV           0.28 mV
======================= ================= ================= =================

The sources and the resistances were not the cause. The partition's VDD pins
are its full-length TopMetal1 straps on both layouts, and the estimate fed the
grid from these pins, as the sign-off does. Rerun with ``-source_type FULL``,
the estimate gives the same 10.14% and 5.06% as with ``STRAPS``, so the pins
and not that option set its sources. The layer and via resistances of the tech
LEF are the values that the sign-off uses. The grid has the same layers and
pitch on both layouts, with Metal5 straps and TopMetal1 straps about 91 to
95 um apart.

The estimate was high for two reasons:

* About half of the drop was lost between the trial layout and the routed one
  at the same power. The hot spot moved from the logic column's east edge to
  the south rows under the macro stack, which commit ``495a65c`` left to
  routing. The same commit widened the outline and cut the macro grid's via
  stacks to one row, and the macro straps later gained two-cut vias (commit
  ``43b7fb5``). These changes were not run apart, so their separate shares are
  not known.
* Default activity overstates the current where the drop is worst. On the
  routed layout, the 590 cells that see more than half of the estimate's worst
  drop lie at x = 624 to 1,447 um and y = 7 to 189 um. They draw 6.47 mW at the
  default rate but only 0.036 mW in the bench workload. Over the whole
  partition the current falls by about 3x (97 mA to 33 mA), which matches the
  drop in the mean more closely than the drop in the worst case.

Not checked
-----------

The sign-off's activity comes from the func workload, and the BIST inputs do not
toggle in it. The drop in BIST and in scan shift, where the macros and the
scan flops switch harder, has not been measured. Dynamic drop was not
analyzed. The estimate's VSS drop was not run. The reruns in this record used
the estimate's script with a single thread, one layout at a time, and took
under a minute each.
