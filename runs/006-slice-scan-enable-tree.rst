=============================================
006 Slice placement: scan_en tree
=============================================

In run 005 every setup miss started at ``scan_en``, whose net reaches all
4,000 scan flops and the clock gates. Timing-driven global placement and
``repair_design`` buffered it as a chain of long-wire repeaters, ten buffers
deep:

.. code-block:: text

   555.5  555.5 v input external delay
    20.4  579.3 v input3335/Y (BUFx16f_ASAP7_75t_SL)
    28.1  607.4 v wire1530/Y (BUFx24_ASAP7_75t_SL)
    ...
    39.1 1007.9 v load_slew1481/Y (BUFx24_ASAP7_75t_SL)
    15.6 1023.6 v u_bank_pipeline.read[69]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
    -3.6   slack (VIOLATED)

With global-route parasitics the same chain missed by 178 ps. On that
netlist, gain-based buffering (``repair_design -buffer_gain 4``) buffered 7,142
nets and added 8.5% of area, and a fanout limit of 24 for repair left
-47.5 ps after timing repair; neither was kept.

The place stage now rebuilds the net behind the port buffer as a tree before
``repair_design``: the buffers that placement hung on it are removed, the
loads are split by location into groups of at most 24 by repeated halving,
each group gets a BUFx4f at its centre, and the buffers are grouped the same
way until the port buffer drives at most 24. On this netlist that made 256
leaf and 16 middle buffers. Repair then sizes them.

Both columns of the following table come from the same netlist (19,171 cells
after synthesis, 4,007 flops) and the same global placement; the column
without the tree is a scratch run of the place stage with the tree left out.

====================================  ============  ============
Figure                                Chain         Tree
====================================  ============  ============
Setup WNS placed (ps)                 -0.7          +28.6
Setup TNS placed (ps)                 -2.3          0
Setup WNS, global route (ps)          -131.4        +10.5
Setup TNS, global route (ps)          -40,470       0
Global route overflow                 0             0
====================================  ============  ============

With the tree the worst path is functional: ``out_release[0]`` to
``u_input.credits[4]``, 17 levels after the port buffer, +28.6 ps placed and
+10.5 ps at global route. Hold at the fast corner was -4.5 ps placed, with
ideal clocks. The ``scan_en`` paths stay a flow-only set, since both sign-off
modes hold ``scan_en`` by case analysis.

