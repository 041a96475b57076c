=============================================
top-1 Test inputs under the crossing bound
=============================================

The first placement of ``ddu_top`` ran the synthesized netlist of the first
top RTL through the floorplan, power grid, scan swap, global placement and
repair (``flow/ddu_top/place.tcl``, 4 threads). Repair could not converge.
Its own table showed every violating endpoint at about -4 ns:

.. code-block:: text

      Iter | ... |    WNS    |   StTNS   |    EnTNS    | Viol | Worst
        0* | ... | -4134.147 |  -82449.7 | -33253432.0 | 8639 | u_crossbar.g_queue\[4\].u_queue.in_valid$_SDFF_PN0_/D
     final | ... | -4022.931 |  -79682.1 | -33224008.0 | 8636 | g_output_queue\[7\].u_output_queue.out_release\[0\]$_SDFF_PN0_/D

The worst path started at ``test_mode`` with 4,500 ps of input delay against
``cfg_clk`` and ended on a ``core_clk`` register through the reset bypass.
The constraints gave ``scan_en`` and ``test_mode`` an input delay against
both clocks, so their paths into ``core_clk`` registers fell under the
1,111 ps bound of the ``cfg_clk`` to ``core_clk`` crossing, with the 4.5 ns
counted in. The stage then stopped at its constraint gate, because the two
reset ports had no input delay.

The constraints were changed so that ``scan_en`` and ``test_mode`` are timed
against ``core_clk`` alone, and each reset has a nominal input delay at its
own clock's edge under its ``set_max_delay`` bound. The next run is top-2.

The ``ddu_slice`` Liberty did not exist, so paths into and out of the slices
were untimed, and the gate on constrained endpoints was not run.
