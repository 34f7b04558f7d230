RTL changes after the freeze
============================

The RTL was frozen at commit 7522941, the last commit that changed ``rtl/``, with the
merge queue 4 entries deep. The outline was then fixed from its netlist, as the
floorplan section of the specification derives it.

Any later change to ``rtl/`` is listed here with the report line, review finding or
failing test that asked for it, and the runs that followed it.

.. list-table::
   :header-rows: 1
   :widths: 12 32 36 20

   * - Commit
     - Change
     - Asked for by
     - Runs
   * - 64bd2b0
     - ``u_resolver.entry_parity`` split into a low and a high copy, each
       selecting 32 bits of the statistics word
     - Route 17 timed at 8.0 ns: 63 resolver endpoints under +0.3 ns, worst
       -0.245 ns, from the x1 flop driving 158 fF
     - Routes 19 to 21
   * - 64bd2b0
     - ``u_stats.read_select_exponent`` selects the four exponent bits of the
       bank word
     - Route 19: every failing endpoint (290, worst -0.273 ns) starts at the
       read select, which fans out to 128 gates
     - Routes 20 and 21

Neither change moves a cycle. The locked testbench, coverage and mutants passed on
commit 64bd2b0 (``signoff run --only lock,design,bench,coverage,mutants``), and ``rtl``
and ``equiv`` are run on each routed build of it. The label decision of a beat still closes
in one cycle on the previous beat's label, since neither change touches the labeler. The draw of mutants changed with the RTL, and
one new mutant survives: number 30, ``hlr_resolver.sv`` line 593, bit 2 of the fold's
count sum stuck at 1. It changes a root's sample count in the fold, which no bench run
checks against a minimum that the error crosses. The testbench is locked for the grade,
so the survivor is listed in the README and not yet killed.
