Routes 11 to 14: the closure run, strict antennas and the SRAM pin diodes
=========================================================================

Route 11 is ``make signoff NUM_CORES=8`` in a fresh clone of commit ab41d7f, placed
beside the locked limits, with ``build/`` an empty folder. Commit ab41d7f differs from
route 10's commit only in ``signoff/pending``, whose input diode row it removes, so
route 11 is the whole run that route 10 stood in for.

While it ran, two faults of that design were found outside sign-off. A strict reading
of the kit's antenna deck marked two SRAM inputs, and a new user's reading of the
integration notes found that the abstract left a chip no way to reach the supply pins.
Route 12 is a clean build of the fixes. Routes 13 and 14 fix the one sign-off miss
that each build before them showed.

Route 11
--------

The full run printed every check as passed, in the same order as route 9's, and ended::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        39 of 39 items passed, 133 s
    PASS  lvs          12 of 12 items passed, 707 s
    PASS  drc          3 of 3 items passed, 9337 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS varde_hlr: 31 passed; not applicable: frozen, levels, faults

DRC ran 862 rules, the kit's extra rules included, and found no marker. The density
rules were not checked, and the SRAM macros are black boxes to DRC and LVS. The record
check found all figures within 2% of route 8's (setup +0.075 ns, hold +0.026 ns,
49.96 mW), and the rebuilt check found route 10's committed views equal to the new
ones. ``make signoff`` then ran the own checks and ended with ``9 passed, 0 failed``:

================================ ==========================================================
check                            result
================================ ==========================================================
``views``                        pass, models within 6.0 ps of flat timing
``reset-x``                      pass, 1,307 samples
``check-scan``                   pass, 8 chains flushed
``check-clocks``                 pass, SRAM leads 0.607 to 0.757 ns at the slow corner
``check-tm2-final``              pass
``check-floorplan``              pass, 52.8% at placement, 363 pins on their sides
``check-withdrawn-final``        pass
``check-input-diodes``           pass, every diode within 43.2 um of its gate
================================ ==========================================================

``make signoff-release`` on the same build printed ``SIGNOFF PASS varde_hlr: 31
passed; not applicable: frozen, levels, faults``, with nothing in ``signoff/pending``.
Under the release bars DRC ran 590 rules, without the extra rules, in 780 s.

Route 11 therefore closes the design of commit ab41d7f under every check that
``make signoff`` ran. Its abstract and its two SRAM inputs, below, are why it is not
the release.

Strict antenna reading
----------------------

The kit's antenna deck exempts a net from every ratio once any diffusion joins it,
through whatever metal. A gate whose driver is joined only through Metal5 is then
never judged at Metal3 and Metal4, although it is charged while those layers are
etched. ``make check-antenna-strict`` builds a copy of the deck in ``build/`` by four
edits, which count the diffusion at each layer only where the metals up to that layer
join it, and runs it on the GDS.

On route 10's GDS (the same design as route 11) it printed::

    FAIL antenna_strict gate shape at (1552.6, 576.4) um: cumulative ratio 200.4 against 200 (Ant.b_Metal4)
    FAIL antenna_strict gate shape at (1552.6, 578.2) um: cumulative ratio 200.4 against 200 (Ant.b_Metal4)
    FAIL antenna_strict gate shape at (1766.1, 176.8) um: cumulative ratio 246.1 against 200 (Ant.b_Metal4)
    FAIL antenna_strict gate shape at (1766.1, 178.6) um: cumulative ratio 246.1 against 200 (Ant.b_Metal4)
    antenna_strict: 18 markers on 4 gate shapes, 31 rules run

The four shapes are the n and p gates behind two SRAM inputs: ``A_ADDR[6]`` of
``u_eq0`` (net20270, 246.1) and ``A_DIN[55]`` of the line buffer's odd bank (net22469,
200.4). Both nets leave the pin on Metal2 and Metal3 (34.3 and 26.3 um2 of Metal3) and
reach their driver only on Metal5. The macro's abstract already gives each pin
10.95 um2 of Metal2 on 0.2009 um2 of gate, a ratio of 55. Of the 836 SRAM input nets,
223 climb to Metal5, 333 are driven by tie cells. The router's check and sign-off's
``antenna`` passed both nets.

The fix places an ``sg13g2_antennanp`` in front of every SRAM input that logic drives,
before global routing, past the macro halo and in line with the pin. Tie-driven and
clock pins get none. That is 522 diodes, at most 55.8 um from their pin after
legalization.

TopMetal2 lanes in the abstract
-------------------------------

``write_abstract_lef`` obstructs every layer over the whole die. The supply pins on
TopMetal2 end 36.66 um (the ring 46.66 um) inside the east and west edges, so a chip
strap could reach them only across the obstruction. ``make views`` now replaces the
TopMetal2 obstruction by 39 rectangles that leave a lane along each of the 38 supply
pins, widened by the layer's 2 um spacing, out to both edges.

Route 12
--------

``make views NUM_CORES=8`` in a fresh clone of commit fb7e7fa, then ``make
signoff-record`` over every check but ``drc``, ``rebuilt`` and ``record``, ``make
check-antenna-strict`` and the own checks, side by side.

Global routing logged::

    [INFO FLW-9141] varde diodes: 522 sg13g2_antennanp in front of the SRAM inputs that logic drives, farthest 55.8 um from its pin

The strict reading found nothing (``antenna_strict: 0 markers on 0 gate shapes, 31
rules run``), and every own check passed. Sign-off ended with::

    FAIL  electrical   13 of 19 items passed, 114 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_st1.u_macro/A_DOUT[60] 133.7 fF (at most 64)
    SIGNOFF FAIL varde_hlr (not signed off): 27 passed; failed: electrical; not applicable: frozen, levels, faults, record; not run: drc, rebuilt

The repair after detailed routing buffers each driver over a slew or load limit. It
put the buffer at the driver's origin, which for ``u_st1``'s output is the macro's
far corner, and legalization left the buffer at (855.4, 238.1) um, 745 um from the
pin at (1600.9, 217.5) um. Every other item passed, with setup +0.185 ns and hold
+0.038 ns. The buffer now goes to the driver's pin (commit ca29c1c).

Route 13
--------

The same steps in a fresh clone of commit 7439ef2. The flow's stages agree with route
12's up to the repair after detailed routing, which now put ``u_st1``'s buffer at
(1610.4, 230.6) um beside its pin. The strict reading again found nothing and every
own check passed. Sign-off failed on one capacitance item at the slow corner::

    FAIL  electrical   17 of 19 items passed, 102 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_st1.u_macro/A_DOUT[8] 64.16 fF (at most 64)
    SIGNOFF FAIL varde_hlr (not signed off): 27 passed; failed: electrical; not applicable: frozen, levels, faults, record; not run: drc, rebuilt

``A_DOUT[8]`` was within its limit in route 12. The repair routes the nets it touched
again, and the router moves their neighbours as well, so that net grew after the
repair had judged it. The repair now extracts the block again after its routing and
buffers each new slew or load violator at its driver's pin, in up to two more rounds
(commit f50798e).

Route 14
--------

Route 13's build, with commit 9363b43 checked out, rerun from detailed routing on (its
stage inputs up to global routing were unchanged), then the same checks. While the
first round was written, a test in a fresh session showed two further faults of the
repair. The timer's violator list leaves out a pin that is only just over its limit,
so the round now judges slew and load on wires 2% heavier than sign-off's. And each
``adjust_rc`` factor applies to the extracted values, not to the last adjustment, so
the repair's fast corner had been 0.786 of nominal rather than 0.88. Both are fixed
in that commit. The repair logged::

    [INFO FLW-9120] varde timing: routed, extracted, fast corner, setup WNS 2.632 ns TNS 0.000 ns, hold WNS 0.005 ns TNS 0.000 ns
    [INFO FLW-9131] varde eco: 49 cells new or changed, 0 removed, 92 nets routed again
    [INFO FLW-9136] varde eco: round 1, 1 nets over a slew or load limit after routing
    [INFO FLW-9137] varde eco: round 1, 1 drivers buffered, 2 nets routed again
    [INFO FLW-9136] varde eco: round 2, 0 nets over a slew or load limit after routing

Sign-off over every check but ``drc``, ``rebuilt`` and ``record`` ended::

    SIGNOFF PARTIAL varde_hlr (not signed off): 28 passed; not applicable: frozen, levels, faults, record; not run: drc, rebuilt

The strict antenna reading found no marker, and every own check passed. Its abstract,
models and figures are committed in ``views/`` and ``runs/signoff.csv``, so that the
next whole run is held to them. With those committed (commit 02e582a), ``make
signoff-release`` on route 14's build printed::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  drc          3 of 3 items passed, 748 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS varde_hlr: 31 passed; not applicable: frozen, levels, faults

Its DRC ran the 590 rules of the release bars, without the kit's extra rules.

``make views`` on route 14 printed, among its lines::

    views: 38 TopMetal2 lanes open along the supply stripes, 39 obstructions between them
    views: antenna areas on 203 input and 143 output pins of the abstract
    views: clock to output from clk at 10 fF, slow 4.295 ns, typ 2.691 ns, fast 1.793 ns (fast/slow 0.42)
    views: clock to output from pclk at 10 fF, slow 1.878 ns, typ 1.226 ns, fast 0.860 ns (fast/slow 0.46)
    views: MODEL COMPARE: PASS
    views: PASS

The models' clock tree paths, read from the three Liberty files, and the largest
model-minus-flat differences (956 slacks a corner, bound 20 ps) are those given in
*Varde-HLR integration*, sections Clocks and modes and Timing views. ``make density``
on the same GDS gave Activ 27.9%, GatPoly 18.1%, Metal1 24.8%, Metal2 14.6%, Metal3
18.7%, Metal4 15.0%, Metal5 12.7%, TopMetal1 8.2% and TopMetal2 8.9%.

Figures
-------

=============================== ============== ==============
figure                          route 11       route 14
=============================== ============== ==============
setup, func, slow               +0.075 ns      +0.185 ns
hold, func, fast                +0.026 ns      +0.041 ns
setup, shift, slow              +2.272 ns      +2.300 ns
power, slow                     49.96 mW       50.01 mW
IR drop, VDD and VSS            1.39, 1.27 mV  1.44, 1.27 mV
clock-pin slew, typical         84 ps          83 ps
SRAM leads, slow                0.607 to       0.625 to
                                0.757 ns       0.754 ns
clk arrivals, slow              2.234 to       2.229 to
                                2.842 ns       2.855 ns
cells without fill or macros    45,423         45,877
antenna diodes                  203 + 41       725 + 21
strict antenna markers          18 (route 10)  0
=============================== ============== ==============

The worst setup path of ``func`` at the slow corner is now inside the statistics
unit (``u_stats.held[54]`` to ``u_stats.held[17]``), and the worst hold path at the
fast corner a scan hop from ``u_resolver.child[58]`` to
``u_stats.cache_entry[118]``. The diodes after the plus signs are the router's own antenna
repair.

Not run
-------

Routes 12 and 13 ran no DRC, and route 14 ran it without the kit's extra rules. No
whole ``make signoff`` of the current design has been made, so it is not signed off,
and release 1.0 waits for that run. Routes 15 and 16 are those runs (*Routes 15 and
16: the release runs*).
