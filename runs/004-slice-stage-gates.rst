=============================================
004 Slice flow gates on bad inputs
=============================================

The slice flow through global placement (``make slice-gpl``) stops on four
faults: a constraint name that matches nothing, an unconstrained endpoint, an
illegal macro placement and an unconnected supply. Each gate was run once on a
bad input, each in its own OpenROAD session on ``build/ddu_slice/gpl.odb``,
and each stopped the session with an error:

.. code-block:: text

   SDC with in_iskey for in_is_key:
   Error: ... /tmp/.../unmatched.sdc: 1 warnings: [WARNING STA-0366] port 'in_iskey' not found.

   SDC without the output delay of out_key:
   Error: ... check_setup: Warning: There are 56 output ports missing set_output_delay. (114 lines)

   bank 1 moved 5 um onto bank 0:
   Error: ... check_macros: u_bank_pipeline.g_bank\[0\].u_port.u_bank.u_ram overlaps u_bank_pipeline.g_bank\[1\].u_port.u_bank.u_ram

   VDD pin of one NAND2 disconnected:
   Error: ... check_supplies: 1 supply pins unconnected: _18842_/VDD

The supply gate had also stopped a real run before. Timing-driven global
placement keeps the buffers of its own virtual repair, and they came without
supply connections:

.. code-block:: text

   Error: global_place.tcl, 42 check_supplies: 1610 supply pins unconnected: wire1386/VDD wire1386/VSS ...

The fix was a ``global_connect`` after global placement. The grid half of the
gate then stopped the same stage, because ``check_power_grid`` counts cells
that are not yet on their rows as unconnected (PSM-0039, PSM-0069). Before
legalization the gate now runs ``check_power_grid -floorplanning``, which
leaves them out, while the per-pin check above still covers every cell. After
detailed placement the full check runs.

The bad inputs were scratch copies outside the repository; the gates are the
procedures in the flow's common checks script, as the stages call them.
