Metal5 straps over the standard cells
=====================================

The grid has Metal1 rails, Metal5 straps over the standard cells and over each SRAM,
TopMetal1 straps north-south and TopMetal2 straps east-west, which are the block's
supply pins. Metal5 runs east-west like the rails, and that is what this run was about.
It was judged with ``make place-ir`` (``scripts/place_ir.tcl``) on the first placed
database of the RTL: slow corner, an activity of 0.2 on every net, 72.3 mW in all
(25.2 mW of it in the SRAMs), the grid fed at its TopMetal2 pins.

What was tried
--------------

With the Metal5 straps in the rail grid, pdngen wants every rail joined to Metal5 and
stops with PDN-0179 (channels it can't repair) when it is not. Joined, a rail and the
strap above it become one via array along the whole core: a stack of 0.29 um pads on
Metal2 to Metal4, 2,620 um long, every 60.48 um. No vertical route crosses that, so
the join was limited to single cuts with ``-max_rows 1 -max_columns 1``. The rails under
a strap then lost their TopMetal1 stacks as well, which pdngen routes through the
same-net strap, and the worst drop was 376 mV, on exactly those rows.

============================================ ============ =============== =========
grid                                         VDD worst    VSS worst       routable
============================================ ============ =============== =========
Metal5 in the rail grid, full join           1.6 mV       5.7 mV          no
Metal5 in the rail grid, single cuts         376 mV       386 mV          yes
Metal5 in a grid of its own, between rails   1.6 mV       5.7 mV          yes
============================================ ============ =============== =========

Fix
---

The standard-cell Metal5 straps now form a grid of their own (``cells`` in
``flow/varde_hlr/pdn.tcl``), midway between two rails (an offset of 1.89 um to the
strap's centre line, not to its edge), and join TopMetal1 only. The rails keep their
stacks to every TopMetal1 strap. No VDD and VSS Metal5 shapes overlap or stand closer
than the 0.24 um that the technology asks for, and ``check_power_grid`` finds every
shape connected. The worst drop, 5.7 mV on VSS, is far inside the 27 mV budget. On the
database of placement run 9 it was 7.9 mV on VDD and 5.2 mV on VSS, at 70.8 mW.

Still open: the activity of 0.2 is a stand-in for the workload that sign-off runs, and
the drop after the clock tree and with the pads or bumps of the chip is not known yet.
