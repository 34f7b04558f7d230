Open supplies after global placement
====================================

The first ``make ci`` on the scratch top stopped at the flow check, which failed one
item of six:

.. code-block:: text

   FAIL supplies_connected  output1763/VDD not on VDD; output1763/VSS not on VSS; ...
                            ... 676 supply pins off their net in all
   PASS grid_VDD            all grid shapes connected

The port buffers that ``buffer_ports`` adds during global placement, and the cells that
repair adds later, come without supply connections. The stock flow connects them only
at the end, so every database between global placement and routing had them open, and
``check_power_grid`` alone does not see it.

The hooks after global placement, after repair and after detailed placement now run
``global_connect``. The same check passed on the next run, on the scratch top and on
the RTL, and ``make test-flow-check`` keeps a planted open VSS pin failing it.
