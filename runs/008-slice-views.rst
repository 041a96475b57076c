=============================================
008 Slice hand-off views from placement
=============================================

The top needs an abstract and a timing model of the slice before the slice
is routed. The slice's input stage had changed since run 007 (the credit sums
are now formed from registers before ``out_release`` selects one), so the
stage chain reran from synthesis on the committed RTL first, and the views
were written from that placement:

.. code-block:: text

   make slice-report
   make slice-views SLICE_VIEW_STAGE=place

``flow/ddu_slice/views.tcl`` writes ``ddu_slice.lef`` by
``write_abstract_lef -bloat_occupied_layers`` and one Liberty model per corner
by ``write_timing_model``, each in an OpenROAD session with only that corner
loaded. With several corners loaded, the fast model would get the slow
corner's clock-to-output. The functional SDC now skips ``set_driving_cell``
when ``::timing_view`` is set, because the model generator counts the clock
port's driving cell into every arc. The clock-to-output of ``in_ready`` at
the smallest load shows that the three models differ as they should:

.. code-block:: text

   ddu_slice_slow.lib     values("439.38251,443.74374,451.49216, ...
   ddu_slice_fast.lib     values("254.28693,256.32495,259.90720, ...
   ddu_slice_typical.lib  values("322.75262,325.59845,330.68536, ...

The placement figures are given in the following table against run 007
(slow corner setup, fast corner hold, ideal clocks, each corner in its own
session).

====================================  ============  ============
Figure                                007           008
====================================  ============  ============
RTL                                   before        credit sums registered
Setup WNS placed (ps)                 +17.2         +110.1
Hold WNS, fast corner (ps)            -4.7          -5.8 (23 endpoints)
Utilization placed                    46.90%        46.90%
Cells placed (taps excluded)          19,181        19,334
SLVT share of cells                   9.78%         10.15%
====================================  ============  ============

The worst path is now ``core_rst_n`` to ``u_front_table.age_due`` (+110.1 ps);
``out_release`` no longer limits. Stage times on 8 threads: synthesis 40 s,
grid 26 s, scan swap 31 s, global placement 94 s, place 49 s, views about
15 s a corner.

The views of this run have ideal clocks and no tree latency. ``make
slice-views`` now writes them from the clock tree database (run 009), which
replaces these files. Not checked: the models against flat timing of the
top, and the abstract's pins against the top's wiring.
