RTL changes after the freeze
============================

The RTL was frozen at commit 7522941, the last commit that changed ``rtl/``, with the
merge queue 4 entries deep. The outline was then fixed from its netlist, as the
floorplan section of the specification derives it.

Any later change to ``rtl/`` is listed here with the report line, review finding or
failing test that asked for it, and the runs that followed it.

========== ================================ ============================== ===========
commit     change                           asked for by                   runs
========== ================================ ============================== ===========
(none)     no change since the freeze
========== ================================ ============================== ===========
