Varde-HLR integration
=====================

Varde-HLR is delivered as one flat hard block, ``varde_hlr``, in IHP SG13G2
with ten SRAM macros inside. You place it as a macro, connect its supply
stripes on TopMetal2 and its signal pins at the die edge, and time it with the
views below. The ports, registers, stream formats and reset rules are in
*Varde-HLR interface* and are not repeated here.

Views
-----

``make views`` writes the views of the routed block into
``build/varde_hlr/views`` (``VARDE_VIEWS_OUT`` names another folder). It reads
the routed database and GDS in ``build/varde_hlr/results`` and changes
neither. Because the target depends on the routed GDS, make first runs the
flow when that GDS is out of date. It ends with ``views: PASS`` only when every file below exists and
is not empty, the GDS holds the block and every SRAM master it places, and the
fast model's clock to output is below three quarters of the slow one's.

========================== ======================================================
file                       content
========================== ======================================================
``varde_hlr.gds``          layout, with the SRAM macros merged
``varde_hlr.lef``          abstract: outline, pins on their layers, obstructions
``varde_hlr.v``            gate netlist, without fill and antenna cells and
                           without supply pins
``varde_hlr_slow.spef``    parasitics, extracted capacitance x 1.12
``varde_hlr_typ.spef``     parasitics, extracted capacitance x 1.0
``varde_hlr_fast.spef``    parasitics, extracted capacitance x 0.88
``varde_hlr_func_*.lib``   timing model of mode ``func``, one per corner
``varde_hlr_func.sdc``     constraints of mode ``func``, as the timer resolved them
``varde_hlr_shift.sdc``    constraints of mode ``shift``, as the timer resolved them
========================== ======================================================

The two SDC files are complete in themselves. The port delays count from the
mean clock arrival at the block's registers, and each names the register
clock pin that sits at that mean as its reference pin. Use them with the
netlist and SPEF of the same run, because another run will have other
register names.

Outline and pins
----------------

The figures below were read from the final database of route 7, built with the
frozen outline of *Varde-HLR specification*, section Floorplan. The abstract always
carries the outline of the database it was written from.

The die is 2,668.32 x 1,334.34 um with its origin at the lower left. The
abstract blocks Metal1 to TopMetal2 over the whole die, so you must not route
over the block. Every signal pin is a 0.20 x 0.72 um rectangle on the die
edge. The spans give the pin centres.

====== ========== ===== =============================== ===============================
edge   layer      pins  span (um)                       ports
====== ========== ===== =============================== ===============================
west   Metal3     152   y 509.46 to 1,043.70            ``s_pix_*``, ``s_rpl_*``
east   Metal3     100   y 542.22 to 1,055.46            ``m_lbl_*``, ``m_rgb_*``
north  Metal2     89    x 1,809.12 to 2,606.88          APB ports, ``irq``
south  Metal2     22    x 2,184.48 to 2,204.64          clocks, resets, test and scan
====== ========== ===== =============================== ===============================

No signal pin is on Metal4 or Metal5. ``VDD`` and ``VSS`` are 19 TopMetal2
shapes each, all running east to west. The 17 inner stripes of each net are
3 um wide and run from x = 36.66 um to x = 2,631.66 um. They alternate between
``VDD`` and ``VSS`` every 37.8 um, starting with ``VDD`` at y = 38.56 um. The
two other shapes of each net are the 5 um lines of the supply ring along the
north and south edges.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The SRAM
array supply (``VDDARRAY!``) is tied to ``VDD`` inside the block. The slow
corner is 1.08 V at 125 C and the fast corner is 1.32 V at -40 C (-55 C in the
SRAM macros' Liberty).

Clocks and modes
----------------

``clk`` (117.5 MHz, 8.51 ns) clocks the core and the macros, and ``pclk``
(50 MHz, 20 ns) clocks the APB register file. The two clocks are asynchronous,
and every crossing goes through the block's own synchronizers. In scan shift
both clocks run at 25 MHz (40 ns).

====== ============= =========== ===========================================
mode   ``test_mode`` ``scan_en`` use
====== ============= =========== ===========================================
func   0             0           normal operation
shift  1             1           scan shift, reset synchronizers bypassed
====== ============= =========== ===========================================

Both pins are static in a mode and are held by case analysis in its SDC.
There are eight scan chains. Chains 0 to 6 run from ``scan_in[6:0]`` to
``scan_out[6:0]`` on ``clk``. Chains 0 to 5 have 865 flops and chain 6 has
866. Chain 7 runs from ``scan_in[7]`` to ``scan_out[7]`` on ``pclk`` and has
167 flops.
The lengths are from the flow's scan chain report of the same build.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB domain. Each is asserted
asynchronously and released through a two-flop synchronizer of its own clock,
which ``test_mode`` bypasses. The SDC bounds each reset input by one ``clk``
period (8.51 ns) and checks no hold on it. The length of the reset pulse and
the behavior after it are in *Varde-HLR interface*, section Resets.

Timing views
------------

Each timing model was written by ``write_timing_model`` in an OpenROAD session
of its own, with that corner's Liberty and SPEF and the resolved ``func``
constraints without their port driving cells. The drivers and loads at the
ports are therefore left to your own analysis. The clock pins carry the clock tree
insertion as clock tree paths, and the outputs carry clock to output tables
over the load.

===== ====================== ============== ===============
view  Liberty                ``clk`` to     ``pclk`` to
                             output         output
===== ====================== ============== ===============
slow  1.08 V, 125 C          4.187 ns       1.873 ns
typ   1.20 V, 25 C           2.634 ns       1.217 ns
fast  1.32 V, -40 C          1.765 ns       0.849 ns
===== ====================== ============== ===============

The clock to output figures are from the ``make views`` run on route 7's database at
a 10 fF load. The worst clock to output is ``s_pix_tready`` on ``clk`` and
``scan_out[7]`` on ``pclk`` at every corner. The register clock arrives 2.25 to
2.85 ns after the ``clk`` pin at the slow corner and 1.03 to 1.34 ns at the fast one,
as the project's clock measurement read it on the same database.

Each session also reports the block's worst slack with the ports undriven. On route
7 the slow session read +0.118 ns of setup and +0.162 ns of hold, the typical one
+1.870 ns and +0.074 ns, and the fast one +2.640 ns and +0.025 ns, within 0.03 ns of
what sign-off read.

There is no timing model of mode ``shift``. For scan timing, you use the
netlist, the SPEF and ``varde_hlr_shift.sdc``. The views were not run through
DRC, LVS or a top-level router, and the models were not compared against a
flat analysis of the netlist.
