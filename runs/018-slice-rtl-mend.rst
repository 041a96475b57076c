=============================================
018 Slice on the mended RTL
=============================================

The RTL of commit 83aa0b7 changes the slice in three places (design review
F19 to F21). The slice control drops a BIST start taken while BIST runs.
At the tracker a copy of a key from a later batch joins the lookup of its
key and goes on as a follower instead of waiting, and a marker's batch ends
join the entry just ahead of it. The output credit counter is 6 bits wide
and starts at 32, for the top's 32-entry output queues. None of this
touches the floorplan, grid or clock structure, so the slice ran again from
synthesis with the settings of run 016.

The first try on the RTL with the follower rule alone was stopped in its
detailed route, because the testbench's long uniform runs then still missed
4.0 keys per cycle on some streams and the marker join was added to the
slice. Its placement and global route read as the final run did (global
route setup +18.1 ps, hold +5.1 ps).

Results
=======

The slice ran from synthesis to GDS and views with ``SLICE_THREADS=8`` at
commit 83aa0b7's RTL in 29 minutes, beside the top's synthesis. The figures
are given in the following table against run 016 (slow corner setup, fast
corner hold, extracted parasitics).

====================================  ============  ============
Figure                                016           018
====================================  ============  ============
Setup WNS, SS, final report (ps)      +37.4         +34.8
Hold WNS, FF, final report (ps)       +3.5          +3.5
Setup slack, sign-off (ps)            +63.8         +96.8
Hold slack, sign-off (ps)             +3.5          +3.5
Power at TT, sign-off (mW, estimate)  19.43         19.47
====================================  ============  ============

The whole sign-off run (``signoff run signoff/ddu_slice.toml -j 5
--record``, commit 83aa0b7, 1,804 s, beside the top's placement and tree
stages) gives SIGNOFF PASS with 27 checks passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 888 s
   PASS  clocks       16 of 16 items passed, 1116 s
   PASS  ir           2 of 2 items passed, 1400 s
   PASS  gatesim      16 of 16 items passed, 1400 s
   PASS  mutants      2 of 2 items passed, 1799 s
   SIGNOFF PASS ddu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures, written to ``runs/signoff.csv``: setup +96.8 ps and hold
+3.5 ps, 19,306 cells at synthesis, power 19.47 mW at TT on the workload
(an estimate on the typical-only SRAM view), static drop VDD 0.261% and
VSS 0.277% against 0.5%, clock slew 45.9 ps at TT against 60 ps, port
registers within 23.2 ps of their mean at SS, mutants 30 of 30 and 20 of
20 in control. ``make check-floorplan`` passes on this slice and the top's
placement of run top-23.

The flow's final report gives 5.14% SLVT instances and a placed
utilization of 52.5% (floorplan check, band 50.2 to 54.2%). Not checked
here: the flat timing across the levels, the SLVT share of the whole design
and the scan shift, which need the top of run top-23 to its end.
