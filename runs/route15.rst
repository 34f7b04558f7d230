Routes 15 and 16: the release runs
==================================

Route 15 is ``make signoff NUM_CORES=8`` in a fresh clone of commit afc73aa, placed
beside the locked limits, with ``build/`` an empty folder. It is the first whole run
of the design that route 14 built, with the SRAM pin diodes, the TopMetal2 lanes of
the abstract and the corrected repair after detailed routing.

Commit 044328f then rewrote comments across the RTL, testbench, flow, scripts,
constraints and Makefile. Every line that it changes is a whole-line comment or a blank
line, apart from the module docstrings of two Python scripts that do not read
``__doc__``. Route 16 is the same whole run of that commit, in a second fresh clone,
started 18 minutes after route 15 and run beside it at 8 threads each. It is the
release run.

Flow
----

Both flows logged the same stage figures as route 14. The final DEF, the gate
netlist and the resolved constraints of routes 15 and 16 are identical byte for byte.
Their GDS files hold the same 7,861,474 records, and differ only in the time stamps
of the library and structure headers.

Route 15
--------

The sign-off run printed every check as passed and ended::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lvs          12 of 12 items passed, 711 s
    PASS  drc          3 of 3 items passed, 9635 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS varde_hlr: 31 passed; not applicable: frozen, levels, faults

DRC ran 862 rules, the kit's extra rules included, and found no marker. ``make
signoff`` then ran the own checks and ended with ``10 passed, 0 failed``.

Route 16
--------

The sign-off run of route 16 printed every check as passed and ended::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lvs          12 of 12 items passed, 728 s
    PASS  drc          3 of 3 items passed, 10163 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS varde_hlr: 31 passed; not applicable: frozen, levels, faults

DRC again ran 862 rules with no marker. It took 528 s longer than route 15's, since
the two runs' DRC jobs and route 16's release run shared the machine. The own checks
ended with ``10 passed, 0 failed``:

================================ ==========================================================
check                            result
================================ ==========================================================
``views``                        pass, models within 6.0 ps of flat timing
``reset-x``                      pass, 1,307 samples
``check-scan``                   pass, 8 chains flushed
``check-clocks``                 pass, SRAM leads 0.625 to 0.754 ns at the slow corner
``check-tm2-final``              pass, 76 TopMetal2 rectangles
``check-floorplan``              pass, 52.8% at placement, 363 pins on their sides
``check-withdrawn-final``        pass
``check-input-diodes``           pass, every diode within 43.2 um of its gate
``check-antenna-strict``         pass, 0 markers, 31 rules run
================================ ==========================================================

``make signoff`` counts the sign-off run as one of its ten steps, so the table has
nine rows.

``make signoff-release`` ran on the same build once the views were written, while the
whole run's DRC was still going. With ``signoff/pending`` empty and no ``tb/pending``, it
printed::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lvs          12 of 12 items passed, 768 s
    PASS  drc          3 of 3 items passed, 770 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS varde_hlr: 31 passed; not applicable: frozen, levels, faults

Under the release bars DRC ran 590 rules, without the kit's extra rules. Route 16
therefore meets both bars of the release, and commit 044328f is release 1.0.
``make density`` on route 16's GDS gave the same densities as route 14's.

Figures
-------

Every figure of route 16 equals route 14's, which ``runs/signoff.csv`` holds. The
committed LEF and Liberty models are route 14's and were found equal to route 16's by
the rebuilt check.

=============================== ==================
figure                          routes 14 to 16
=============================== ==================
setup, func, slow               +0.185 ns
hold, func, slow and fast       +0.162, +0.041 ns
setup, shift, slow              +2.300 ns
power, slow                     50.01 mW
IR drop, VDD and VSS            1.44, 1.27 mV
clock-pin slew, typical         83 ps
SRAM leads, slow                0.625 to 0.754 ns
cells without fill or macros    45,877
router violations               0
strict antenna markers          0
=============================== ==================

Not run
-------

The density rules were not run, since the GDS carries no fill. The SRAM macros are
black boxes to DRC and LVS. The release bars leave out the kit's extra DRC rules,
which the whole runs included.
