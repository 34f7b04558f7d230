Varde-HLR integration
=====================

Varde-HLR is delivered as one flat hard block, ``varde_hlr``, in IHP SG13G2
with ten SRAM macros inside. You place it as a macro, connect its supply
stripes on TopMetal2 and its signal pins at the die edge, and time it with the
views below. The ports, registers, stream formats and reset rules are in
*Varde-HLR interface* and are not repeated here.

The figures in this guide are those of release 1.3 at 125 MHz (``clk`` at 8.0 ns),
as signed off by route 33, commit 9ffe594, whose views are committed under ``views/``
in that commit. It keeps release 1.0's outline, macro rows and every pin at its place,
so a chip floorplan made for release 1.0 or 1.1 takes it unchanged. Releases 1.0 and
1.1 are rebuilt from their own commits, and their figures are in the run records
*Routes 15 and 16* and *Route 31: release 1.1*.

Views
-----

``make views`` writes the views of the routed block into
``build/varde_hlr/views`` (``VARDE_VIEWS_OUT`` names another folder). It reads
the database and GDS of the flow's last stage, the antenna ECO, in
``build/varde_hlr/antenna_eco/results`` and changes neither. Because the target depends on the routed GDS, make first runs the
flow when that GDS is out of date. It ends with ``views: PASS`` only when every
file below exists and is not empty, the GDS holds the block and every SRAM
master it places, the fast model's clock to output is below three quarters of
the slow one's, and the models agree with flat timing within the bound given
under Timing views.

========================== ======================================================
file                       content
========================== ======================================================
``varde_hlr.gds``          layout, with the SRAM macros merged, no metal fill
``varde_hlr.lef``          abstract: outline, pins on their layers with their
                           gate and diffusion areas, obstructions
``varde_hlr.v``            gate netlist with the antenna diodes, without fill
                           and tap cells and without supply pins
``varde_hlr_slow.spef``    parasitics, extracted capacitance x 1.12
``varde_hlr_typ.spef``     parasitics, extracted capacitance x 1.0
``varde_hlr_fast.spef``    parasitics, extracted capacitance x 0.88
``varde_hlr_func_*.lib``   timing model of mode ``func``, one per corner
``varde_hlr_func.sdc``     constraints of mode ``func``, as the timer resolved them
``varde_hlr_shift.sdc``    constraints of mode ``shift``, as the timer resolved them
``varde_hlr_macros.txt``   the macro list: shapes used, refused and available
========================== ======================================================

The abstract and the three models are also committed in ``views/``. Sign-off
compares them with the ones that each new build writes (Liberty figures within 1%
or 0.5 ps) and fails when they differ.

The two SDC files are complete in themselves. The port delays count from the
mean clock arrival at the block's registers, and each names the register
clock pin that sits at that mean as its reference pin. Use them with the
netlist and SPEF of the same run, because another run will have other
register names.

Outline and pins
----------------

The figures below were read from the final database of route 33, the release
run, built with the frozen outline of *Varde-HLR specification*, section
Floorplan. The abstract always carries the outline of the database it was
written from.

The die is 2,668.32 x 1,334.34 um with its origin at the lower left. Every
signal pin is a 0.20 x 0.72 um rectangle on the die edge. The spans give the
pin centres.

====== ========== ===== =============================== ===============================
edge   layer      pins  span (um)                       ports
====== ========== ===== =============================== ===============================
west   Metal3     152   y 509.46 to 1,043.70            ``s_pix_*``, ``s_rpl_*``
east   Metal3     100   y 542.22 to 1,055.46             ``m_lbl_*``, ``m_rgb_*``
north  Metal2     89    x 1,809.12 to 2,606.88          APB ports, ``irq``
south  Metal2     22    x 2,184.48 to 2,204.64          clocks, resets, test and scan
====== ========== ===== =============================== ===============================

Every signal pin is at its place in release 1.0's abstract (commit 044328f), on the
same edge and layer and at the same position. The flow places each pin from a table
that ``make pin-table`` writes from that abstract, and fails when a pin is off it. A
candidate build of the grade (route 27, commit 2518b99) had let the pin placer order
the pins and moved 89 of them along their edges, ``m_rgb_tdata[71:0]`` by 60.48 um. It
was not released (run record *Routes 26 to 30*).

No signal pin is on Metal4 or Metal5. ``VDD`` and ``VSS`` are 19 TopMetal2
shapes each, all running east to west:

=============== ===== ========= ======================== ==============================
shape           count width     x (um)                   y of the lower edge (um)
=============== ===== ========= ======================== ==============================
inner stripes   17    3 um      36.66 to 2,631.66        ``VDD`` from 38.56 every 75.6,
                                                         ``VSS`` from 76.36 every 75.6
ring, south     1     5 um      46.66 to 2,621.66 (VDD)  16.96 (``VDD``), 6.96 (``VSS``)
                                36.66 to 2,631.66 (VSS)
ring, north     1     5 um      as on the south side     1,312.38 (``VDD``), 1,322.38
                                                         (``VSS``)
=============== ===== ========= ======================== ==============================

These are the only supply pins. The supply ring's other sides and the grid below it
are on TopMetal1 and lower, inside the obstruction.

Antenna protection
------------------

Every signal pin carries, in the abstract, the gate and diffusion area that it
reaches inside the block, so that your router's antenna check counts the
block's side of each net. Each gate that an input pin drives has an
``sg13g2_antennanp`` of its own beside it, placed before global routing and
joined to the pin's net, so a long net of yours into an input meets a diode
(2.0154 um2 of diffusion) as well as the gate.

========================== ===== ========================== ==========================
pins                       count gate area (um2)            diffusion area (um2)
========================== ===== ========================== ==========================
inputs with a first gate   203   0.1092 to 1.4508           2.0154, the diode
inputs that reach no gate  17    none                       none
outputs                    143   none                       0.2992 to 0.7086, the
                                                            output buffer's drain
========================== ===== ========================== ==========================

The 17 unread inputs are ``apb_prot[2:0]``, ``apb_wdata[15:11]``,
``apb_wdata[31:27]``, ``s_pix_tdata[31:30]`` and ``s_pix_tdata[63:62]``. Each
output is driven by one of the block's own buffers, whose drain diffusion
protects your net as a diode would.

Timing repair after global routing can put a hold buffer between a pin and its
first gate. The repair after detailed routing therefore moves a diode beside any
gate on an input's net that has none within 50 um. On route 32, whose layout route 33
keeps, it moved none, and every diode stands within 47.9 um of its gate. ``make check-input-diodes`` fails
the routed block when a gate on an input's net has no diode within 50 um.

Inside the block, each of the 522 SRAM inputs that logic drives has an
``sg13g2_antennanp`` in front of its pin. The macro's own wire behind an input
already reaches about a quarter of the cumulative ratio (55 of 200), and a net
that meets its driver only on Metal5 charges the gate while Metal3 and Metal4 are
etched. Neither the router's check nor the kit's deck counts this, because both
take the driver's diffusion as present once any metal joins it. ``make
check-antenna-strict`` runs the kit's deck with the diffusion counted at each layer
only where the metals up to that layer join it. On route 32 it found one gate of the
block's own logic at a ratio of 200.5, and the flow's antenna ECO put a diode beside
it, so that route 33 reads no marker.
The same reading of your chip's GDS also judges your nets into the block's pins.

Supplies and power
------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The SRAM
array supply (``VDDARRAY!``) is tied to ``VDD`` inside the block. The slow
corner is 1.08 V at 125 C and the fast corner is 1.32 V at -40 C (-55 C in the
SRAM macros' Liberty).

At the slow corner, with ``clk`` at 125 MHz, the block draws 54.64 mW on the
testbench's sustained 1080p60 workload, which is 50.6 mA into ``VDD`` and out of
``VSS`` (52.65 mW in release 1.1, 50.01 mW in release 1.0 at 117.5 MHz). Of the
54.64 mW, 25.8 mW is clock power. Fed at its 19 TopMetal2 shapes of each net, its own
grid drops 1.26 mV on ``VDD`` and 1.54 mV on ``VSS``, 4.7% and 5.7% of the budget. The
drop budget is 2.5% of 1.08 V (27 mV) per rail from the chip's supply to any cell,
so your grid may drop at most 25.4 mV on either rail up to the block's pins at this
current. The figures are sign-off's ``power`` and ``ir`` checks on route 33. The power
rests on activity from a simulation without cell delays, so glitch power is left out.

Keep-out and supply connection
------------------------------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so nothing of
yours may be placed or routed over the block on those layers. On TopMetal2 it
leaves open one lane along each supply pin, from the west edge to the east edge,
as wide as the pin plus the layer's 2 um spacing on either side. The rest of
TopMetal2 is obstructed as well. Apart from its signal pins, which touch the
outline, no shape of the block lies within 6.96 um of it: the TopMetal1 and
TopMetal2 supply ring is 6.96 um inside, the Metal1 and Metal5 grid 26 um
inside, and the cells start 26.46 um inside. The kit's spacing rules therefore
need no keep-out of you. Leave routing room in front of each pin edge, since the
west edge has 152 pins on Metal3 within 534 um.

Join ``VDD`` and ``VSS`` on TopMetal2 only. Run your TopMetal2 straps east to
west through the lanes, on top of the block's supply pins (section Outline and
pins), so that they overlap each pin along its length. The pins stop 36.66 um
(the ring 46.66 um) inside the east and west edges, so a strap that ends at the
outline does not reach them. Straps of the pins' own width at the pins' pitch
and offset meet every pin, and your grid then feeds the block through them. The
block's own drop given under Supplies and power holds when each of its 19
shapes of a net is at your grid's voltage along its length.

Fill and density
----------------

The block's GDS carries no metal or active fill, and the kit's density rules
were not run on it. Over its outline, ``make density`` read these densities
from the GDS of route 33, against the kit's global limits:

=========== ======= ===============
layer       block   kit, global
=========== ======= ===============
Activ       28.4%   35 to 55%
GatPoly     18.0%   at least 15%
Metal1      25.3%   35 to 60%
Metal2      14.7%   35 to 60%
Metal3      18.8%   35 to 60%
Metal4      15.0%   35 to 60%
Metal5      12.9%   35 to 60%
TopMetal1    8.2%   25 to 70%
TopMetal2    8.9%   25 to 70%
=========== ======= ===============

Your fill must therefore fill inside the outline too, on every metal and on
Activ, and meet the kit's window rules as well (25 to 65% Activ and 25 to 75%
metal in any 800 x 800 um window). Fill adds capacitance to the block's nets,
which were timed without it. Keep fill at the kit's default spacing from the
block's wires, and extract the chip with the fill in place for its sign-off.
The density and DRC checks of the whole chip then apply to the block's area as
to any other.

Clocks and modes
----------------

``clk`` (125 MHz, 8.0 ns) clocks the core and the macros, and ``pclk``
(50 MHz, 20 ns) clocks the APB register file. The two clocks are asynchronous,
and every crossing goes through the block's own synchronizers. In scan shift
both clocks run at 25 MHz (40 ns).

The insertion delays below are the clock tree paths of the timing models
(rising edge, no derate), which is what your clock tree balancing sees. The
minimum on ``clk`` is an SRAM clock pin. The block clocks each SRAM ahead of the
mean register arrival by a lead inside a window of its own (*Varde-HLR
specification*, section SRAM clock leads): at the slow corner 0.372 ns for
``u_eq0`` (window 0.25 to 0.42 ns), 0.57 to 0.67 ns for ``u_st0``, ``u_st1`` and
``u_eq1``, 0.79 to 0.89 ns for the line buffer and ``u_ratio_a1`` and ``b1``, and
1.03 to 1.06 ns for ``u_ratio_a0`` and ``b0`` (windows from 0.57 and 0.73 to 1.20 ns);
at the fast corner 0.159 to 0.485 ns (route 33, ``make check-clocks``). The
registers' arrivals that ``make check-clocks`` reports (2.16 to 2.88 ns after the
``clk`` pin at the slow corner, 0.99 to 1.36 ns at the fast one) include sign-off's 5% derate and are not the models'
figures. The models' arcs count the block's own clock tree, so balance your tree to
the models' insertion delays below. The remaining gap between the two maxima was not
traced.

====== ================= ================= =================
corner ``clk`` min, max  ``pclk`` min, max
====== ================= ================= =================
slow   1.234, 2.588 ns   0.927, 1.254 ns
typ    0.813, 1.743 ns   0.615, 0.819 ns
fast   0.580, 1.252 ns   0.430, 0.582 ns
====== ================= ================= =================

====== ============= =========== ===========================================
mode   ``test_mode`` ``scan_en`` use
====== ============= =========== ===========================================
func   0             0           normal operation
shift  1             1           scan shift, reset synchronizers bypassed
====== ============= =========== ===========================================

Both pins are static in a mode and are held by case analysis in its SDC.
There are eight scan chains. Chains 0 to 6 run from ``scan_in[6:0]`` to
``scan_out[6:0]`` on ``clk``. Chains 0, 1, 2, 4 and 5 have 901 flops and chains
3 and 6 have 902. Chain 7 runs from ``scan_in[7]`` to ``scan_out[7]`` on ``pclk`` and has
167 flops. The lengths are from the flow's scan chain report of the same build,
and ``make check-scan`` shifts a pattern through every chain of the routed
netlist.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB domain. Each is asserted
asynchronously and released through a two-flop synchronizer of its own clock,
which ``test_mode`` bypasses. The SDC bounds each reset input by one ``clk``
period (8.0 ns) and checks no hold on it. The length of the reset pulse and
the behavior after it are in *Varde-HLR interface*, section Resets.

Timing views
------------

Each timing model was written by ``write_timing_model`` in an OpenROAD session
of its own, with that corner's Liberty and SPEF and the resolved ``func``
constraints without their port driving cells and output loads. Drivers and
loads at the ports are therefore left to your own analysis. The clock pins carry
the clock tree insertion as clock tree paths, and the outputs carry clock to
output tables over the load. The models carry no on-chip variation derate, so
apply your own to the block's arcs as to any cell.

===== ====================== ============== ===============
view  Liberty                ``clk`` to     ``pclk`` to
                             output         output
===== ====================== ============== ===============
slow  1.08 V, 125 C          4.176 ns       2.014 ns
typ   1.20 V, 25 C           2.641 ns       1.275 ns
fast  1.32 V, -40 C          1.798 ns       0.870 ns
===== ====================== ============== ===============

The clock to output figures are from the ``make views`` run on route 33's database
at a 10 fF load. The worst clock to output on ``clk`` is ``scan_out[2]`` at the slow
corner and ``s_pix_tready`` at the others, and on ``pclk`` ``scan_out[7]``, at every
corner.

``make views`` compares each model with a flat analysis of the netlist, its SPEF
and the resolved constraints. At each corner both sides time every port against
its clock with zero port delays, at 5 fF and at 50 fF on every output, and it
fails when the setup or hold slack of a port differs by more than 20 ps. On
route 33 the largest differences, model less flat, were:

====== ========== ============== ============== =================
corner inputs     outputs, 5 fF  outputs, 50 fF worst output
====== ========== ============== ============== =================
slow   0.1 ps     0.7 ps         3.9 ps         ``m_rgb_tlast``
typ    0.1 ps     0.6 ps         3.9 ps         ``m_rgb_tlast``
fast   0.1 ps     0.8 ps         4.0 ps         ``m_rgb_tuser``
====== ========== ============== ============== =================

At 50 fF the model's clock to output is up to 4.0 ps early, so at the outputs it is
optimistic for setup and pessimistic for hold by that much. The comparison does not
cover the port driving cells or the reference pins of the SDC, and there is no
timing model of mode ``shift``. For scan timing, you use the netlist, the SPEF
and ``varde_hlr_shift.sdc``. The views were not run through a top-level router.

Macro list
----------

The block uses three SRAM shapes of the installed kit, ten instances in all:
``RM_IHPSG13_1P_512x16_c2_bm_bist``, ``RM_IHPSG13_1P_512x32_c2_bm_bist`` and
``RM_IHPSG13_1P_512x64_c2_bm_bist``. The setup script (``make setup``) reads the
kit's shapes from its folder, leaves out the withdrawn
``RM_IHPSG13_2P_1024x32_c2_bm_bist``, and stops with an error when the RTL names
a withdrawn or missing shape. ``varde_hlr_macros.txt`` lists the shapes used, the
refused one and the 27 shapes that the kit offers, the three in use included. The
block's GDS contains the three masters as the kit ships them, so your chip must be
built with the same kit release.
