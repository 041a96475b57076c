=============================================
010 Slice global route
=============================================

Global routing follows the clock tree with the layers and adjustment of the
placement's congestion estimate (signal M2 to M6, clock M4 to M6, 0.25 off
every layer), then repairs on the routes' parasitics inside an incremental
global route:

.. code-block:: text

   make slice-grt slice-report-grt

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              345995         94896           27.43%             0 /  0 /  0
   M3              463492        117813           25.42%             0 /  0 /  0
   M4              356861         69111           19.37%             0 /  0 /  0
   M5              403834         28125            6.96%             0 /  0 /  0
   M6              314505         46434           14.76%             0 /  0 /  0
   Total          1884687        356379           18.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 250888 um
   [INFO RSZ-0046] Found 142 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 141 hold buffers.

Before repair the routes gave +4.5 ps of setup and +1.0 ps of hold; the hold
buffers then took setup to +1.0 ps. The figures are given in the following
table against run 009 (slow corner setup, fast corner hold, each corner in
its own session).

====================================  ============  ============
Figure                                009 tree      010 route
====================================  ============  ============
Parasitics                            placement     global route
Setup WNS (ps)                        +29.3         +1.0
Setup TNS (ps)                        0             0
Hold WNS, fast corner (ps)            +6.3          +4.0
Global route overflow                 -             0
Largest clock-pin slew, slow (ps)     60.9          65.8 (bank 3)
Utilization                           48.62%        48.68%
Cells (taps excluded)                 22,603        22,744
====================================  ============  ============

The worst setup path is ``core_rst_n`` to ``u_front_table.age_due`` at
+1.0 ps, the path that led at the tree stage. With no overflow and no
negative slack the database went on to detailed routing. The largest
clock-pin slew is now at bank 3's clock pin, hung on a leaf net whose driver
is 17.9 um away.

Not checked: clock-pin slew at the typical corner, and antenna rules, which
the ASAP7 technology LEF does not define.
