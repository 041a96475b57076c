====================================
top-28 Top from synthesis, again
====================================

Run top-27 (record ``runs/top-27-rebuild.rst``) was lost with its build
folder, so this run lays out the top again from synthesis into an empty
build folder, on the present RTL (that of commit 54c10bf) with the flow
of commit 2ecaaa6 (repository at commit 03e5f4d). The thread counts are
those that made runs top-24 to top-26: 10 up to the trunk stage
(``make top-trunk``) and 12 from the hold stage on (``make top-route
TOP_THREADS=12``), so that each stage can be set against those runs.

The slice
=========

The slice was laid out again from synthesis first, with the settings of
run 018 (``make slice-gds slice-views SLICE_THREADS=8``), in 3,384 s of
stage time (run 018: 29 minutes; the top's synthesis ran beside it). Its
final report (``make slice-report-final``) gives the figures of run 018:
setup +34.8 ps at SS, hold +3.5 ps at FF with 0 failing endpoints, clock
slew 63.1 ps, SLVT 5.14%, and 0 markers after the ECO's detailed route.
The slice's whole sign-off run at commit 6b62f82 (SIGNOFF PASS) stands
for it, since neither its RTL nor its flow has changed; it was not run
again.

The top up to the tree
======================

==================  ===========  ===============================================
Stage               Elapsed (s)  Note
==================  ===========  ===============================================
synthesis           621          141,040 cells (run top-24: 141,040)
floorplan           19
grid (pdn)          168
placement           2,277        142,375 cells (run top-24: 142,375, 1,759 s)
==================  ===========  ===============================================

The elapsed times are those of the stage logs; placement took about a
third longer than in run top-24 on this machine, and the slice's stages
about twice as long as in run 018.

The tree stage's passes repeat those of run top-25 (record
``runs/top-25-tree-repeaters.rst``) to the figure, as its log shows:

.. code-block:: text

   cts: after late gates 27721 pins, mean 904.4 ps, from 875.3 to 977.5 ps, spread 102.3 ps
   clock repeat: 112 repeaters on 29 nets
   balance: round 0, 1652 stages, 0 levels raised, 25.6 ps a stage, mean arrival 927.0 ps

Time in the tree stage
======================

The stage's log lines, stamped with the time at which each was written,
show where its time goes: the tree builder and the leaf-net balance take
about four minutes, and each balance of the gated branches most of the
rest, because each balance stage goes in by one ``insert_buffer`` call:

.. code-block:: text

   01:43:00 balance: round 0, worst branch mean 259.4 ps from the target
   02:00:03 balance: round 0, 3792 stages, 29 levels raised, 47.3 ps a stage
   02:02:41 balance: round 0, worst branch mean 157.6 ps from the target
   02:16:03 balance: round 0, 2482 stages, 0 levels raised, 23.5 ps a stage
   02:20:22 balance: round 0, worst branch mean 97.2 ps from the target
   02:29:37 balance: round 0, 1652 stages, 0 levels raised, 25.6 ps a stage

Each insertion thus takes about a quarter of a second. A trial outside
the flow, from this run's placement at 4 threads, read every branch's
mean arrival before the first stage of a round went in (in
``balance_branches`` and in the tree stage's leaf-net balance), so that no
read waited for a timing update after an insertion. Its first balance of
the gated branches took 910 s for 3,703 stages (this run: 1,023 s for
3,792), and left the top's registers from 715.9 to 1,000.9 ps (spread
284.9 ps) where this run had 715.9 to 933.4 ps (217.4 ps). Its thread count
differed too, so the difference in the result is not the change's alone.
It saved about a tenth of the time and balanced worse, so it was stopped
and not taken into the flow: the time lies in the insertions themselves.

Where the run stands
====================

At the time of this record the tree stage, started at 01:38, is in its
setup repair after the tree: before the repair the stage read -856.9 ps
setup and -121.4 ps hold on its estimates (scan_en and test_mode still
free), and the repair began at -175.1 ps on 10,112 endpoints with the two
test controls held low and clock reconvergence pessimism removal off.
The trunk stage follows in the same make (``make top-trunk``) and then
``make top-route TOP_THREADS=12`` runs the hold stage, the global route
and the detailed route. At run top-25's pace, a third slower here, the
detailed route would end some ten hours after synthesis, beyond the end
of the session, so the ECO rounds (with the time-limited detailed route
of commit 2ecaaa6), the final stage and the whole sign-off of the top are
still to run. Each stage that ends is kept by its content stamp in the
build folder, from which ``make top-gds TOP_THREADS=12`` continues.

The build folder was gone when the machine was next started, so the run
ended in the tree stage's setup repair, and none of its later stages is
known.

No picture of this run is committed: no stage past placement had ended
at the time of this record, and its placement has the cell count of run
top-24's, whose picture is ``runs/top-24-place.png``; whether the two
placements are the same cell for cell was not checked.
